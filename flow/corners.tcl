# ============================================================================
# corners.tcl : corners, tree constraints and reports after placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is timed at the slow corner and hold at the slow and the fast one.
# The register files have a typical view only, which serves both.
proc read_corner_platform {} {
    define_corners slow fast
    read_lef -tech [setting TECH_LEF]
    foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
        read_lef -library $lef
    }
    foreach lib [concat [setting SLOW_LIBS] [setting MACRO_LIBS]] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat [setting FAST_LIBS] [setting MACRO_LIBS]] {
        read_liberty -corner fast $lib
    }
}

proc read_corner_stage {stage} {
    set database [stage_file $stage odb]
    if {![file exists $database]} {
        error "[file tail $database] is missing; run the $stage stage first"
    }
    read_corner_platform
    read_db $database
}

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# With the tree built, the constraints propagate the clocks and count the
# port budgets from the mean arrival at the registers.
#
# scan_en stays free in the layout stages, so that hold is repaired on the
# scan chains and at the clock gates as well. With it held at 1 the timer
# passes no edge through the clock gates, and with it held at 0 the chains
# are not timed. Sign-off times each mode with its own constraints.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    unset_case_analysis [get_ports scan_en]

    # Scan shift runs at 10 ns, so the scan paths keep only their hold
    # checks here, and the shift mode's sign-off times their setup.
    set_false_path -setup -from [get_ports {scan_en scan_in*}]
    set_false_path -setup -to   [get_ports scan_out*]
    set_false_path -setup -to   [get_pins */SI]

    # The kit's script, which read_constraints sources, prices clock wires
    # at 51 ohm/um, where M5 has 19.
    set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

proc worst_slack_at {corner side} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return "" }
    sta::time_sta_ui [[lindex $ends 0] slack]
}

# Worst and total negative slack of setup and hold at both corners, printed
# and written to STAGE.rpt with the worst paths.
proc report_stage {stage} {
    set lines [list [format "%-8s %-6s %10s %12s %8s" corner check "worst ps" "total ps" failing]]
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            set failing [llength [find_timing_paths -path_delay $side -scenes $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
            lappend lines [format "%-8s %-6s %10.1f %12.1f %8d" $corner $check \
                [worst_slack_at $corner $side] \
                [total_negative_slack -$side -scene $corner] $failing]
        }
    }
    set summary [join $lines \n]
    puts "$stage timing\n$summary"

    set block [ord::get_db_block]
    set cells 0
    set slvt  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP BLOCK}} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set slvt_share [expr {100.0 * $slvt / $cells}]
    if {$slvt_share > 28.0} {
        error [format "SLVT share %.1f%% is over the limit of 28%%" $slvt_share]
    }
    with_output_to_variable details {
        puts [format "cells              %10d" $cells]
        puts [format "SLVT share         %10.1f %%" $slvt_share]
        report_design_area
        puts ""
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
            -fields {fanout capacitance slew} -digits 1
        report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
            -fields {fanout capacitance slew} -digits 1
    }
    set channel [open [stage_file $stage rpt] w]
    puts $channel $summary
    puts $channel $details
    close $channel
}
