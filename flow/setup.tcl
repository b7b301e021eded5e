# ============================================================================
# setup.tcl : libraries and stage databases shared by the stages
# ============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set; run the stages through make"
    }
    return $::env($name)
}

proc stage_file {stage extension} {
    return [file join [setting BUILD_DIR] $stage.$extension]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc read_platform {} {
    read_lef -tech [setting TECH_LEF]
    foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
        read_lef -library $lef
    }
    foreach lib [concat [setting SLOW_LIBS] [setting MACRO_LIBS]] {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc read_stage {stage} {
    set database [stage_file $stage odb]
    if {![file exists $database]} {
        error "[file tail $database] is missing; run the $stage stage first"
    }
    read_platform
    read_db $database
}

proc write_stage {stage} {
    write_db  [stage_file $stage odb]
    write_def [stage_file $stage def]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# While the constraints are read, a query that finds nothing stops the stage,
# where the timer would only warn and drop the constraint.
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint query QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc [setting SDC_FUNC]} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} { error $message }

    source [setting RC_TCL]
    set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]
    set_dont_use [setting DONT_USE_CELLS]
}

# check_setup prints nothing on constraints without gaps: unconstrained
# endpoints, unclocked registers, inputs and outputs without a delay, loops.
proc check_constraints {} {
    with_output_to_variable findings { check_setup -verbose }
    if {[string trim $findings] ne ""} {
        puts $findings
        error "the constraints leave gaps"
    }
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

proc check_supply_pins {} {
    set open_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open_pins]} {
        error "[llength $open_pins] supply pins are not connected, such as [lrange $open_pins 0 4]"
    }
}
