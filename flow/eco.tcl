# ============================================================================
# eco.tcl : last timing and routing repairs on the routed layout
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_corner_stage route
read_tree_constraints

# The route stage wrote its database before it extracted, which drops the
# router's patches, so this session reads that extraction instead of making
# one.
read_spef [stage_file route spef]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# What is left
# ----------------------------------------------------------------------------

set setup_margin [setting ECO_SETUP_MARGIN]
set hold_margin  [setting ECO_HOLD_MARGIN]

proc worst_of {side} {
    set worst {}
    foreach corner {slow fast} {
        set slack [worst_slack_at $corner $side]
        if {$slack ne ""} { lappend worst $slack }
    }
    tcl::mathfunc::min {*}$worst
}

detailed_route -check_only -output_drc [stage_file eco drc_before]
set marker_nets {}
set markers 0
set channel [open [stage_file eco drc_before]]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} { incr markers }
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} { dict set marker_nets $name 1 }
    }
}
close $channel

set worst_setup [worst_of max]
set worst_hold  [worst_of min]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d markers on %d nets" \
    $worst_setup $worst_hold $markers [dict size $marker_nets]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Markers that name no signal net (between macro obstructions, say) are no
# work for the router, and they stay in the report.
set timing_work [expr {$worst_setup < $setup_margin || $worst_hold < $hold_margin}]
if {$timing_work || [dict size $marker_nets]} {

    # cells and connections before the repair
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }

    remove_fillers
    global_route -start_incremental
    if {$timing_work} {
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold  -hold_margin  $hold_margin
    }
    detailed_placement
    check_placement -verbose

    # A net is routed again when its pins changed, or one of its cells was
    # added, resized or moved, or a marker named it.
    set touched $marker_nets
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    set cleared 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco: [dict size $touched] nets touched, $cleared wires cleared"

    global_route -end_incremental
    detailed_route -output_drc [stage_file eco drc] -verbose 1

    filler_placement [setting FILL_CELLS]
    check_placement -verbose
} else {
    puts "eco: nothing to repair"
    file copy -force [stage_file eco drc_before] [stage_file eco drc]
}

global_connect
check_supply_pins

write_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file [setting RC_RULES] -allow_connection_faults
write_spef [stage_file eco spef]
read_spef  [stage_file eco spef]
report_stage eco
