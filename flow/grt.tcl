# ============================================================================
# grt.tcl : global routing and timing repair on its wires
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_corner_stage cts
read_tree_constraints

# ----------------------------------------------------------------------------
# Register file pin access
# ----------------------------------------------------------------------------

# Several write mask pins of one macro can share a net. The router then
# strings them with M5 along the pin column and a V4 onto each pin, whose
# landing breaks the M4 spacing to the macro's supply stripes 48 nm away.
# M5 is kept off the pin column, so that every pin is entered on M4 from the
# channel.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set reach [expr {round(0.1 * $dbu)}]
set m5    [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set x0 {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    odb::dbObstruction_create $block $m5 [expr {$x0 - $reach}] $y0 [expr {$x1 + $reach}] $y1
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M1 to M4 keep the kit's quarter of each layer for the detailed router's
# pin access. M5 to M7 hold no cell pins and are the only layers over the
# register files, which block M1 to M4, so they keep 5%. M6 keeps nothing:
# it is the one horizontal layer there, and the commit and last writer wires
# that cross the last writer columns need every M6 track that the straps
# leave. With 5% held back, one gcell edge there still overflowed by a track.
foreach {layers share} [setting GRT_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layers $share
}

# The router writes the congestion report only where a layer overflows its
# adjusted capacity, so any report stops the stage. Its rounds go on past
# the point where they gain little, since the last overflow is mostly one
# track.
set congestion [stage_file grt congestion]
file delete -force $congestion
proc check_overflow {} {
    if {[file exists $::congestion] && [file size $::congestion] > 0} {
        error "global routing overflows; the congestion report is [file tail $::congestion]"
    }
}

global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose
check_overflow

estimate_parasitics -global_routing
report_stage grt_wires

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_timing -hold  -hold_margin  [setting HOLD_MARGIN]
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# The repaired placement is routed afresh. Rerouting only the changed nets
# left the crossing over the last writer a track short.
global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose
check_overflow

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage grt

write_stage grt
