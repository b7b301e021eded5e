# ============================================================================
# final.tcl : hand-off layout, netlist and parasitics of stlf
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_corner_stage eco
read_tree_constraints

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_supply_pins

detailed_route -check_only -output_drc [stage_file final drc]
set antenna_nets [check_antennas -report_file [stage_file final antenna]]
if {$antenna_nets} { error "$antenna_nets nets break the antenna rules" }

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_stage final
write_verilog [stage_file final v]

extract_parasitics -ext_model_file [setting RC_RULES]
write_spef [stage_file final spef]
read_spef  [stage_file final spef]
report_stage final
