# ============================================================================
# write_netlist.tcl : Verilog netlist of a layout DEF or database
# ============================================================================

set layout  $::env(NETLIST_LAYOUT)
set verilog $::env(NETLIST_VERILOG)
if {![file readable $layout]} { error "$layout is missing" }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A database carries its own technology and cells, and a DEF needs the LEFs.
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef -tech $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef -library $lef
    }
    read_def $layout
}

set block [ord::get_db_block]
if {$block eq "NULL"} { error "$layout holds no block" }
puts "netlist: [llength [$block getInsts]] instances from [file tail $layout]"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog $verilog
