# ============================================================================
# views.tcl : abstract or one corner's timing views of a revision
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set step   [setting VIEW_STEP]
set layout [stage_file final odb]
if {![file exists $layout]} { error "$layout is missing; route the revision first" }

read_lef -tech [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef -library $lef
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer in use is blocked over the whole die, so the top routes nothing
# across the block.
if {$step eq "abstract"} {
    read_db $layout
    write_abstract_lef -bloat_occupied_layers [setting VIEW_LEF]
    exit
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# Only this corner's cells are loaded. With several corners in one session
# the model takes its clock-to-output from the slowest of them.
set corner_libs [dict create slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS]
if {![dict exists $corner_libs $step]} {
    error "VIEW_STEP is '$step'; name abstract, slow, typical or fast"
}
foreach lib [concat [setting [dict get $corner_libs $step]] [setting MACRO_LIBS]] {
    read_liberty $lib
}
read_db $layout

# Functional constraints without the port drivers. The model would count
# the driver's delay into every input arc, and the top counts its own.
set ::clock_tree_built 1
set ::skipped_drivers 0
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} { incr ::skipped_drivers }
read_constraints
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
puts "skipped $::skipped_drivers set_driving_cell commands of [setting SDC_FUNC]"

# ----------------------------------------------------------------------------
# Parasitics and model
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file [setting RC_RULES]
write_spef [setting VIEW_SPEF]
read_spef  [setting VIEW_SPEF]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name [setting VIEW_NAME]_$step -cell_name [setting DESIGN_TOP] \
    [setting VIEW_LIBERTY]
