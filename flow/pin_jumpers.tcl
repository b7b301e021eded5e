# ============================================================================
# pin_jumpers.tcl : cell M1 pins used by the router as jumpers
# ============================================================================

# The router sometimes runs its own M1 along a cell's M1 pin between two V1
# vias, in pieces that meet at the pin's access point. Over the cell's V0
# that breaks the kit's rule V0.M1.AUX.3, which the router does not know.
# Every such run of two or more pieces is taken as a jumper at each inner
# joint without a via. The pieces are ordered by their x before their low
# end, so that a piece of another x cannot split a run (the ECO (a) layout's
# first jumper stood at such a split).
proc pin_jumpers {def_file} {
    set channel [open $def_file]
    set in_nets 0
    set net ""
    set segments {}
    set vias {}
    set found {}
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            if {[string match "NETS *" $line]} { set in_nets 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s+- (\S+)} $line -> name]} {
            lappend found {*}[jumpers_of $net $segments $vias]
            set net $name
            set segments {}
            set vias {}
        } elseif {[regexp {(?:ROUTED|NEW) M1 \( (\d+) (\d+) \) \( \* (\d+) \)} $line -> x y1 y2]} {
            lappend segments [list $x [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
        } elseif {[regexp {(?:ROUTED|NEW) M1 \( (\d+) (\d+) \) VIA12} $line -> x y]} {
            dict set vias "$x $y" 1
        }
    }
    lappend found {*}[jumpers_of $net $segments $vias]
    close $channel
    return $found
}

# Pieces in order of x, then of their low end
proc jumpers_of {net segments vias} {
    set found {}
    foreach segment [lsort -integer -index 0 [lsort -integer -index 1 $segments]] {
        lassign $segment x low high
        if {[info exists run] && [lindex $run 0] == $x && $low <= [lindex $run 2]} {
            lset run 2 [expr {max([lindex $run 2], $high)}]
            lappend joints $low
            continue
        }
        if {[info exists run]} { lappend found {*}[run_jumpers $net $run $joints $vias] }
        set run [list $x $low $high]
        set joints {}
    }
    if {[info exists run]} { lappend found {*}[run_jumpers $net $run $joints $vias] }
    return $found
}

proc run_jumpers {net run joints vias} {
    lassign $run x low high
    if {![llength $joints]} { return {} }
    if {![dict exists $vias "$x $low"] || ![dict exists $vias "$x $high"]} { return {} }
    set found {}
    foreach y [lsort -integer -unique $joints] {
        if {$y > $low && $y < $high && ![dict exists $vias "$x $y"]} {
            lappend found [list $net $x $y]
        }
    }
    return $found
}
