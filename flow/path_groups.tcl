# ============================================================================
# path_groups.tcl : failing setup endpoints by group, at the slow corner
# ============================================================================
# Reads BUILD_DIR/STAGE.odb, with STAGE set by PATHS_STAGE, and times it with
# SDC_FUNC at the slow corner. Parasitics come from BUILD_DIR/STAGE.spef when
# it exists, else from the global route for the stages from grt on, else from
# placement. Before the clock tree the clocks are ideal.
#
# Every endpoint with negative setup slack (or less than PATHS_SLACK_MAX)
# goes into one group:
#   in <interface>, out <interface>  paths from or to a port, by the port's
#                                    interface (rename, load pipes and store
#                                    execute, L1, commit, APB, other)
#   macro read <unit>                paths that start at a register file
#   macro write <unit>               paths that end at a register file
#   reg <unit>                       other register paths, by the endpoint's
#                                    unit
# For each group the report gives the endpoint count, worst and total
# negative slack, and for its worst path the logic depth (cells after the
# launching one), the share of wire delay in the data path, the path's
# Manhattan length over its pins, the capture clock's latency less the
# launch clock's, derated, with the credit for their common clock path (skew;
# 0 where a port ends the path) and where it starts and
# ends on the die. Wire delay is the delay from a driver's pin to each load's
# pin; the wire's load on the driver counts in the cell's delay.
# Writes BUILD_DIR/STAGE_paths.rpt. Stops if an endpoint falls in no group
# or a worst path cannot be read.
source [file join [file dirname [info script]] corners.tcl]

set stage [setting PATHS_STAGE]
read_corner_stage $stage
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set spef [stage_file $stage spef]
if {[file exists $spef]} {
    read_tree_constraints
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set parasitics "extracted ([file tail $spef])"
} elseif {$stage ni {floorplan pins pdn scan stitch place cts}} {
    read_tree_constraints
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    if {$stage in {cts}} {
        read_tree_constraints
    } else {
        read_constraints
        unset_case_analysis [get_ports scan_en]
        set_false_path -setup -from [get_ports {scan_en scan_in*}]
        set_false_path -setup -to   [get_ports scan_out*]
        set_false_path -setup -to   [get_pins */SI]
    }
    estimate_parasitics -placement
    set parasitics "placement"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc interface_of {port} {
    foreach {pattern name} {
        rn_*  rename
        ld0_* {load pipes and store execute}
        ld1_* {load pipes and store execute}
        st_*  {load pipes and store execute}
        l1_*  L1
        cm_*  commit
        apb_* APB
    } {
        if {[string match $pattern $port]} { return $name }
    }
    return other
}

proc unit_of {instance} {
    set first [lindex [split $instance .] 0]
    if {$first eq $instance} { return top }
    return $first
}

proc is_macro {instance} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} { return 0 }
    return [[$inst getMaster] isBlock]
}

proc group_of {path_end} {
    set start [get_full_name [[$path_end path] pin]]
    set start_pin [$path_end startpoint]
    set end_pin   [$path_end endpoint]
    set start_name [get_full_name $start_pin]
    set end_name   [get_full_name $end_pin]
    set start_port [expr {[llength [get_ports -quiet $start_name]] > 0}]
    set end_port   [expr {[llength [get_ports -quiet $end_name]] > 0}]
    if {$start_port} { return "in [interface_of $start_name]" }
    if {$end_port}   { return "out [interface_of $end_name]" }
    set start_inst [file dirname $start_name]
    set end_inst   [file dirname $end_name]
    if {[is_macro $start_inst]} { return "macro read [unit_of $start_inst]" }
    if {[is_macro $end_inst]}   { return "macro write [unit_of $end_inst]" }
    return "reg [unit_of $end_inst]"
}

# ----------------------------------------------------------------------------
# Worst path of a group
# ----------------------------------------------------------------------------

