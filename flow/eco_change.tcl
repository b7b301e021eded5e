# ============================================================================
# eco_change.tcl : functional ECO edits on the routed layout
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] patch_pairs.tcl]

set started [clock seconds]
set base      [setting ECO_BASE]
set base_spef [setting ECO_BASE_SPEF]
set edits     [setting ECO_EDITS]
foreach input [list $base $base_spef $edits] {
    if {![file exists $input]} { error "$input is missing" }
}

read_corner_platform
read_db $base
read_tree_constraints

# One extraction serves both corners, read once for each so that hold at
# the fast corner is timed on it too.
read_spef -corner slow $base_spef
read_spef -corner fast $base_spef

set block [ord::get_db_block]
file delete -force [stage_file eco failed.odb]

# ----------------------------------------------------------------------------
# Base figures
# ----------------------------------------------------------------------------

proc slack_table {} {
    set table {}
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            dict set table "$corner $check" [worst_slack_at $corner $side]
        }
    }
    return $table
}

# Fillers are left out: they all go and come back.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set slack_before [slack_table]
report_stage eco_base
set cells_before [cell_places]
set pins_before  [net_pins]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
foreach {layers share} [setting GRT_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layers $share
}
global_route -start_incremental

source $edits
puts "eco_change: [llength $::eco_new_cells] cells added, [llength $::eco_removed_cells] removed by the edits"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean place of the other pins on the nets of a cell, new cells counting
# where they already have one; nets of more pins than the limit do not pull,
# and clock nets never do.
proc pull_of {inst places cells limit} {
    set name  [$inst getName]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set others [$net getITerms]
        set ports  [$net getBTerms]
        if {[llength $others] + [llength $ports] > $limit} continue
        foreach other $others {
            set other_name [[$other getInst] getName]
            if {$other_name eq $name} continue
            if {[dict exists $cells $other_name]} {
                if {![dict exists $places $other_name]} continue
                lassign [dict get $places $other_name] x y
            } else {
                lassign [box_centre [[$other getInst] getBBox]] x y
            }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach port $ports {
            lassign [box_centre [$port getBBox]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} { return "" }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Each new cell goes to the mean place of the pins on its nets of up to 16
# pins, or of all its nets where it has no such net, new cells counting from
# the previous pass.
proc place_new_cells {names} {
    set block [ord::get_db_block]
    set cells {}
    foreach name $names {
        set inst [$block findInst $name]
        dict set cells [$inst getName] $inst
    }
    set places {}
    for {set pass 0} {$pass < 30} {incr pass} {
        set moved 0
        dict for {name inst} $cells {
            set place [pull_of $inst $places $cells 16]
            if {$place eq ""} { set place [pull_of $inst $places $cells 1000000] }
            if {$place eq ""} continue
            if {![dict exists $places $name] || [dict get $places $name] ne $place} {
                dict set places $name $place
                incr moved
            }
        }
        if {!$moved} break
    }
    dict for {name inst} $cells {
        if {![dict exists $places $name]} { error "new cell $name connects to nothing placed" }
        lassign [dict get $places $name] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

place_new_cells $::eco_new_cells

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# New paths are timed on the base extraction, with estimates for the nets
# that the edits changed. Repair runs only where the new nets break a slew,
# load or fanout limit, or slack falls below the ECO margins. The clock tree
# is held under dont_touch meanwhile, so that repair neither moves its cells
# nor resizes them, and hold repair mends missed ends only, since it would
# otherwise pad every narrow end of the block.
proc worst_of {side} {
    set worst {}
    foreach corner {slow fast} {
        set slack [worst_slack_at $corner $side]
        if {$slack ne ""} { lappend worst $slack }
    }
    tcl::mathfunc::min {*}$worst
}

proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}
}

set setup_margin [setting ECO_SETUP_MARGIN]
set hold_margin  [setting ECO_HOLD_MARGIN]
set limits       [limit_violations]
set worst_setup  [worst_of max]
set worst_hold   [worst_of min]
puts [format "eco_change: after the edits %d limit violations, setup %.1f ps, hold %.1f ps" \
    $limits $worst_setup $worst_hold]
if {$limits || $worst_setup < $setup_margin || $worst_hold < $hold_margin} {
    set held_clock {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held_clock $inst
            }
        }
    }
    if {$limits} {
        repair_design
    }
    if {[worst_of max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_cell_moves
    }
    if {[worst_of min] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -hold_beyond [setting ECO_HOLD_BEYOND] -hold_missed_only \
            -skip_cell_moves
    }
    foreach inst $held_clock { $inst setDoNotTouch 0 }
    puts [format "eco_change: after repair %d limit violations, setup %.1f ps, hold %.1f ps" \
        [limit_violations] [worst_of max] [worst_of min]]
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every cell that the edits and the repair left as it was is locked, so that
# only new and resized cells move. These keep two free sites on each side,
# because one pressed between routed neighbours left the router an open pin,
# and ECO (a)'s cluster of new cells at the load pipe's data registers still
# left pins without a free track at one site.
set moving {}
set held   {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $place} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    } else {
        dict set moving $name $inst
    }
}
if {[dict size $moving]} {
    set_placement_padding -instances [dict values $moving] -left 2 -right 2
    detailed_placement
    set_placement_padding -instances [dict values $moving] -left 0 -right 0
}
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

set dbu [$block getDefUnits]
dict for {name inst} $moving {
    lassign [$inst getLocation] x y
    puts [format "eco_change: %-40s %-22s at %8.3f %8.3f" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A net is routed again when its pins changed, or one of its cells was
# added, resized or moved.
set cells_after [cell_places]
set pins_after  [net_pins]
set changed_cells {}
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
        dict set changed_cells $name 1
    }
}
set rerouted {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set rerouted $name 1
    }
}
dict for {name unused} $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set rerouted [$net getName] 1 }
    }
}
set cleared 0
foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco_change: [dict size $rerouted] nets to route, $cleared wires cleared"

