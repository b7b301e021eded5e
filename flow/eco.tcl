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

# Router shapes that break the kit's rule V0.M1.AUX.3, which the router does
# not know: cell M1 pins used as jumpers (flow/pin_jumpers.tcl) and one-sided
# M1 patch pairs over a cell's V0 (flow/patch_pairs.tcl). Each is a net and
# a point, and the cell of that net under the point is mended below.
source [file join [file dirname [info script]] patch_pairs.tcl]

# The cell is mirrored about its vertical axis in place, which moves its
# pins without moving a neighbour. A jumper that comes back in a later round
# moves its cell by SHIFT sites as well, and the placer legalizes it. A
# spare gate keeps its dont_touch mark, which is lifted for the move.
proc move_jumper_cells {jumpers {shift 0}} {
    set block [ord::get_db_block]
    set mirror {R0 MY MY R0 MX R180 R180 MX}
    set moved {}
    foreach jumper $jumpers {
        lassign $jumper name x y
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "pin jumper on unknown net $name" }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [$inst getBBox]
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            if {[dict exists $moved [$inst getName]]} continue
            set site [[[lindex [$block getRows] 0] getSite] getWidth]
            set left [expr {[$box xMin] + $shift * $site}]
            set bottom [$box yMin]
            set keep [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst setOrient [dict get $mirror [$inst getOrient]]
            $inst setLocation $left $bottom
            $inst setDoNotTouch $keep
            dict set moved [$inst getName] 1
        }
    }
    return [dict size $moved]
}

set jumpers [mend_points [stage_file route def]]

# Markers that the kit's deck found at sign-off and the router cannot see
# (ECO_MARKERS, a net and a point in database units each) are mended as
# jumpers are: the cell of that net under the point is mirrored and its
# nets are routed again.
if {[info exists ::env(ECO_MARKERS)] && [string trim $::env(ECO_MARKERS)] ne ""} {
    set given [string trim $::env(ECO_MARKERS)]
    if {[llength $given] % 3} { error "ECO_MARKERS is not a list of net, x and y: $given" }
    foreach {name x y} $given {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "ECO_MARKERS names unknown net $name" }
        set under {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend under [[$iterm getInst] getName]
            }
        }
        if {![llength $under]} { error "ECO_MARKERS: no cell of $name lies under ($x, $y)" }
        lappend jumpers [list $name $x $y]
    }
    puts "eco: [expr {[llength $given] / 3}] markers of the kit's deck given to mend"
}

set worst_setup [worst_of max]
set worst_hold  [worst_of min]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d markers on %d nets, %d pin jumpers" \
    $worst_setup $worst_hold $markers [dict size $marker_nets] [llength $jumpers]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Markers that name no signal net (between macro obstructions, say) are no
# work for the router, and they stay in the report.
set timing_work [expr {$worst_setup < $setup_margin || $worst_hold < $hold_margin}]

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# A net is routed again when its pins changed, or one of its cells was
# added, resized or moved, or a marker named it.
proc route_again {touched cells_before pins_before} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
    set pins_now [net_pins]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} continue
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_now $name]} {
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
}

if {$timing_work || [dict size $marker_nets] || [llength $jumpers]} {
    set cells_before [cell_places]
    set pins_before [net_pins]

    remove_fillers
    global_route -start_incremental
    if {$timing_work} {
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold  -hold_margin  $hold_margin
    }
    puts "eco: [move_jumper_cells $jumpers] cells mirrored off pin jumpers"
    detailed_placement
    check_placement -verbose

    route_again $marker_nets $cells_before $pins_before
    global_route -end_incremental
    detailed_route -output_drc [stage_file eco drc] -verbose 1

    filler_placement [setting FILL_CELLS]
    check_placement -verbose
} else {
    puts "eco: nothing to repair"
    file copy -force [stage_file eco drc_before] [stage_file eco drc]
}

# A jumper left after the repair gets two more rounds, then stops the stage,
# since the layout would break the kit's rule.
set repaired [stage_file eco repaired.def]
write_def $repaired
set left [mend_points $repaired]
foreach shift {2 -4} {
    if {![llength $left]} break
    puts "eco: [llength $left] pin jumpers after the repair, round with a shift of $shift sites"
    set cells_before [cell_places]
    set pins_before [net_pins]
    remove_fillers
    global_route -start_incremental
    puts "eco: [move_jumper_cells $left $shift] cells moved off pin jumpers"
    detailed_placement
    check_placement -verbose
    route_again {} $cells_before $pins_before
    global_route -end_incremental
    detailed_route -output_drc [stage_file eco drc] -verbose 1
    filler_placement [setting FILL_CELLS]
    check_placement -verbose
    write_def $repaired
    set left [mend_points $repaired]
}
if {[llength $left]} {
    error "[llength $left] pin jumpers left after the repair: [lrange $left 0 4]"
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
