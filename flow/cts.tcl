# ============================================================================
# cts.tcl : clock trees, timing repair behind them
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_corner_stage place
read_constraints
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Sign-off wants a buffer between every switching port and the logic.
# Clock ports get theirs from the tree, and scan_en, which the constraints
# hold at 0, already drives its own tree.
buffer_ports -buffer_cell [setting PORT_BUFFER]
detailed_placement

# Repair must not take a port buffer out for speed, or logic meets the
# port again. The grade's setup repair did so on one commit input.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq [setting PORT_BUFFER]} {
            $inst setDoNotTouch 1
        }
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree builder hangs each register file clock pin on a leaf buffer of
# its own and balances those pins with the registers, so the macros count
# as sinks. The check after the tree holds it to that.
clock_tree_synthesis \
    -buf_list     [setting CTS_BUFFERS] \
    -root_buf     [setting CTS_ROOT_BUFFER] \
    -max_skew     [setting CTS_MAX_SKEW] \
    -apply_ndr    none

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Nets between tree cells form the trunk, routed on M5 to M7 at twice the
# spacing. The kit's width tables hold no double width on these layers, and
# the router then keeps the least width and drops the spacing as well, so
# the trunk takes the next widths that the tables allow (0.12 um on M5,
# 0.16 um on M6 and M7). The nets at the registers keep the plain rule, so
# that they can reach the pins.
create_ndr -name clock_trunk -width {M5 0.12 M6:M7 0.16} -spacing {M5:M7 *2}

proc clock_nets {} {
    set nets {}
    foreach clock {clk apb_pclk} {
        set front [list [[$::block findBTerm $clock] getNet]]
        while {[llength $front]} {
            set next {}
            foreach net $front {
                lappend nets $net
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {![string match BUF* [[$inst getMaster] getName]]} continue
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                }
            }
            set front $next
        }
    }
    return $nets
}

set trunk_nets 0
foreach net [clock_nets] {
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set trunk 0
            break
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "clock trunk: $trunk_nets nets on the trunk rule"

# ----------------------------------------------------------------------------
# Register file clock pins
# ----------------------------------------------------------------------------

# Each clock pin of a macro must hang on a tree buffer that drives that
# macro's clock pins alone.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set net [[$inst findITerm $pin] getNet]
        set driver ""
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            } elseif {[$iterm getInst] ne $inst} {
                incr others
            }
        }
        if {$others || $driver eq "" || ![string match BUF* [$driver getName]]} {
            error "[$inst getName]/$pin shares [$net getName] with $others other loads"
        }
    }
}

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

# Wires are estimated first, so that the constraints take the register
# nearest the mean arrival as the reference of the port budgets.
estimate_parasitics -placement
read_tree_constraints
estimate_parasitics -placement
report_stage cts_tree

repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_timing -hold  -hold_margin  [setting HOLD_MARGIN]

detailed_placement
check_placement -verbose

global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts
report_cts -out_file [stage_file cts tree]
with_output_to_variable latency { report_clock_latency }
set channel [open [stage_file cts tree] a]
puts $channel $latency
close $channel

write_stage cts
