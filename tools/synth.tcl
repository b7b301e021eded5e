# ============================================================================
# synth.tcl : synthesis of stlf at the slow corner
# ============================================================================
# Run from the project's root as gatesyn tools/synth.tcl, with the settings
# of flow/config.mk and RTL_FILES and SYNTH_DIR in the environment.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top        [setting DESIGN_TOP]
set out_dir    [setting SYNTH_DIR]
set stages_dir [file join $out_dir stages]
file mkdir $out_dir

foreach source [setting RTL_FILES] {
    if {![file exists $source]} { error "synth.tcl: RTL file $source is missing" }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count [setting LAYOUT_THREADS]

# The register files come last, because the first library sets the units.
read_liberty {*}[setting SLOW_LIBS]
read_liberty {*}[setting MACRO_LIBS]
read_lef [setting TECH_LEF] {*}[setting CELL_LEFS] {*}[setting MACRO_LEFS]

# Every flop must map to DFFHQN, which the scan step swaps for SDFH. The
# barred cells are listed in flow/config.mk. Clock gates are not barred,
# because the RTL instantiates them and none is inferred.
set_dont_use [setting SYNTH_DONT_USE]

# ----------------------------------------------------------------------------
# Registers and rules
# ----------------------------------------------------------------------------

# Registers keep their names and values as written, for the RTL checks and
# the equivalence proof, and no register stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across the module borders and then grouped back into the
# modules, so that cell names carry their unit for the count by unit.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set read_options [list -top $top]
if {[info exists ::env(SQ_ENTRIES)] && $::env(SQ_ENTRIES) ne ""} {
    lappend read_options -parameter SQ_ENTRIES=$::env(SQ_ENTRIES)
}
read_rtl {*}$read_options {*}[setting RTL_FILES]

read_sdc -read_dir /opt/signoff [setting SDC_FUNC]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -effort high -stages $stages_dir

report_results
report_results             > [file join $out_dir results.rpt]
report_estimate            > [file join $out_dir estimate.rpt]
report_checks -path_count 4 > [file join $out_dir checks.rpt]
report_cell_usage          > [file join $out_dir cells_by_module.rpt]
report_cell_usage -flat    > [file join $out_dir cells.rpt]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# The specification allows SLVT for at most 28% of the cells.
set cells 0
set slvt  0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $ref]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $ref]} { incr slvt }
}
set share [expr {100.0 * $slvt / max(1, $cells)}]
puts [format "SLVT share %.1f%% of %d cells" $share $cells]
if {$share > 28.0} { error [format "SLVT share %.1f%% is over the limit of 28%%" $share] }

write_netlist -flat -paths [file join $out_dir stlf_synth.v]
write_register_record -flat [file join $out_dir registers.txt]
