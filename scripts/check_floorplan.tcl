# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================
# Reads CHECK_DEF (the placed layout) and CHECK_START_DEF (the floorplan
# before scan and repair) with the settings of flow/config.mk, and exits 1 on
# any miss. Utilization at the start must lie within 1 point of the target.

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS CHECK_DEF CHECK_START_DEF
              CORE_UTILIZATION ASPECT_RATIO SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach file [list $::env(CHECK_DEF) $::env(CHECK_START_DEF)] {
    if {![file readable $file]} { error "$file is missing" }
}

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS  $text"
}
proc pass {text} {
    puts "ok    $text"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc rect_of {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

proc box_of {object} {
    rect_of [$object getBBox]
}

proc is_tap {master} {
    expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}
}

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
lassign [rect_of [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [rect_of [$block getCoreArea]] core_lx core_ly core_ux core_uy

# ----------------------------------------------------------------------------
# Utilization at the start
# ----------------------------------------------------------------------------

# The floorplan's DEF lists the netlist's cells and the macros before scan,
# taps aside; the core is the same in both layouts.
set channel [open $::env(CHECK_START_DEF)]
set start_def [read $channel]
close $channel
set components [regexp -inline {COMPONENTS \d+ ;.*?END COMPONENTS} $start_def]
set used 0.0
foreach {line master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [lindex $components 0]] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "$master of the floorplan is in no LEF" }
    if {[is_tap $cell]} continue
    set used [expr {$used + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
}
set start_utilization [expr {100.0 * $used / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
set target $::env(CORE_UTILIZATION)
if {$used == 0.0} {
    miss "no cells found in $::env(CHECK_START_DEF)"
} elseif {abs($start_utilization - $target) <= 1.0} {
    pass [format "starting utilization %.2f%% (target %s%%)" $start_utilization $target]
} else {
    miss [format "starting utilization %.2f%%, target %s%% within 1 point" $start_utilization $target]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach {what width height} [list die [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] \
                                  core [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]] {
    set ratio [expr {$width / $height}]
    if {abs($ratio - $::env(ASPECT_RATIO)) < 0.005} {
        pass [format "%s %.2f x %.2f um, %.3f to 1" $what $width $height $ratio]
    } else {
        miss [format "%s is %.3f to 1, not %s" $what $ratio $::env(ASPECT_RATIO)]
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Pins of both register files lie on their west edge in R0; only R0 and MY
# keep them on the M4 tracks, with MY turning them east.
set flush    0.05
set edge_gap 14.0
set channel  12.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 18} { miss "[llength $macros] macros, 18 expected" }

foreach macro $macros {
    set name [$macro getName]
    lassign [box_of $macro] lx ly ux uy

    foreach {side gap} [list west [expr {$lx - $core_lx}] east [expr {$core_ux - $ux}] \
                             south [expr {$ly - $core_ly}] north [expr {$core_uy - $uy}]] {
        if {$gap > $flush && $gap < $edge_gap} {
            miss [format "%s stands %.2f um from the %s core edge" $name $gap $side]
        }
    }

    set orient [$macro getOrient]
    if {$orient ni {R0 MY}} {
        miss "$name is placed $orient"
        continue
    }

    # free room in front of the pin edge, to the core edge or the next macro
    set room [expr {$orient eq "R0" ? $lx - $core_lx : $core_ux - $ux}]
    foreach other $macros {
        if {$other eq $macro} continue
        lassign [box_of $other] olx oly oux ouy
        if {$oly >= $uy - $flush || $ouy <= $ly + $flush} continue
        set other_orient [$other getOrient]
        if {$olx >= $ux - $flush} {
            set gap [expr {$olx - $ux}]
            set facing [expr {$orient eq "MY" || $other_orient eq "R0"}]
            if {$orient eq "MY"} { set room [expr {min($room, $gap)}] }
        } else {
            set gap [expr {$lx - $oux}]
            set facing [expr {$orient eq "R0" || $other_orient eq "MY"}]
            if {$orient eq "R0"} { set room [expr {min($room, $gap)}] }
        }

        # Back to back, the rows between two macros are as short as the gap.
        if {!$facing && $gap > $flush && $gap < $edge_gap} {
            miss [format "%s and %s stand %.2f um apart back to back" $name [$other getName] $gap]
        }
    }
    if {$room < $channel} {
        miss [format "%s faces %.2f um with its pins, %.0f um needed" $name $room $channel]
    }
}

# No cell but taps may sit in the 2 um halo round a macro.
set halo 1.99
set in_halo {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_tap $master]} continue
    lassign [box_of $inst] lx ly ux uy
    foreach macro $macros {
        lassign [box_of $macro] mlx mly mux muy
        if {$lx < $mux + $halo && $ux > $mlx - $halo && $ly < $muy + $halo && $uy > $mly - $halo} {
            lappend in_halo [$inst getName]
            break
        }
    }
}
if {[llength $in_halo]} {
    miss "[llength $in_halo] cells in macro halos, such as [lrange $in_halo 0 2]"
} else {
    pass "macros: edges, channels, orientation and halos"
}

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft >= 7} {
    pass "$soft soft blockages at channel mouths"
} else {
    miss "$soft soft blockages, one for each of the 7 channels expected"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
    global die_lx die_ly die_ux die_uy
    set sides {}
    foreach bpin [$bterm getBPins] {
        lassign [box_of $bpin] lx ly ux uy
        set distances [list left [expr {$lx - $die_lx}] right [expr {$die_ux - $ux}] \
                            bottom [expr {$ly - $die_ly}] top [expr {$die_uy - $uy}]]
        lappend sides [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    }
    return [lsort -unique $sides]
}

set wanted {
    rn_*   top
    ld0_*  right
    ld1_*  right
    st_*   right
    l1_*   bottom
    cm_*   left
    apb_*  left
    scan_* left
}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend wrong "$name unplaced"; continue }
    foreach {pattern side} $wanted {
        if {[string match $pattern $name]} {
            if {[pin_side $bterm] ne $side} { lappend wrong "$name on [pin_side $bterm]" }
            break
        }
    }
    lassign [box_of [lindex [$bterm getBPins] 0]] lx ly ux uy
    if {[string match scan_* $name] && $uy > $die_ly + 0.25 * ($die_uy - $die_ly)} {
        lappend wrong "$name not near the south end"
    }
    if {$name eq "clk" && ($lx - $die_lx > 5.0 || $ly - $die_ly > 5.0)} {
        lappend wrong "clk not at the southwest corner"
    }
    set level [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
    if {$level < 1 || $level > 7} { lappend wrong "$name on a layer above M7" }
}
if {[llength $wrong]} {
    miss "[llength $wrong] pins off their side, such as [lrange $wrong 0 4]"
} else {
    pass "pins: rename north, load and store east, L1 south, commit, APB and scan west, clock southwest"
}

# Every signal pin where the pin table puts it, when the flow holds them
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
    if {![file readable $::env(PIN_TABLE)]} { error "$::env(PIN_TABLE) is missing" }
    set channel [open $::env(PIN_TABLE)]
    set listed 0
    set moved {}
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 9} { error "PIN_TABLE: unread line '[string range $line 0 60]'" }
        lassign $line name layer x1 y1 x2 y2 status x y
        incr listed
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} { lappend moved $name; continue }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[[$box getTechLayer] getName] ne $layer
                || [$box xMin] != $x + $x1 || [$box yMin] != $y + $y1
                || [$box xMax] != $x + $x2 || [$box yMax] != $y + $y2} {
            lappend moved $name
        }
    }
    close $channel
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {!$listed} { error "PIN_TABLE: $::env(PIN_TABLE) lists no pin" }
    if {[llength $moved] || $listed != $signal_pins} {
        miss "[llength $moved] of $listed listed pins off their place in $::env(PIN_TABLE), $signal_pins signal pins, such as [lrange $moved 0 4]"
    } else {
        pass "pins: all $listed signal pins where $::env(PIN_TABLE) puts them"
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
    if {![regexp {^M(\d)-M(\d)$} $::env($name) -> low high] || $low < 1 || $high != 7} {
        miss "$name is $::env($name), M1 to M7 at most with M7 on top expected"
    } else {
        pass "$name $::env($name)"
    }
}
# Signal wires are read from the DEF's NETS section, which also serves a
# routed layout.
set high_wires 0
set channel [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {!$in_nets} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {(?:ROUTED|NEW) M(\d+) } $line -> level] && $level > 7} { incr high_wires }
}
close $channel
if {$high_wires} { miss "$high_wires signal wires above M7" }

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# The next scan flop from a net, and whether the port is reached, through
# the buffers and inverters that repair may have put on the way, clock
# inverters among them where repair sized up a functional inverter.
proc chain_step {net port} {
    set next ""
    set reached 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        if {$port in [$net getBTerms]} { set reached 1 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                set next $inst
            } elseif {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            }
        }
    }
    list $next $reached
}

