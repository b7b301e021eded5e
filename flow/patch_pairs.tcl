# ============================================================================
# patch_pairs.tcl : router M1 patches that widen a wire over a cell's V0
# ============================================================================

# The router sometimes widens its own M1 on one side, above and below one
# point, with two patches that reach past the wire's 18 nm. Over a cell's V0
# that breaks the kit's rule V0.M1.AUX.3, which the router does not know:
# both markers that the kit's deck found on the speed grade's layout (run 21)
# stood at such a pair, on the tied inputs of a spare gate. Every point of a
# net with two or more such patches is returned as {net x y}, in database
# units, for the ECO stage to mend as it mends a pin jumper.
source [file join [file dirname [info script]] pin_jumpers.tcl]

proc patch_pairs {def_file} {
    set half_width 9
    set channel [open $def_file]
    set in_nets 0
    set net ""
    set found {}
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            if {[string match "NETS *" $line]} { set in_nets 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s+- (\S+)} $line -> name]} {
            lappend found {*}[pairs_of $net [array get patches]]
            array unset patches
            set net $name
        }
        if {[regexp {(?:ROUTED|NEW) M1 \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> x y left bottom right top]} {
            if {$left < -$half_width || $right > $half_width} {
                lappend patches($x,$y) [list $left $bottom $right $top]
            }
        }
    }
    lappend found {*}[pairs_of $net [array get patches]]
    close $channel
    return $found
}

proc pairs_of {net patch_list} {
    set found {}
    foreach {point patches} $patch_list {
        if {[llength $patches] < 2} continue
        lassign [split $point ,] x y
        lappend found [list $net $x $y]
    }
    return [lsort -unique $found]
}

# Every point that a routed stage mends and that a final layout must not
# hold: the pin jumpers and the patch pairs of a DEF, as {net x y} each.
proc mend_points {def_file} {
    concat [pin_jumpers $def_file] [patch_pairs $def_file]
}