global_route -end_incremental
set drc [stage_file eco drc]
detailed_route -output_drc $drc -verbose 1

proc router_violations {report} {
    set count 0
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $channel
    return $count
}

# Markers of a router report, each as its signal nets and the centre of
# its box in database units. An entry without a box stops the stage.
proc markers {report} {
    set dbu [[ord::get_db_block] getDefUnits]
    set entries {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            lappend entries $line
        } elseif {[llength $entries]} {
            lset entries end "[lindex $entries end]\n$line"
        }
    }
    close $channel
    set found {}
    set box {bbox\s*=\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)}
    foreach entry $entries {
        if {![regexp $box $entry -> x1 y1 x2 y2]} { error "router marker without a box: $entry" }
        set names {}
        foreach {-> name} [regexp -all -inline {net:(\S+)} $entry] {
            if {$name ni {VDD VSS}} { lappend names $name }
        }
        lappend found [list [lsort -unique $names] [expr {round(($x1 + $x2) / 2 * $dbu)}] \
            [expr {round(($y1 + $y2) / 2 * $dbu)}]]
    }
    return $found
}

# Signal nets with a pin on a standard cell within a box about the point
proc nets_near {x y reach} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach} continue
        if {$y < [$box yMin] - $reach || $y > [$box yMax] + $reach} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set names [$net getName] 1 }
        }
    }
    return [dict keys $names]
}

# The clock tree stays as the base built it, so no cell that drives a clock
# net is mirrored: the router clears its markers by rerouting alone.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Cells of the given nets whose box holds the point, standard cells only,
# clock drivers left out
proc cells_at {names x y} {
    set block [ord::get_db_block]
    set cells {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] ne "CORE"} continue
            if {[drives_clock $inst]} continue
            set box [$inst getBBox]
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            dict set cells [$inst getName] $inst
        }
    }
    return [dict values $cells]
}

# A cell is mirrored about its vertical axis in place, which moves its pins
# and keeps its footprint, so that no neighbour moves. Its nets are routed
# again.
proc mirror {inst} {
    set turned {R0 MY MY R0 MX R180 R180 MX}
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    $inst setOrient [dict get $turned [$inst getOrient]]
    $inst setLocation $left $bottom
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend names [$net getName] }
    }
    return $names
}

