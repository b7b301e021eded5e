# ============================================================================
# stlf_1066_func.sdc : functional mode constraints of the stlf_1066 grade
# ============================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.
#
# The grade's constraints are the base's (stlf_func.sdc) with the core clock
# period of 0.9375 ns in place of 1.066667 ns. The reset wire bound is half
# the period, as in the base, and every port budget outside the block stays.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period     937.5
set apb_period      10000.0
set setup_margin    32.0
set hold_margin     8.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is off in functional mode, which holds every scan flop and
# clock gate in its functional path.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# rename, north edge
set rename_budget 540.0
set_input_delay  {*}$core_outside -max $rename_budget [get_ports rn_* -filter "direction == input"]
set_input_delay  {*}$core_outside -min 0.0            [get_ports rn_* -filter "direction == input"]
set_output_delay {*}$core_outside -max $rename_budget [get_ports rn_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0.0            [get_ports rn_* -filter "direction == output"]

# load pipes and store execute, east edge
set pipe_budget 380.0
set_input_delay  {*}$core_outside -max $pipe_budget [get_ports {ld0_* ld1_* st_*} -filter "direction == input"]
set_input_delay  {*}$core_outside -min 0.0          [get_ports {ld0_* ld1_* st_*} -filter "direction == input"]
set_output_delay {*}$core_outside -max $pipe_budget [get_ports {ld0_* ld1_* st_*} -filter "direction == output"]
set_output_delay {*}$core_outside -min 0.0          [get_ports {ld0_* ld1_* st_*} -filter "direction == output"]

# L1 drain and re-execution, south edge
set l1_budget 420.0
set_input_delay  {*}$core_outside -max $l1_budget [get_ports l1_* -filter "direction == input"]
set_input_delay  {*}$core_outside -min 0.0        [get_ports l1_* -filter "direction == input"]
set_output_delay {*}$core_outside -max $l1_budget [get_ports l1_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0.0        [get_ports l1_* -filter "direction == output"]

# commit, west edge
set commit_budget 560.0
set_input_delay  {*}$core_outside -max $commit_budget [get_ports cm_* -filter "direction == input"]
set_input_delay  {*}$core_outside -min 0.0            [get_ports cm_* -filter "direction == input"]
set_output_delay {*}$core_outside -max $commit_budget [get_ports cm_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0.0            [get_ports cm_* -filter "direction == output"]

# core reset, which no interface budget covers
set reset_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0           [get_ports rst_n]

# scan chains 0 to 6 and the scan enable
set core_scan_budget [expr {0.4 * $core_period}]
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0               $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0               $core_scan_outputs

# ----------------------------------------------------------------------------
# APB clock interfaces
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival apb_pclk]

# APB, west edge
set apb_budget 4000.0
set apb_inputs  [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0         $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0.0         $apb_outputs

# scan chain 7
set apb_scan_budget [expr {0.4 * $apb_period}]
set_input_delay  {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_outside -min 0.0              [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0              [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Crossing and resets
# ----------------------------------------------------------------------------

set crossing_bound $core_period
set reset_wire     468.75

# The APB crossing moves a request and an acknowledge through two-flop
# synchronizers and holds its 32-bit word stable until the far end has taken
# it. The word only has to settle within one core period, so the paths get
# that bound without clock latency, and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Both resets are asynchronous inputs that enter a two-flop synchronizer in
# their own domain. The path to the first stage gets its budget outside and
# half a core period inside as its bound, and no hold check.
set_max_delay [expr {$reset_budget + $reset_wire}] -ignore_clock_latency -from [get_ports rst_n]
set_max_delay [expr {$apb_budget + $reset_wire}]   -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
