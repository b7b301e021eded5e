# ============================================================================
# clock_report.tcl : insertion delay and skew over every clock sink
# ============================================================================
# Reads CLOCK_LAYOUT (.odb or .def) at CLOCK_CORNER (slow, typical or fast)
# and exits 1 on any miss. Arrival is the mean of the early and late arrival
# of the rising edge at a pin, so that the derates cancel.

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SDC_FUNC RC_TCL PLATFORM_DIR
              CLOCK_LAYOUT CLOCK_CORNER CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set insertion_limit 350.0
set skew_limit       80.0
set port_limit       40.0
set slew_limit       60.0
set slew_corner      typical

# ----------------------------------------------------------------------------
# Layout at one corner
# ----------------------------------------------------------------------------

set corner $::env(CLOCK_CORNER)
set corner_libs [dict create slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS]
if {![dict exists $corner_libs $corner]} {
    error "CLOCK_CORNER is '$corner'; name slow, typical or fast"
}
set libs_name [dict get $corner_libs $corner]
if {![info exists ::env($libs_name)] || $::env($libs_name) eq ""} { error "$libs_name is not set" }

set layout $::env(CLOCK_LAYOUT)
if {![file readable $layout]} { error "$layout is missing" }

read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef -library $lef }
foreach lib [concat $::env($libs_name) $::env(MACRO_LIBS)] { read_liberty $lib }
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

proc arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { error "[get_full_name $pin] has no clock arrival" }
    expr {($late + $early) / 2.0}
}

# Register files, by the blocks of the LEF
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend macro_masters [$master getName] }
    }
}

# Registers by clock, leaving out register files and clock gates
proc registers_of {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] in $::macro_masters} continue
        if {[get_property $cell is_clock_gate]} continue
        lappend pins $pin
    }
    return $pins
}

# Both clock pins of every register file are sinks of clk.
set macro_pins {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $macro_masters} continue
    foreach name {rclk wclk} {
        set pin [get_pins -of_objects $cell -filter "name == $name"]
        if {[llength $pin] != 1} { error "[get_full_name $cell] has no $name pin" }
        lappend macro_pins $pin
    }
}
if {![llength $macro_pins]} { error "the layout holds no register file" }

# Registers on port paths: those that a data input reaches and those that
# reach an output. Clock and scan ports are left out.
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk apb_pclk} || [string match scan_* $name]} continue
    lappend data_inputs $port
}
set data_outputs [get_ports -filter "direction == output" *]
set data_outputs [lmap port $data_outputs { if {[string match scan_* [get_full_name $port]]} continue; set port }]
set port_cells {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
                     [get_fanin  -to   $data_outputs -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set misses {}
set lines {}
proc judge {text value limit} {
    if {$value > $limit} {
        lappend ::misses $text
        lappend ::lines [format "MISS  %-40s %8.1f ps  (limit %.0f)" $text $value $limit]
    } else {
        lappend ::lines [format "ok    %-40s %8.1f ps  (limit %.0f)" $text $value $limit]
    }
}

foreach clock {clk apb_pclk} {
    set registers [registers_of $clock]
    set sinks $registers
    if {$clock eq "clk"} { set sinks [concat $sinks $macro_pins] }
    if {![llength $registers]} { error "$clock reaches no register" }

    set times {}
    foreach pin $sinks { dict set times [get_full_name $pin] [arrival $pin] }
    set sorted [lsort -real -stride 2 -index 1 $times]
    lassign [lrange $sorted 0 1] first_pin first
    lassign [lrange $sorted end-1 end] last_pin last

    set register_times [lmap pin $registers { dict get $times [get_full_name $pin] }]
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

    set port_count 0
    set spread 0.0
    set spread_pin ""
    foreach pin $registers {
        if {![dict exists $port_cells [get_full_name [$pin instance]]]} continue
        incr port_count
        set off [expr {abs([dict get $times [get_full_name $pin]] - $mean)}]
        if {$off > $spread} {
            set spread $off
            set spread_pin [get_full_name $pin]
        }
    }

    set slew 0.0
    foreach pin $sinks {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }

    lappend lines "" [format "%s at %s, %s parasitics: %d registers, %d macro clock pins, %d on port paths" \
        $clock $corner $parasitics [llength $registers] [expr {[llength $sinks] - [llength $registers]}] $port_count]
    lappend lines [format "      earliest %-38s %8.1f ps" $first_pin $first]
    lappend lines [format "      latest   %-38s %8.1f ps" $last_pin $last]
    lappend lines [format "      mean of the registers %25s %8.1f ps" "" $mean]
    if {[llength $macro_pins] && $clock eq "clk"} {
        set macro_times [lmap pin $macro_pins { dict get $times [get_full_name $pin] }]
        lappend lines [format "      macro clock pins %30s %8.1f to %.1f ps" "" \
            [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
    }
    judge "$clock insertion delay" $last $insertion_limit
    judge "$clock skew over every sink" [expr {$last - $first}] $skew_limit
    if {$port_count} {
        judge "$clock port registers about the mean" $spread $port_limit
        lappend lines [format "      farthest %s" $spread_pin]
    }
    if {$corner eq $slew_corner} {
        judge "$clock slew at the sinks" $slew $slew_limit
    } else {
        lappend lines [format "      slew at the sinks %29s %8.1f ps" "" $slew]
    }
}
if {![dict size $port_cells]} { error "no register lies on a port path" }

set channel [open $::env(CLOCK_REPORT) w]
puts $channel [join $lines \n]
close $channel

# Arrival at every register's clock pin, for the ECO's choice of leaf
if {[info exists ::env(CLOCK_ARRIVALS)] && $::env(CLOCK_ARRIVALS) ne ""} {
    set channel [open $::env(CLOCK_ARRIVALS) w]
    foreach clock {clk apb_pclk} {
        foreach pin [registers_of $clock] {
            puts $channel [format "%s %s %.2f" $clock [get_full_name [$pin instance]] [arrival $pin]]
        }
    }
    close $channel
}
puts [join $lines \n]

if {[llength $misses]} {
    error "clock report at $corner: [llength $misses] misses: [join $misses {, }]"
}
puts "CLOCK REPORT PASS at $corner"
