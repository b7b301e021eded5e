# ============================================================================
# floorplan.tcl : outline, rows, tracks, macros and taps of stlf
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_platform
read_verilog [setting NETLIST]
link_design [setting DESIGN_TOP]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is sized from the netlist at the starting utilization, 1.5 times
# as wide as tall, in an even number of rows so that the width stays on the
# site grid. The margins keep the same ratio, so the die is 1.5 to 1 too, and
# the lower one is chosen so that the north edge of the core lies on an M4
# track, where the pins of a macro flush with it then lie as well.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization [expr {[setting CORE_UTILIZATION] / 100.0}]
set aspect      [setting ASPECT_RATIO]
set row_height  0.27
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_rows   [expr {2 * round(sqrt($core_area / $aspect) / (2 * $row_height))}]

# Since the RTL freeze the outline is fixed: the rows computed from the
# frozen netlist are given as a setting, and a later netlist keeps them.
if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""} {
    set core_rows $::env(CORE_ROWS)
}
set margin_rows [expr {8 + (8 - $core_rows % 8) % 8}]

set core_height [expr {$row_height * $core_rows}]
set core_width  [expr {$aspect * $core_height}]
set margin_y    [expr {$row_height * $margin_rows}]
set margin_x    [expr {$aspect * $margin_y}]
set core_lx     $margin_x
set core_ly     $margin_y
set core_ux     [expr {$core_lx + $core_width}]
set core_uy     [expr {$core_ly + $core_height}]
set die_ux      [expr {$core_ux + $margin_x}]
set die_uy      [expr {$core_uy + $margin_y}]

initialize_floorplan -site [setting SITE] \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source [setting TRACKS_TCL]

