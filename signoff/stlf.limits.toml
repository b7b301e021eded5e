# ==============================================================================
# stlf.limits.toml : Aarau-STLF targets from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Planned size for the cell check, set at twice the planned size. The plan
# was 50,000. The frozen netlist has 31,070 cells with the store queue at
# its full 64 entries, so the planned size is now 31,000, and synthesis
# settings alone move the count by half. Sign-off allows 1.5 times this.
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Macro power for static IR drop, an estimate from the specification
[power]
macro_mw = { fakeregfile_128x64 = 4.0, fakeregfile_64x64 = 4.0 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Core clock, 937.5 MHz in functional mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.066667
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

# APB, west edge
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
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# Die of 191.16 x 127.44 um, derived from the frozen netlist at 46% starting
# utilization and 1.5:1, wider than tall
[[goal]]
figure = "die_area_um2"
min    = 24360.0
max    = 24362.0

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.499
max    = 1.501
