# ============================================================================
# route.tcl : detailed routing, antenna check and filler cells
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_corner_stage grt
read_tree_constraints

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc [stage_file route drc] -verbose 1

# The kit's LEF has no antenna rules, so this finds nothing, and it still
# runs so that a kit with rules would be checked.
set antenna_nets [check_antennas -report_file [stage_file route antenna]]
if {$antenna_nets} { error "$antenna_nets nets break the antenna rules" }

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells carry M1 shapes that the wires would have
# had to avoid.
filler_placement [setting FILL_CELLS]
check_placement -verbose

global_connect
check_supply_pins

write_stage route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it comes after the database and
# the DEF are written.
extract_parasitics -ext_model_file [setting RC_RULES] -allow_connection_faults
write_spef [stage_file route spef]
read_spef  [stage_file route spef]
report_stage route