set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
        if {[regexp {(^|[./])first_stage([^A-Za-z0-9_]|$)} [$inst getName]]} {
            miss "synchronizer first stage [$inst getName] is a scan flop"
        }
    } elseif {[string match DFF* $master] && ![regexp {first_stage} [$inst getName]]} {
        miss "[$inst getName] has no scan"
    }
}

set misses_before_scan [llength $misses]
set chains [expr {$::env(SCAN_CHAINS)}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set want [expr {$chain == $chains - 1 ? "apb_pclk" : "clk"}]
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        miss "chain $chain has no scan ports"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    set reached_out 0
    while {1} {
        lassign [chain_step $net $scan_out] next reached_out
        if {$next eq ""} break
        if {[dict get $scan_flops [$next getName]]} { miss "chain $chain loops at [$next getName]"; break }
        dict set scan_flops [$next getName] 1
        dict set clocks [clock_port [$next findITerm CLK]] 1
        incr length
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {!$reached_out || !$length} {
        miss "chain $chain does not reach scan_out\[$chain\] after $length flops"
    }
    if {[dict keys $clocks] ne [list $want]} {
        miss "chain $chain mixes or misses clocks: [dict keys $clocks], $want expected"
    }
    lappend lengths $length
    puts [format "      chain %d  %5d flops on %s" $chain $length [join [dict keys $clocks] ,]]
}

set unchained [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
if {$unchained} { miss "$unchained scan flops on no chain" }
set core_lengths [lrange $lengths 0 end-1]
if {[llength $core_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 2} { miss "chains 0 to [expr {$chains - 2}] differ by $spread flops" }
}
if {[llength $misses] == $misses_before_scan} {
    pass "scan: $chains chains, one clock each, every scan flop on a chain"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $misses]} {
    puts "FLOORPLAN CHECK FAIL: [llength $misses] misses"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
