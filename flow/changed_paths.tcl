# ============================================================================
# changed_paths.tcl : slack of the registers that ECO (a) changes
# ============================================================================
# Reads BUILD_DIR/final.odb and final.spef at the slow and fast corners and
# writes BUILD_DIR/changed_paths.rpt: for each group of registers whose next
# state ECO (a) changes, and for the NARROW_FORWARDS counter that it must
# leave as it was, the worst setup slack at the slow corner and the worst
# hold slack at both. Run on the base and on each form of ECO (a), it gives
# the slack of the changed paths before and after the change. Stops when a
# group matches no register or has no timed path.
source [file join [file dirname [info script]] corners.tcl]

read_corner_stage final
read_tree_constraints
read_spef -corner slow [stage_file final spef]
read_spef -corner fast [stage_file final spef]

set groups {
    "F4 status, load pipe 0"      {u_store_queue.u_load_pipe0.ld_rsp_status*}
    "F4 data, load pipe 0"        {u_store_queue.u_load_pipe0.ld_rsp_data*}
    "F4 status, load pipe 1"      {u_store_queue.u_load_pipe1.ld_rsp_status*}
    "F4 data, load pipe 1"        {u_store_queue.u_load_pipe1.ld_rsp_data*}
    "event counters (u_apb)"      {u_apb.event_count*}
}

proc worst {pins side corner} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -to $pins \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return "" }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set lines [list [format "%-28s %5s %12s %12s %12s" group ends "setup slow" "hold slow" "hold fast"]]
foreach {title patterns} $groups {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set pin [get_pins -quiet [get_full_name $cell]/D]
            if {[llength $pin]} { lappend pins $pin }
        }
    }
    if {![llength $pins]} { error "changed_paths: $title matches no register" }
    set row [list $title [llength $pins]]
    foreach {side corner} {max slow min slow min fast} {
        set slack [worst $pins $side $corner]
        if {$slack eq ""} { error "changed_paths: $title has no timed path ($side, $corner)" }
        lappend row $slack
    }
    lappend lines [format "%-28s %5d %12.1f %12.1f %12.1f" {*}$row]
}
set report [join $lines \n]
puts $report
set channel [open [stage_file changed_paths rpt] w]
puts $channel "slack in ps of the paths into the registers that ECO (a) changes\n$report"
close $channel
