# ============================================================================
# place.tcl : timing-driven placement and repair of stlf
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage stitch
read_constraints
check_constraints

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The stitch stage left every cell placed, so placement goes on from there.
global_placement -timing_driven -skip_initial_place -density [setting PLACE_DENSITY]

# ----------------------------------------------------------------------------
# Spare gates beside the two ECO paths
# ----------------------------------------------------------------------------

# Each group sits at the centre of its unit's placed cells, with its inputs
# on a tie-low cell of its own. dont_touch keeps repair from removing them.
# Spare flops are left out, because a dont_touch flop stops the tree builder.
set block [ord::get_db_block]
set db    [ord::get_db]
set spare_masters {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AOI22x1 OAI22x1
                   AO22x1 AOI21x1 OAI21x1 XOR2x1 NAND3x1 NOR3x1 AND2x2 BUFx2}
set spare_groups {
    fwd0    u_store_queue.u_load_pipe0.*
    fwd1    u_store_queue.u_load_pipe1.*
    predict u_predictor.*
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

foreach {group pattern} $spare_groups {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} { error "spare group $group: no cell matches $pattern" }
    set centre_x [expr {int($sum_x / $count)}]
    set centre_y [expr {int($sum_y / $count)}]

    set low [odb::dbNet_create $block spare_${group}_low]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${group}_tie]
    $tie setLocation $centre_x $centre_y
    $tie setPlacementStatus PLACED
    [$tie findITerm L] connect $low
    $tie setDoNotTouch 1

    set index 0
    foreach name $spare_masters {
        set master [$db findMaster ${name}_ASAP7_75t_R]
        if {$master eq "NULL"} { error "spare cell ${name}_ASAP7_75t_R is missing" }
        set inst [odb::dbInst_create $block $master [format "spare_%s_%02d" $group $index]]
        set column [expr {$index % 4 - 2}]
        set row    [expr {$index / 4 - 2}]
        $inst setLocation [expr {$centre_x + $column * 4 * $row_height}] [expr {$centre_y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            $iterm connect $low
        }
        $inst setDoNotTouch 1
        incr index
    }
    $low setDoNotTouch 1
    set dbu [$block getDefUnits]
    puts [format "spare group %s: %d gates at (%.1f, %.1f) um" $group [llength $spare_masters] \
        [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
}

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Slow corner, 5% OCV and 32 ps of setup uncertainty, as the constraints set.
estimate_parasitics -placement
check_constraints

set report_file [stage_file place rpt]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set unit_cells {}
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }

    # unit by the first level of the name; the top's own cells and those that
    # the flow added have one level only
    set name [$inst getName]
    dict incr unit_cells [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top and flow"}]
}

# The specification allows SLVT for at most 28% of the cells.
set slvt_share [expr {100.0 * $slvt / $cells}]
if {$slvt_share > 28.0} {
    error [format "SLVT share %.1f%% is over the limit of 28%%" $slvt_share]
}

with_output_to_variable summary {
    puts [format "worst setup slack  %10.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts [format "total negative     %10.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts [format "instances          %10d"      [llength [$block getInsts]]]
    puts [format "utilization        %10.1f %%" [expr {100.0 * $cell_area / $core_area}]]
    puts [format "SLVT share         %10.1f %%" $slvt_share]
    report_design_area
    puts ""
    puts [format "%-24s %8s" unit cells]
    foreach {unit count} [lsort -stride 2 -index 0 $unit_cells] {
        puts [format "%-24s %8d" $unit $count]
    }
}
puts $summary

# the ten worst paths with their logic levels: cells between the launching
# register or port and the endpoint
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    lappend ends [list [sta::time_sta_ui [$path_end slack]] $path_end]
}
with_output_to_variable worst {
    puts [format "%-8s %-6s  %-48s %s" slack levels startpoint endpoint]
    foreach entry [lrange [lsort -real -index 0 $ends] 0 9] {
        lassign $entry slack path_end
        set start [$path_end startpoint]
        set launch [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
        set levels 0
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            if {[get_full_name [$pin instance]] ne $launch} { incr levels }
        }
        puts [format "%8.1f %6d  %-48s %s" $slack $levels [get_full_name $start] [get_full_name [$path_end pin]]]
    }
}
puts $worst

with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1
}
with_output_to_variable endpoints {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
}

set channel [open $report_file w]
puts $channel $summary
puts $channel $worst
puts $channel $endpoints
puts $channel $paths
close $channel

write_stage place
