# ============================================================================
# pins.tcl : port sides and places of stlf
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core_lx    [microns [$core xMin]]
set core_ly    [microns [$core yMin]]
set core_ux    [microns [$core xMax]]
set core_uy    [microns [$core yMax]]

proc ports_named {pattern} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    if {![llength $names]} { error "no port matches $pattern" }
    return $names
}

# Stretches of a core edge that no flush macro covers on the pin layer, as
# {from to} in microns along the edge, lowest first.
proc open_stretches {side} {
    global block core_lx core_ly core_ux core_uy
    set flush 0.05
    set covered {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [list [microns [$box xMin]] [microns [$box yMin]] \
                      [microns [$box xMax]] [microns [$box yMax]]] lx ly ux uy
        switch $side {
            left   { if {$lx - $core_lx < $flush} { lappend covered [list $ly $uy] } }
            right  { if {$core_ux - $ux < $flush} { lappend covered [list $ly $uy] } }
            bottom { if {$ly - $core_ly < $flush} { lappend covered [list $lx $ux] } }
            top    { if {$core_uy - $uy < $flush} { lappend covered [list $lx $ux] } }
        }
    }
    set from [expr {$side in {left right} ? $core_ly : $core_lx}]
    set end  [expr {$side in {left right} ? $core_uy : $core_ux}]
    set open {}
    foreach span [lsort -real -index 0 $covered] {
        lassign $span lo hi
        if {$lo - $from > 1.0} { lappend open [list $from $lo] }
        set from [expr {max($from, $hi)}]
    }
    if {$end - $from > 1.0} { lappend open [list $from $end] }
    return $open
}

proc longest {stretches} {
    lindex [lsort -real -decreasing -index 2 \
        [lmap span $stretches { list {*}$span [expr {[lindex $span 1] - [lindex $span 0]}] }]] 0
}

proc region {side from to} {
    format "%s:%.3f-%.3f" $side $from $to
}

# ----------------------------------------------------------------------------
# Pins of another layout
# ----------------------------------------------------------------------------

# A layout that must drop in where another stands takes every signal pin's
# layer, shape, place and status from it, and places none of its own:
# PINS_FROM names that layout's DEF, and PIN_TABLE a table of its pins
# written by scripts/pin_table.py. Supply pins come with the grid.
proc make_pin {source name layer_name x1 y1 x2 y2 status x y} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "$source has pin $name, which this design lacks" }
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$layer eq "NULL"} { error "$source: pin $name is on unknown layer $layer_name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    # the database's FIRM is written as FIXED
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
}

proc check_every_pin {source} {
    global block
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {![llength [$bterm getBPins]]} { lappend missing [$bterm getName] }
    }
    if {[llength $missing]} {
        error "$source: [llength $missing] ports have no pin, such as [lrange $missing 0 4]"
    }
}

proc copy_pins {def_file} {
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
        error "$def_file has no PINS section"
    }
    set copied 0
    foreach entry [split [string map [list " ;\n" "\x01"] $section] "\x01"] {
        set entry [string trim [regsub {\s*;\s*$} [regsub -all {\s+} $entry " "] ""]]
        if {$entry eq ""} continue
        if {![regexp {^- (\S+) \+ NET \S+} $entry -> name]} {
            error "PINS_FROM: unread entry '[string range $entry 0 60]'"
        }
        if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
        if {![regexp {\+ PORT \+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$} \
                $entry -> layer_name x1 y1 x2 y2 status x y]} {
            error "PINS_FROM: pin $name is not one shape at orientation N"
        }
        make_pin "PINS_FROM $def_file" $name $layer_name $x1 $y1 $x2 $y2 $status $x $y
        incr copied
    }
    check_every_pin "PINS_FROM $def_file"
    puts "pins: $copied signal pins copied from $def_file"
}

proc read_pin_table {table_file} {
    set channel [open $table_file]
    set placed 0
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 9 || [lindex $line 6] ni {PLACED FIXED}} {
            error "PIN_TABLE: unread line '[string range $line 0 60]'"
        }
        make_pin "PIN_TABLE $table_file" {*}$line
        incr placed
    }
    close $channel
    check_every_pin "PIN_TABLE $table_file"
    puts "pins: $placed signal pins placed from $table_file"
}

if {[info exists ::env(PINS_FROM)] && $::env(PINS_FROM) ne ""} {
    if {![file exists $::env(PINS_FROM)]} { error "PINS_FROM: $::env(PINS_FROM) is missing" }
    copy_pins $::env(PINS_FROM)
    write_stage pins
    exit 0
}

if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
    if {![file exists $::env(PIN_TABLE)]} { error "PIN_TABLE: $::env(PIN_TABLE) is missing" }
    read_pin_table $::env(PIN_TABLE)
    write_stage pins
    exit 0
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The cluster's clock spine arrives at the southwest corner.
place_pin -pin_name clk -layer [setting PIN_LAYER_HOR] \
    -location [list 0.0 [expr {$core_ly / 2}]] -force_to_die_boundary

# ----------------------------------------------------------------------------
# Sides
# ----------------------------------------------------------------------------

# rename, north edge, over the predictor tables
set_io_pin_constraint -pin_names [ports_named rn_*] \
    -region [region top [expr {$core_lx + 0.15 * ($core_ux - $core_lx)}] [expr {$core_lx + 0.85 * ($core_ux - $core_lx)}]]

# load pipes and store execute, east edge between the store data columns
lassign [longest [open_stretches right]] east_from east_to
set_io_pin_constraint -pin_names [concat [ports_named ld0_*] [ports_named ld1_*] [ports_named st_*]] \
    -region [region right $east_from $east_to]

# L1, south edge, the eastern part of the stretch beside the drain macros
lassign [longest [open_stretches bottom]] south_from south_to
set_io_pin_constraint -pin_names [ports_named l1_*] \
    -region [region bottom [expr {($south_from + $south_to) / 2 - 20.0}] $south_to]

# West edge from the south: scan and core reset, commit, then APB below the
# load record.
lassign [lindex [open_stretches left] 0] west_from west_to
set scan_top [expr {$west_from + 12.0}]
set apb_foot [expr {$west_to - 16.0}]
set_io_pin_constraint -pin_names [concat [ports_named scan_*] rst_n] \
    -region [region left $west_from $scan_top]
set_io_pin_constraint -pin_names [ports_named cm_*] \
    -region [region left $scan_top $apb_foot]
set_io_pin_constraint -pin_names [ports_named apb_*] \
    -region [region left $apb_foot $west_to]

place_pins -hor_layers [setting PIN_LAYER_HOR] -ver_layers [setting PIN_LAYER_VER] \
    -corner_avoidance 1.0

write_stage pins
