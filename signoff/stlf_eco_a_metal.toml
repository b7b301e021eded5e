# ==============================================================================
# stlf_eco_a_metal.toml : sign-off configuration of ECO (a), replay code,
# made again as a metal-only change on the base's spare gates
# ==============================================================================

include = "signoff/stlf.limits.toml"
design  = "designs/stlf_eco_a.json"

# The same RTL, testbench and documents as ECO (a): the design file and the
# synthesis of the patched source are that revision's.
[files]
synth = "build/stlf_eco_a/synth/stlf_synth.v"
def   = "build/stlf_eco_a_metal/place/final.def"
gds   = "build/stlf_eco_a_metal/gds/stlf.gds"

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
reason = "a write keeps only CONTROL bits 4, 1 and 0, and the other write data bits are reserved"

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
# Metal-only ECO on the frozen base
# ------------------------------------------------------------------------------

# The revision starts from the routed base database that make builds in the
# same checkout. It only moves pins of cells that the base already holds:
# three spare gates in each of the spare groups fwd0 and fwd1, two inverters
# of each load pipe and the two NARROW_FORWARDS event gates. Every cell,
# filler and base layer stays, and so do the wires and vias from V4 up: the
# changed nets are routed on M1 to M4 alone.
[frozen]
start  = "build/place/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a chip whose base layers are made takes ECO (a) in metal alone, and only on M1 to M4 and the vias between them, with the ports, pins, outline, clock tree and placement as the chip integrated them"

[[goal]]
figure = "eco_cells_added"
value  = "cells_added"
max    = 0

[[goal]]
figure = "eco_cells_removed"
value  = "cells_removed"
max    = 0

[[goal]]
figure = "eco_cells_resized"
value  = "cells_resized"
max    = 0

[[goal]]
figure = "eco_cells_moved"
value  = "cells_moved"
max    = 0

# Nets rerouted: at most the 20 nets whose connections the edit changes, as
# the ECO stage printed them in run 27 (eco/stlf_eco_a_metal.edits)
[[goal]]
figure = "eco_nets_rerouted"
value  = "nets_rerouted"
max    = 20
