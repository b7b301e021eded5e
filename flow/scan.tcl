# ============================================================================
# scan.tcl : muxed-D scan flops in place of the plain ones
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage pdn

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Every DFFHQNxN becomes the SDFHxN of the same drive and flavour, with the
# same name, data, clock and output nets, and its scan enable on scan_en.
# The scan input stays open until the chains are stitched. The first stage
# of a synchronizer keeps its plain flop, because a chain through it would
# be a path into the crossing.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
    set name [$inst getName]
    if {[regexp {(^|[./])first_stage([^A-Za-z0-9_]|$)} $name]} {
        lappend kept $name
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
if {!$swapped} { error "no flop was swapped for a scan flop" }

global_connect

write_stage scan
