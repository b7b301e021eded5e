# ============================================================================
# check_mend_points.tcl : no pin jumper or patch pair on a final layout
# ============================================================================
# tclsh scripts/check_mend_points.tcl DEF [DEF ...]
#
# Runs the searches of the routed stages (flow/patch_pairs.tcl, with the pin
# jumpers of flow/pin_jumpers.tcl) on each DEF and prints what it finds. Both
# shapes break the kit's rule V0.M1.AUX.3, which the router does not know and
# sign-off's DRC sees only in the windows that a draw checks. Exits 1 when a
# DEF holds one, and when a DEF is missing or has no routed signal net, since
# the search would then read nothing.
source [file join [file dirname [info script]] .. flow patch_pairs.tcl]

if {![llength $argv]} {
    puts "usage: check_mend_points.tcl DEF \[DEF ...\]"
    exit 2
}

# Database units per micron and the number of routed signal nets
proc def_summary {def_file} {
    set channel [open $def_file]
    set units 0
    set routed 0
    set in_nets 0
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
            if {[string match "NETS *" $line]} { set in_nets 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {\+ ROUTED M\d} $line]} { incr routed }
    }
    close $channel
    return [list $units $routed]
}

set failed 0
foreach def_file $argv {
    if {![file readable $def_file]} {
        puts "FAIL  $def_file: cannot be read"
        incr failed
        continue
    }
    lassign [def_summary $def_file] units routed
    if {!$units || !$routed} {
        puts "FAIL  $def_file: no UNITS line or no routed signal net in NETS"
        incr failed
        continue
    }
    set jumpers [pin_jumpers $def_file]
    set pairs   [patch_pairs $def_file]
    if {[llength $jumpers] || [llength $pairs]} {
        puts "FAIL  $def_file: [llength $jumpers] pin jumpers, [llength $pairs] patch pairs in $routed routed nets"
        foreach point [concat $jumpers $pairs] {
            lassign $point net x y
            puts [format "      %-40s (%.3f, %.3f) um" $net [expr {double($x) / $units}] [expr {double($y) / $units}]]
        }
        incr failed
    } else {
        puts "pass  $def_file: 0 pin jumpers, 0 patch pairs in $routed routed nets"
    }
}
exit [expr {$failed ? 1 : 0}]
