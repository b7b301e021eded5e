# ==============================================================================
# stlf_eco_b.toml : sign-off configuration of ECO (b), programmable threshold
# ==============================================================================

include = "signoff/stlf.limits.toml"
design  = "designs/stlf_eco_b.json"

[files]
synth = "build/stlf_eco_b/synth/stlf_synth.v"
def   = "build/stlf_eco_b/place/final.def"
gds   = "build/stlf_eco_b/gds/stlf.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stlf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stlf_shift.sdc"]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, two-flop synchronizer in the clk domain"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
modes  = ["func"]
reason = "asynchronous APB reset, two-flop synchronizer in the apb_pclk domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "in scan shift the second synchronizer stages take their chain input, and both resets are held inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_toggle", "u_apb.apb_in_reset", "u_apb.apb_reset_request", "u_apb.apb_reset_ack",
          "u_apb.ack_toggle", "u_apb.core_reset_active", "u_apb.core_in_reset", "u_apb.core_reset_request",
          "u_apb.core_reset_ack"]
reason = "request and acknowledge toggles and reset handshake of the APB crossing, each one register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_index", "u_apb.request_write", "u_apb.request_data", "u_apb.response_data"]
reason = "request and response words, held stable from their toggle until the far end has taken them"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata"]
reason = "a write keeps only CONTROL bits 4 to 0, and the other write data bits are reserved"

[[allow]]
what   = "constant_output"
names  = ["l1_drain_addr[0]", "l1_drain_addr[1]", "l1_drain_addr[2]",
          "l1_reexec_addr[0]", "l1_reexec_addr[1]", "l1_reexec_addr[2]"]
reason = "drain and re-execution addresses are doubleword addresses, whose bits 2 to 0 are zero by the interface specification"

# ------------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched by placement, and functional mode holds scan_en low"

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "stlf_seq_alloc"
text   = ["end else if (difference[7]) begin"]
reason = "the occupancy count is the distance from the drain pointer to the queue tail, and with equal colors the tail index is never below the pointer index, because the queue never holds more than SQ_ENTRIES stores, a flush tail is never older than the drain pointer, and a recovery discards only stores that have not committed, which have not drained"

# ------------------------------------------------------------------------------
# ECO on the frozen base
# ------------------------------------------------------------------------------

# The revision starts from the routed base database that make builds in the
# same checkout. Added and removed logic cells and the new scan flops are
# the change itself, so only the ports, pins, outline and clock tree are
# held.
[frozen]
start  = "build/place/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# The four new flops are the only new clock sinks. CONTROL bits 3 and 2 hold
# the threshold select in the core domain, and request word bits 3 and 2
# carry it across from the APB domain. Each joins an existing clock leaf
# net, and no clock tree cell is added, moved or resized.
except = ["u_apb.control[2]$_DFFE_PP_", "u_apb.control[3]$_DFFE_PP_",
          "u_apb.request_data[2]$_DFF_P_", "u_apb.request_data[3]$_DFF_P_"]
reason = "ECO (b) is patched into the routed base layout, whose ports, pins, outline and clock tree must stay as the chip integrated them. The excepted flops are the new CONTROL bits 3 and 2 and the request word bits that carry them across the APB crossing, added as sinks on existing clock leaf nets"

# Change size: cells added plus cells resized
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_resized"
max    = 300

# Cells moved, at most 2% of the base's 40,649 placed cells (run 28)
[[goal]]
figure = "eco_cells_moved"
value  = "cells_moved"
max    = 812
