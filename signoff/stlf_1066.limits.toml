# ==============================================================================
# stlf_1066.limits.toml : Aarau-STLF 1066.67 MHz speed grade targets
# ==============================================================================

# The speed grade for the LPDDR5X-8533 command clock, to which the cluster is
# then synchronous. It has the function, macros, outline and pins of the
# 937.5 MHz design (stlf.limits.toml), and every target of that design except
# the core clock and the macro power, which follows the clock.

kind  = "block"
kit   = "asap7"

# Planned size for the cell check, twice the 31,000 cells of the frozen
# netlist, since synthesis settings alone move the count by half. Sign-off
# allows 1.5 times this.
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Macro power for static IR drop: the specification's 4 mW estimate at
# 937.5 MHz, scaled to 1066.67 MHz (4.55 mW) and rounded up
[power]
macro_mw = { fakeregfile_128x64 = 4.56, fakeregfile_64x64 = 4.56 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Core clock, 1066.67 MHz in functional mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.032]

# Core clock during scan shift, 100 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.032]

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name           = ["apb_pclk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.032]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------

# The specification's delays outside the block stand as they are, since
# the wires and logic beyond each port are not known to shorten with the
# clock. The block's part of each port path is 129.2 ps shorter.

# Rename, north edge
[[timing.port]]
name      = ["rn_*"]
modes     = ["func"]
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.540]

# Load pipes and store execute, east edge
[[timing.port]]
name      = ["ld0_*", "ld1_*", "st_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# L1 re-execution and drain, south edge
[[timing.port]]
name      = ["l1_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Commit, west edge
[[timing.port]]
name      = ["cm_*"]
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

# APB, west edge, on its own 100 MHz clock
[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan data ports, 40% of the clock in any mode
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ------------------------------------------------------------------------------
# Port budgets, scan shift
# ------------------------------------------------------------------------------

# Every other port during shift, 40% of the 100 MHz shift clock
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ------------------------------------------------------------------------------
# Throughput, from the sustained workload of the testbench
# ------------------------------------------------------------------------------

# Loads given a prediction at rename, per cycle
[[goal]]
figure = "bench_predict_rate"
min    = 1.98

# Loads verified at commit, per cycle
[[goal]]
figure = "bench_verify_rate"
min    = 1.98

# Stores committed and drained, per cycle
[[goal]]
figure = "bench_store_rate"
min    = 0.99

# ------------------------------------------------------------------------------
# Outline, that of the 937.5 MHz design
# ------------------------------------------------------------------------------

# Die of 191.16 x 127.44 um, so that the grade drops into the same place in
# the core's floorplan
[[goal]]
figure = "die_area_um2"
min    = 24360.0
max    = 24362.0

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.499
max    = 1.501
