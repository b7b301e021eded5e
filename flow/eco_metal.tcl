# ============================================================================
# eco_metal.tcl : metal-only ECO on the routed base database
# ============================================================================
# Three steps, each a session of its own, chosen by ECO_METAL_STEP:
#
#   edit   Reads the base's final database, moves the pins that the edit
#          file lists (no cell is added, removed, moved or resized), clears
#          the wiring of every net whose connections changed, prints those
#          nets and writes edited.def and changed.nets.
#   route  A scratch session from edited.def. Every other net becomes a
#          special net, its wires and vias copied shape by shape as special
#          wiring, so that the router keeps them as they are and routes only
#          the changed nets, on the layers of ECO_METAL_LAYERS. Writes
#          routed.def, whose regular nets are the changed nets alone.
#   load   Reads eco.def, which flow/def_splice.py made from edited.def with
#          the changed nets' wiring of routed.def, and writes eco.odb for
#          the final stage.
#
# Needs BUILD_DIR, ECO_BASE (the base's final.odb) and ECO_METAL_EDITS.
source [file join [file dirname [info script]] setup.tcl]

set step [setting ECO_METAL_STEP]

proc read_changed_nets {} {
    set channel [open [stage_file changed nets]]
    set names {}
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} { lappend names [string trim $line] }
    }
    close $channel
    if {![llength $names]} { error "eco_metal: changed.nets is empty" }
    return $names
}

# Routing layers of the change, low to high, from a range such as M1-M4
proc change_layers {} {
    set tech [[ord::get_db] getTech]
    if {![regexp {^(\S+)-(\S+)$} [setting ECO_METAL_LAYERS] -> low high]} {
        error "eco_metal: ECO_METAL_LAYERS must be a range such as M1-M4"
    }
    set low_level  [[$tech findLayer $low]  getRoutingLevel]
    set high_level [[$tech findLayer $high] getRoutingLevel]
    set names {}
    foreach layer [$tech getLayers] {
        set type [$layer getType]
        if {$type eq "ROUTING"} {
            set level [$layer getRoutingLevel]
            if {$level >= $low_level && $level <= $high_level} { lappend names [$layer getName] }
        } elseif {$type eq "CUT"} {
            set below [$layer getLowerLayer]
            set above [$layer getUpperLayer]
            if {$below ne "NULL" && $above ne "NULL" &&
                [$below getRoutingLevel] >= $low_level && [$above getRoutingLevel] <= $high_level} {
                lappend names [$layer getName]
            }
        }
    }
    return $names
}