proc pin_location {name} {
    global block dbu
    set inst_name [file dirname $name]
    if {$inst_name eq "."} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { return "" }
        set box [$bterm getBBox]
    } else {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { return "" }
        set iterm [$inst findITerm [file tail $name]]
        if {$iterm ne "NULL" && [$iterm getBBox] ne ""} {
            set box [$iterm getBBox]
        } else {
            set box [$inst getBBox]
        }
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Depth, wire share and length from the full report of one path: lines with a
# fanout are cell outputs, the others are cell inputs, whose delay is the
# wire's.
proc path_figures {endpoint} {
    with_output_to_variable text {
        report_checks -path_delay max -scenes slow -to $endpoint -fields {input_pins fanout} -digits 2
    }
    set in_data 0
    set latencies {}
    set pessimism 0.0
    set outputs 0
    set cell_delay 0.0
    set wire_delay 0.0
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $line -> latency]} {
            lappend latencies $latency
        }
        if {[regexp {^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $line -> credit]} {
            set pessimism $credit
        }
    }
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} { break }
        if {![regexp {^\s*(\d+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> fanout delay time pin]} continue
        if {!$in_data} {
            # launch point: the clock pin of a register, or the port
            set in_data 1
            lappend pins $pin
            if {$fanout eq ""} continue
        }
        lappend pins $pin
        if {$fanout ne ""} {
            incr outputs
            set cell_delay [expr {$cell_delay + $delay}]
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
        }
    }
    if {!$in_data || $outputs == 0} {
        error "path_groups: the path to $endpoint could not be read"
    }
    set length 0.0
    set last ""
    foreach pin $pins {
        set here [pin_location $pin]
        if {$here eq ""} continue
        if {$last ne ""} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        }
        set last $here
    }
    set first [pin_location [lindex $pins 0]]
    set total [expr {$cell_delay + $wire_delay}]
    # capture minus launch clock latency, with the derates and the credit
    # for the clock path that both share; 0 where a port ends the path
    set skew 0.0
    if {[llength $latencies] == 2} {
        set skew [expr {[lindex $latencies 1] - [lindex $latencies 0] + $pessimism}]
    }
    list [expr {$outputs - 1}] [expr {$total > 0 ? 100.0 * $wire_delay / $total : 0.0}] $length $skew $first $last
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# PATHS_SLACK_MAX (ps, default 0) widens the report to endpoints with less
# than that much slack, for a layout that meets timing.
set slack_max 0.0
if {[info exists ::env(PATHS_SLACK_MAX)] && $::env(PATHS_SLACK_MAX) ne ""} {
    set slack_max $::env(PATHS_SLACK_MAX)
}
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
set groups {}
foreach path_end $ends {
    set group [group_of $path_end]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $groups $group]} {
        dict set groups $group [list 0 $slack 0.0 [get_full_name [$path_end endpoint]]]
    }
    lassign [dict get $groups $group] count worst total endpoint
    dict set groups $group [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}] $endpoint]
}

set lines [list "setup at the slow corner, stage $stage, parasitics from $parasitics, clk period [get_property [get_clocks clk] period] ps, endpoints under $slack_max ps" \
    [format "%-34s %5s %8s %10s %5s %5s %6s %6s  %s" group ends "WNS ps" [expr {$slack_max > 0 ? "sum ps" : "TNS ps"}] \
        depth wire% length skew "worst path: start -> end (um), endpoint"]]
set order {}
dict for {group figures} $groups { lappend order [list $group [lindex $figures 1]] }
set all_count 0
set all_total 0.0
foreach item [lsort -real -index 1 $order] {
    set group [lindex $item 0]
    lassign [dict get $groups $group] count worst total endpoint
    lassign [path_figures $endpoint] depth wire_share length skew first last
    lappend lines [format "%-34s %5d %8.1f %10.1f %5d %5.1f %6.1f %6.1f  (%.1f, %.1f) -> (%.1f, %.1f) %s" \
        $group $count $worst $total $depth $wire_share $length $skew {*}$first {*}$last $endpoint]
    incr all_count $count
    set all_total [expr {$all_total + $total}]
}
set worst_all [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : 0.0}]
lappend lines [format "%-34s %5d %8.1f %10.1f" "all" $all_count $worst_all $all_total]
set report [join $lines \n]
puts $report
set channel [open [stage_file ${stage}_paths rpt] w]
puts $channel $report
close $channel