# Markers, pin jumpers and patch pairs (flow/patch_pairs.tcl) are mended
# incrementally. Each round clears the wires of the nets that a marker
# names, and of every net with a pin within 1 um of it, and routes them
# again. The cell under a jumper or a pair is mirrored, so that the router
# enters its pins from other access points, and so is a cell under a marker
# that came back after its nets were routed again. A jumper or a pair on a
# cell that was already mirrored gets a V1 blockage over its upper via
# instead. The blockages go once routing is done.
set v1       [[[ord::get_db] getTech] findLayer V1]
set blocked  {}
set mirrored {}
set seen     {}
set rounds   0
set scratch  [stage_file eco routed.def]
while {1} {
    write_def $scratch
    set jumpers [mend_points $scratch]
    set left    [router_violations $drc]
    puts "eco_change: round [expr {$rounds + 1}] leaves $left violations and [llength $jumpers] pin jumpers or patch pairs $jumpers"
    if {(!$left && ![llength $jumpers]) || $rounds == 8} break

    global_route -start_incremental
    set again {}
    foreach marker [markers $drc] {
        lassign $marker names x y
        puts "eco_change: marker of nets {$names} at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
        lappend again {*}$names {*}[nets_near $x $y $dbu]
        set place "[expr {$x / 200}] [expr {$y / 200}]"
        if {[dict exists $seen $place]} {
            foreach inst [cells_at $names $x $y] {
                if {[dict exists $mirrored [$inst getName]]} continue
                dict set mirrored [$inst getName] 1
                lappend again {*}[mirror $inst]
            }
        }
        dict set seen $place 1
    }
    foreach jumper $jumpers {
        lassign $jumper name x y
        lappend again $name
        set turned 0
        foreach inst [cells_at [list $name] $x $y] {
            if {[dict exists $mirrored [$inst getName]]} continue
            dict set mirrored [$inst getName] 1
            lappend again {*}[mirror $inst]
            incr turned
        }
        if {!$turned} {
            lappend blocked [odb::dbObstruction_create $block $v1 \
                [expr {$x - 9}] [expr {$y + 9}] [expr {$x + 9}] [expr {$y + 27}]]
        }
    }
    foreach name [lsort -unique $again] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        dict set rerouted $name 1
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco_change: [llength [lsort -unique $again]] nets routed again, [dict size $mirrored] cells mirrored"
    global_route -end_incremental
    detailed_route -output_drc $drc -verbose 1
    incr rounds
}
foreach blockage $blocked { odb::dbObstruction_destroy $blockage }

# The kit's LEF has no antenna rules, so the repair only runs on a kit that
# has them.
set antenna_nets [check_antennas -report_file [stage_file eco antenna]]
if {$antenna_nets} {
    repair_antennas -jumper_only
    detailed_route -output_drc $drc -verbose 1
    write_def $scratch
    set jumpers [mend_points $scratch]
    set antenna_nets [check_antennas -report_file [stage_file eco antenna]]
    if {$antenna_nets} { error "$antenna_nets nets break the antenna rules after repair" }
}
file delete $scratch

set channel [open [stage_file eco nets] w]
puts $channel [join [lsort [dict keys $rerouted]] \n]
close $channel

# A layout that the router could not close is kept for a look, under a name
# that no later step reads.
set violations [router_violations $drc]
if {$violations || [llength $jumpers]} {
    write_db [stage_file eco failed.odb]
    error "the router left $violations violations, listed in [file tail $drc], and [llength $jumpers] pin jumpers or patch pairs"
}

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------

filler_placement [setting FILL_CELLS]
global_connect
check_supply_pins
check_placement -verbose

write_stage eco
write_verilog [stage_file eco v]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file [setting RC_RULES] -allow_connection_faults
write_spef [stage_file eco spef]
read_spef -corner slow [stage_file eco spef]
read_spef -corner fast [stage_file eco spef]
set slack_after [slack_table]
report_stage eco

set final_places [cell_places]
set added   0
set resized 0
set moved   0
dict for {name place} $final_places {
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    set start [dict get $cells_before $name]
    if {[lindex $start 0] ne [lindex $place 0]} { incr resized }
    if {[lrange $start 1 end] ne [lrange $place 1 end]} { incr moved }
}
set removed 0
dict for {name place} $cells_before {
    if {![dict exists $final_places $name]} { incr removed }
}

set lines {}
lappend lines [format "%-24s %10d" "cells added" $added]
lappend lines [format "%-24s %10d" "cells removed" $removed]
lappend lines [format "%-24s %10d" "cells resized" $resized]
lappend lines [format "%-24s %10d" "cells moved" $moved]
lappend lines [format "%-24s %10d" "nets rerouted" [dict size $rerouted]]
lappend lines [format "%-24s %10d" "router violations" $violations]
lappend lines [format "%-24s %10d" "jumpers and patch pairs" [llength $jumpers]]
lappend lines [format "%-24s %10d" "mending rounds" $rounds]
lappend lines [format "%-24s %10d" "cells mirrored" [dict size $mirrored]]
lappend lines [format "%-24s %10d" "V1 blockages used" [llength $blocked]]
lappend lines [format "%-24s %10d" "antenna nets" $antenna_nets]
lappend lines [format "%-24s %10d" "run time s" [expr {[clock seconds] - $started}]]
lappend lines ""
lappend lines [format "%-14s %12s %12s" "slack ps" before after]
dict for {key value} $slack_before {
    lappend lines [format "%-14s %12.1f %12.1f" $key $value [dict get $slack_after $key]]
}
set summary [join $lines \n]
puts "eco_change summary\n$summary"
set channel [open [stage_file eco summary] w]
puts $channel $summary
close $channel
