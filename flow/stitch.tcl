# ============================================================================
# stitch.tcl : scan chains and scan enable tree by location
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage scan
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# A quick placement by wire length alone gives every flop a place to stitch by.
global_placement -density [setting PLACE_DENSITY]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in bands of 2 um from south to north, west to east in even bands and
# back in odd ones, so that each link is short.
proc serpentine {flops} {
    set band [expr {2 * [[ord::get_db_block] getDefUnits]}]
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set core_flops {}
set apb_flops  {}
set apb_names  [lmap cell [all_registers -clock apb_pclk -cells] { [sta::sta_to_db_inst $cell] getName }]
set core_names [lmap cell [all_registers -clock clk -cells] { [sta::sta_to_db_inst $cell] getName }]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {$name in $apb_names && $name in $core_names} {
        error "scan flop $name is clocked by both clocks"
    } elseif {$name in $apb_names} {
        lappend apb_flops $inst
    } elseif {$name in $core_names} {
        lappend core_flops $inst
    } else {
        error "scan flop $name is clocked by neither clock"
    }
}

# Chains 0 to 6 share the core clock's flops in stripes of equal count from
# west to east, and chain 7 holds the APB clock's flops.
set core_chains [expr {[setting SCAN_CHAINS] - 1}]
set by_x [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}}} $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chains}]
    set last  [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
    lappend chains [serpentine [lrange $by_x $first $last]]
}
lappend chains [serpentine $apb_flops]

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_out]
        $iterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL. Each port leaves its tie for the
# last flop of its chain, and ties and buffers left driving nothing go.
proc drop_undriven_ties {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { return }
    }
    if {[llength [$net getBTerms]]} return
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { if {$input ne "NULL"} { drop_undriven_ties $input } }
    }
}

set report [open [stage_file stitch chains] w]
set chain 0
foreach flops $chains {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "chain $chain has no scan ports" }

    set head_net [$scan_in getNet]
    if {$head_net eq "NULL"} {
        set head_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $head_net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $head_net
        set head_net [output_net $flop]
    }

    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL"} { drop_undriven_ties $tie_net }
    $scan_out connect $head_net

    puts $report [format "chain %d %5d flops  %s .. %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
}
close $report

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate. Sinks are gathered by place
# into groups of at most 24, each behind a buffer at its centre, and the
# buffers again, until the port drives one group.
set fanout      24
set buffer      [$db findMaster BUFx4_ASAP7_75t_R]
set tree_buffer 0

proc group_by_place {pins size} {
    set columns [expr {max(1, int(ceil(sqrt(double([llength $pins]) / $size))))}]
    set keyed [lmap pin $pins { list {*}[centre [$pin getInst]] $pin }]
    set keyed [lsort -integer -index 0 $keyed]
    set per_column [expr {int(ceil(double([llength $keyed]) / $columns))}]
    set groups {}
    for {set start 0} {$start < [llength $keyed]} {incr start $per_column} {
        set column [lsort -integer -index 1 [lrange $keyed $start [expr {$start + $per_column - 1}]]]
        for {set at 0} {$at < [llength $column]} {incr at $size} {
            lappend groups [lmap entry [lrange $column $at [expr {$at + $size - 1}]] { lindex $entry 2 }]
        }
    }
    return $groups
}

set port_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
puts "scan enable: [llength $sinks] sinks"
while {[llength $sinks] > $fanout} {
    set inputs {}
    foreach group [group_by_place $sinks $fanout] {
        set name scan_en_tree_[incr tree_buffer]
        set inst [odb::dbInst_create $block $buffer $name]
        set net  [odb::dbNet_create $block ${name}_net]
        [$inst findITerm Y] connect $net
        set x 0
        set y 0
        foreach sink $group {
            $sink disconnect
            $sink connect $net
            lassign [centre [$sink getInst]] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $port_net
        lappend inputs [$inst findITerm A]
    }
    set sinks $inputs
}
puts "scan enable: $tree_buffer buffers"

global_connect

write_stage stitch
