# ============================================================================
# eco_paths.tcl : setup slack of the two ECO paths at SS
# ============================================================================
# Reads ECO_LAYOUT (.odb) at the slow corner and writes ECO_REPORT. Exits 1
# when a path group has no endpoint, or when its worst slack is below
# ECO_MARGIN (ps).

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS SDC_FUNC RC_TCL PLATFORM_DIR
              ECO_LAYOUT ECO_REPORT ECO_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}

# ----------------------------------------------------------------------------
# Layout at the slow corner
# ----------------------------------------------------------------------------

read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef -library $lef }
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
if {![file readable $::env(ECO_LAYOUT)]} { error "$::env(ECO_LAYOUT) is missing" }
read_db $::env(ECO_LAYOUT)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_wire_rc -clock -layer M5
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

# ECO (a) changes the forwarding status from F1 to the response register,
# ECO (b) the confidence compare and select in R2.
set groups {
    "F2 to F4 forwarding status, load pipe 0"
        {u_store_queue.u_load_pipe0.f1_status* u_store_queue.u_load_pipe0.f1_narrow*
         u_store_queue.u_load_pipe0.f2_narrow* u_store_queue.u_load_pipe0.f3_narrow*
         u_store_queue.u_load_pipe0.f2_status*
         u_store_queue.u_load_pipe0.f3_status* u_store_queue.u_load_pipe0.ld_rsp_status*
         u_store_queue.u_load_pipe0.ld_rsp_data*}
    "F2 to F4 forwarding status, load pipe 1"
        {u_store_queue.u_load_pipe1.f1_status* u_store_queue.u_load_pipe1.f1_narrow*
         u_store_queue.u_load_pipe1.f2_narrow* u_store_queue.u_load_pipe1.f3_narrow*
         u_store_queue.u_load_pipe1.f2_status*
         u_store_queue.u_load_pipe1.f3_status* u_store_queue.u_load_pipe1.ld_rsp_status*
         u_store_queue.u_load_pipe1.ld_rsp_data*}
    "R2 predictor select"
        {u_predictor.result_confident* u_predictor.result_hit* u_predictor.result_distance*
         u_predictor.result_table* u_predictor.result_way* u_predictor.result_confidence*}
}

set margin $::env(ECO_MARGIN)
set lines [list [format "%-44s %9s %9s  %s" group endpoints "worst ps" "worst endpoint"]]
set misses 0
set details ""
foreach {title patterns} $groups {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin is_register_clock] || [get_full_name $pin] eq ""} continue
                set port [get_property $pin lib_pin_name]
                if {$port in {D}} { lappend pins $pin }
            }
        }
    }
    if {![llength $pins]} {
        error "$title: no register endpoint matches"
    }
    set ends [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "$title: no timed path" }
    set worst [lindex $ends 0]
    set slack [sta::time_sta_ui [$worst slack]]
    if {$slack < $margin} { incr misses }
    lappend lines [format "%-44s %9d %9.1f  %s" $title [llength $pins] $slack [get_full_name [$worst pin]]]
    append details [with_output_to_variable path {
        report_checks -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1 -digits 1
    }]
}

set summary [join $lines \n]
puts $summary
set channel [open $::env(ECO_REPORT) w]
puts $channel "margin $margin ps\n$summary\n$details"
close $channel
if {$misses} {
    puts "ECO PATHS FAIL: $misses groups below $margin ps"
    exit 1
}
puts "ECO PATHS PASS"