# Layers that a wire touches: its segments' layers and each via's cut and
# metal layers
proc wire_layers {wire} {
    set layers {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            foreach box [$via getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

# ----------------------------------------------------------------------------
# edit
# ----------------------------------------------------------------------------

proc step_edit {} {
    read_platform
    read_db [setting ECO_BASE]
    set block [ord::get_db_block]
    set allowed [change_layers]

    set channel [open [setting ECO_METAL_EDITS]]
    set lines [split [read $channel] \n]
    close $channel

    set changed {}
    set moves 0
    set used {}
    set number 0
    foreach line $lines {
        incr number
        set text [string trim $line]
        if {$text eq "" || [string index $text 0] eq "#"} continue
        if {[llength $text] < 5} { error "eco_metal: edit line $number has no reason: $text" }
        lassign $text name pin before after
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco_metal: edit line $number: no cell $name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco_metal: edit line $number: $name has no pin $pin" }
        set net [$iterm getNet]
        set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
        if {$now ne $before} {
            error "eco_metal: edit line $number: $name/$pin is on $now in the base, not on $before"
        }
        if {$after eq "-" || $after eq $before} { error "eco_metal: edit line $number moves nothing" }
        set target [$block findNet $after]
        if {$target eq "NULL"} {
            set target [odb::dbNet_create $block $after]
            $target setSigType SIGNAL
        }
        # Spares and their tie nets are dont_touch, against repair; the mark
        # is lifted for the move and set again.
        set marked {}
        foreach object [list $inst $target {*}[expr {$net eq "NULL" ? {} : [list $net]}]] {
            if {[$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend marked $object
            }
        }
        $iterm disconnect
        $iterm connect $target
        foreach object $marked { $object setDoNotTouch 1 }
        if {$before ne "-"} { dict set changed $before 1 }
        dict set changed $after 1
        dict set used $name [[$inst getMaster] getName]
        incr moves
    }
    if {!$moves} { error "eco_metal: the edit file moves no pin" }

    # Each changed net loses its wiring, which must lie on the change's
    # layers, since the layers above are held as in the base.
    set names [lsort [dict keys $changed]]
    foreach name $names {
        set net [$block findNet $name]
        set driven 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { incr driven }
        }
        if {$driven != 1} { error "eco_metal: net $name has $driven drivers after the edit" }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            error "eco_metal: net $name has no load after the edit"
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach layer [wire_layers $wire] {
            if {$layer ni $allowed} {
                error "eco_metal: net $name has base wiring on $layer, outside [setting ECO_METAL_LAYERS]"
            }
        }
        odb::dbWire_destroy $wire
    }

    puts "eco_metal: $moves pins moved on [dict size $used] cells:"
    foreach name [lsort [dict keys $used]] { puts [format "  %-20s %s" $name [dict get $used $name]] }
    puts "eco_metal: [llength $names] nets change their connections:"
    set channel [open [stage_file changed nets] w]
    foreach name $names {
        set net [$block findNet $name]
        set pins {}
        foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        puts "  $name: [lsort $pins]"
        puts $channel $name
    }
    close $channel
    puts "eco_metal: changed nets [llength $names]"
    write_def [stage_file edited def]
}

# ----------------------------------------------------------------------------
# route
# ----------------------------------------------------------------------------

# Special wiring copies of the held nets' wires, from ::held_shapes
proc make_copies {block} {
    foreach name [array names ::held_shapes] {
        set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
        foreach item $::held_shapes($name) {
            if {[lindex $item 0] eq "via"} {
                lassign $item -> via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $item -> layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            }
        }
    }
}

# The copies go before a DEF is written, since DEF cannot write every one
# of them; supply nets keep their own special wiring.
proc drop_copies {block} {
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    }
}

proc step_route {} {
    read_lef -tech [setting TECH_LEF]
    foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] { read_lef -library $lef }
    read_def [stage_file edited def]
    set block [ord::get_db_block]
    set changed {}
    foreach name [read_changed_nets] {
        if {[$block findNet $name] eq "NULL"} { error "eco_metal: no net $name in edited.def" }
        dict set changed $name 1
    }

    # Every other net is held: its wire becomes special wiring, shape by
    # shape, and the net is marked special, which the routers leave alone.
    # The shapes are kept, so that the copies can be made again for a
    # second routing round after they were dropped.
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set held 0
    set shapes 0
    array set ::held_shapes {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set kept {}
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    lappend kept [list via [$shape getTechVia] {*}[$shape getViaXY]]
                } else {
                    lappend kept [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                incr shapes
            }
            set ::held_shapes([$net getName]) $kept
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    make_copies $block
    puts "eco_metal: $held nets held as special wiring, $shapes shapes"

    set layers [setting ECO_METAL_LAYERS]
    lassign [split $layers -] low high
    set_routing_layers -signal $layers
    set drc [stage_file routed drc]
    set scratch [stage_file routed scratch.def]
    set v1 [[[ord::get_db] getTech] findLayer V1]

    # Pin jumpers and patch pairs (flow/patch_pairs.tcl) break the kit's
    # rule V0.M1.AUX.3, which the router does not know. No cell may move
    # here, so they are mended by rerouting alone: the changed nets are
    # routed again with a V1 blockage over each point found, up to three
    # times, and the stage stops if one is still left.
    source [file join [file dirname [info script]] patch_pairs.tcl]
    set blocked {}
    set rounds 0
    while {1} {
        global_route -allow_congestion -verbose
        detailed_route -bottom_routing_layer $low -top_routing_layer $high -output_drc $drc -verbose 1

        set markers 0
        set channel [open $drc]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" $line]} { incr markers }
        }
        close $channel
        if {$markers} { error "eco_metal: the router left $markers markers, see [file tail $drc]" }

        drop_copies $block
        write_def $scratch
        set points [mend_points $scratch]
        puts "eco_metal: routing round [expr {$rounds + 1}] leaves [llength $points] pin jumpers or patch pairs $points"
        if {![llength $points]} break
        if {$rounds == 3} {
            error "eco_metal: [llength $points] pin jumpers or patch pairs left after $rounds rounds of rerouting,\
                and a metal-only change may not move a cell to mend them: $points"
        }
        make_copies $block
        foreach point $points {
            lassign $point name x y
            lappend blocked [odb::dbObstruction_create $block $v1 \
                [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]]
        }
        foreach name [dict keys $changed] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        incr rounds
    }
    foreach blockage $blocked { odb::dbObstruction_destroy $blockage }
    file delete $scratch
    puts "eco_metal: [llength $blocked] V1 blockages used in $rounds rerouting rounds"

    set allowed [change_layers]
    foreach name [dict keys $changed] {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} { error "eco_metal: net $name has no wiring after routing" }
        foreach layer [wire_layers $wire] {
            if {$layer ni $allowed} { error "eco_metal: net $name was routed on $layer" }
        }
    }
    puts "eco_metal: [dict size $changed] nets routed on $layers, no marker, no pin jumper or patch pair"

    # Only the changed nets' wiring is taken from here; the copies of the
    # held wiring were dropped before the last search.
    write_def [stage_file routed def]
}

# ----------------------------------------------------------------------------
# load
# ----------------------------------------------------------------------------

proc step_load {} {
    read_platform
    read_def [stage_file eco def]
    write_db [stage_file eco odb]
}

if {$step ni {edit route load}} { error "eco_metal: unknown step $step" }
step_$step