puts [format "outline: core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Macro groups
# ----------------------------------------------------------------------------

# Each group is found by its instance names under the unit that owns it, as
# the RTL's generate blocks name them (table 0 is the PC table, table 1 the
# path table). Sorted names give the order within a group: copy A before
# copy B, and the lower half or even bank first.
set macro_groups {
    load_record   {load_record}                      2
    last_writer   {last_writer}                      4
    pc_table      {predictor.*table\W*0}             4
    path_table    {predictor.*table\W*1}             4
    store_drain   {store_queue.*drain}               1
    store_data    {store_queue.*load_copy}           2
    store_address {store_queue.*address}             1
}

set unassigned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend unassigned [$inst getName] }
}
foreach {group pattern count} $macro_groups {
    set members {}
    foreach name $unassigned {
        if {[regexp $pattern $name]} { lappend members $name }
    }
    if {[llength $members] != $count} {
        error "macro group $group: [llength $members] instances match '$pattern', $count expected"
    }
    set macros($group) [lsort $members]
    set rest {}
    foreach name $unassigned {
        if {$name ni $members} { lappend rest $name }
    }
    set unassigned $rest
}
if {[llength $unassigned]} {
    error "macros in no group: $unassigned"
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# Pins of both register files lie on M4 along the west edge. R0 keeps them
# west and MY turns them east, and both keep them on the M4 tracks, which a
# flip in y would not. Two macros face each other across a channel.
set wide_width   8.36
set wide_height  33.6
set short_height 28.0
set site_width   0.054
set pin_pitch    0.048
set edge_gap     14.04

proc on_sites {x} {
    global site_width
    expr {$site_width * ceil($x / $site_width - 1e-6)}
}

# the highest height at or below y, from the core's foot, that puts the
# macro pins on M4 tracks
proc track_y {y} {
    global core_ly pin_pitch
    expr {$pin_pitch * floor(($core_ly + $y) / $pin_pitch + 1e-6) - $core_ly}
}

proc place_at {name x y orient} {
    global core_lx core_ly
    place_macro -macro_name $name -location [list [expr {$core_lx + $x}] [expr {$core_ly + $y}]] \
        -orientation $orient -exact
}

# The north row holds five facing pairs, and the store data column must still
# stand 14 um clear of its end. The channel takes what the width leaves, at
# least the 12 um that the pins need and at most 16.2 um.
set north_pairs 5
set least_channel 12.0
# A pair's width is a whole number of 0.432 um, the common multiple of the
# M3, M4 and M5 track pitches and the site, so every pair meets the track
# grid as the first does. At one other offset the router found no access to
# the lowest pins of a macro clear of its own obstruction.
set track_period 0.432
set channel [expr {min(16.2, ($core_width - $edge_gap - $wide_width) / $north_pairs - 2 * $wide_width)}]
set pair_width [expr {$track_period * floor((2 * $wide_width + $channel) / $track_period + 1e-6)}]
set channel [expr {$pair_width - 2 * $wide_width}]
if {$channel < $least_channel} {
    error [format "core of %.2f um is too narrow for the north row: channel %.2f um" $core_width $channel]
}

# load record, then PC and path tables, north edge from the west corner
set north_y [track_y [expr {$core_height - $wide_height}]]
set north_row [list $macros(load_record) \
    [lrange $macros(pc_table) 0 1] [lrange $macros(path_table) 0 1] \
    [lrange $macros(path_table) 2 3] [lrange $macros(pc_table) 2 3]]
set x 0.0
foreach pair $north_row {
    place_at [lindex $pair 0] $x $north_y MY
    place_at [lindex $pair 1] [expr {$x + $wide_width + $channel}] $north_y R0
    set x [expr {$x + $pair_width}]
}

# last writer, copy A and copy B in facing columns on the west edge, flush
# with the south edge and clear of the west edge for the commit pins
set column_a [on_sites $edge_gap]
set column_b [on_sites [expr {$column_a + $wide_width + $channel}]]
set south_y [expr {$pin_pitch * ceil($core_ly / $pin_pitch - 1e-6) - $core_ly}]
foreach name [lrange $macros(last_writer) 0 1] y [list $south_y [expr {$south_y + $wide_height}]] {
    place_at $name $column_a $y MY
}
foreach name [lrange $macros(last_writer) 2 3] y [list $south_y [expr {$south_y + $wide_height}]] {
    place_at $name $column_b $y R0
}
# Rows between the last writer and the north row run the full width, so
# they only need room for a few rows between the halos.
set lw_top [expr {$south_y + 2 * $wide_height}]
if {$north_y - $lw_top < 5.4} {
    error [format "core of %.2f um is too short: %.2f um between the last writer and the north row" \
        $core_height [expr {$north_y - $lw_top}]]
}

# store data for the load pipes, east edge from the north corner
set east_x [expr {$core_width - $wide_width}]
# The second macro keeps 72 nm below the first, the wide-metal spacing of
# their M4 edges, since the track grid would otherwise leave 32 nm.
set y $core_height
set gap 0.0
foreach name $macros(store_data) {
    set y [track_y [expr {$y - $short_height - $gap}]]
    place_at $name $east_x $y R0
    set gap 0.072
}

# drain copy and store address, a facing pair in the southeast corner
place_at $macros(store_drain)   [expr {$east_x - $channel - $wide_width}] $south_y MY
place_at $macros(store_address) $east_x $south_y R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    foreach {other other_box} $placed {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "macros $name and $other overlap"
        }
    }
    lappend placed $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Rows, taps and channel mouths
# ----------------------------------------------------------------------------

# Taps stand at the kit's distance. Rows keep 2 um from every macro.
set macro_halo 2.0
tapcell -distance [setting TAP_DISTANCE] \
    -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages keep the open ends of the channels free of cells, so that
# the wires of the macro pins can leave them. Buffers may still go there.
set mouth_depth 5.4
proc block_mouth {x y_from y_to} {
    global core_lx core_ly channel
    create_blockage -soft -region [list [expr {$core_lx + $x}] [expr {$core_ly + $y_from}] \
        [expr {$core_lx + $x + $channel}] [expr {$core_ly + $y_to}]]
}

set x $wide_width
foreach pair $north_row {
    block_mouth $x $north_y [expr {$north_y + $mouth_depth}]
    set x [expr {$x + $pair_width}]
}
block_mouth [expr {$column_a + $wide_width}] [expr {$lw_top - $mouth_depth}] $lw_top
set se_top [expr {$south_y + $short_height}]
block_mouth [expr {$east_x - $channel}] [expr {$se_top - $mouth_depth}] $se_top

write_stage floorplan
