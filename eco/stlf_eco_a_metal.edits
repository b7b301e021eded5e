# ============================================================================
# stlf_eco_a_metal.edits : ECO (a) as a metal-only change on the spare gates
# ============================================================================
# Written by hand from the base layout's netlist (build/place/final.v) and
# the change of eco/stlf_eco_a.patch. flow/eco_metal.tcl applies it to the
# routed base database; no cell is added, removed, moved or resized.
#
# Each line moves one pin:  INSTANCE PIN NET_BEFORE NET_AFTER REASON
#   NET_BEFORE is the pin's net in the base ("-" for an open output); the
#   stage stops if the base differs. NET_AFTER is created if it is new.
#
# The base, in each load pipe P (pipe 0 and pipe 1), from the F3 registers:
#   f3_status[0], f3_status[1], f3_narrow and f3_valid are scan flops with
#   QN only, so their outputs carry ~s0, ~s1, ~n and ~valid. One inverter
#   each gives s0 and s1 to the F4 status register's input gates (AO32 B1:
#   ld_rsp_status[k] takes sk when f3_valid). ~fwd = s0 | s1 gates all 64
#   bits of ld_rsp_data and is input A of the NARROW_FORWARDS event gate in
#   u_apb, OR3(~fwd, ~n, ~valid). Pipe 0 forms ~fwd with an OR2 of s0 and
#   s1. Pipe 1 forms it with a NAND2 of ~s0 and ~s1 and a buffer, whose
#   output net1310 reaches the data gates and the event gate.
#
# ECO (a) wants, with replay = fwd & n:
#   status bit 0:  s0' = s0 | replay = s0 | (~s1 & n)
#   status bit 1:  s1' = s1 | replay = s1 | (~s0 & n)
#   data:          zero unless fwd & ~n, so ~fwd' = s0 | s1 | n = s0' | s1
#   NARROW_FORWARDS: unchanged, ~narrow = ~valid | ~n | s0 | s1
# with
#   ~s0'      = ~s0 & (s1 | ~n), so s0 | ~s0' = s0 | s1 | ~n
#   ~s1 & s1' = ~s0 & ~s1 & n
#
# In both pipes a spare AO22 forms ~s0' in front of the s0 inverter, which
# then gives s0' to the status bit 0 gate and to the ~fwd gate; with s1 on
# its other input that gate gives ~fwd'. A spare inverter and OAI21 form s1'
# for the status bit 1 gate alone.
# Pipe 0: the event gate reads s0 and ~s0' in place of ~fwd and ~n.
# Pipe 1: net1310 keeps its pins, so the event gate on it would see ~fwd'.
# The gate's output goes to a spare's input, and a spare NAND3 of valid,
# ~s1 and s1' drives the event net in its place.
#
# Spares used:
#   spare_fwdP_08 AO22x1:   ~s0' = (~s0 & s1) | (~s0 & ~n)
#   spare_fwdP_04 INVx1:    s0 from ~s0
#   spare_fwdP_10 OAI21x1:  s1' = ~((s0 | ~n) & ~s1)
#   spare_fwd1_12 NAND3x1:  ~narrow = ~(valid & ~s1 & s1')
#   spare_fwd1_05 INVx1:    load of the pipe 1 event gate's output
# ============================================================================

# ---------------------------------------------------------------------------
# Load pipe 0, spare group fwd0: ~s0 _1385_, ~s1 _1386_, ~n _1777_,
# s0 _2800_ (INV _3825_), s1 _2801_ (INV _3826_), ~fwd _2808_ (OR2 _3833_),
# event gate u_apb._2969_
# ---------------------------------------------------------------------------

# ~s0' into the s0 inverter
spare_fwd0_08   A1  spare_fwd0_low   _1385_                      AO22 input A1: ~s0
spare_fwd0_08   A2  spare_fwd0_low   _2801_                      AO22 input A2: s1
spare_fwd0_08   B1  spare_fwd0_low   _1385_                      AO22 input B1: ~s0
spare_fwd0_08   B2  spare_fwd0_low   _1777_                      AO22 input B2: ~n from f3_narrow's QN
spare_fwd0_08   Y   -                eco_fwd0_status0_inverted   ~s0'
_3825_          A   _1385_           eco_fwd0_status0_inverted   _2800_ carries s0' to the status bit 0 gate and the OR2, which gives ~fwd'

# s1' for the status bit 1 gate
spare_fwd0_04   A   spare_fwd0_low   _1385_                      INV input: ~s0
spare_fwd0_04   Y   -                eco_fwd0_f3_status0         s0
spare_fwd0_10   A1  spare_fwd0_low   eco_fwd0_f3_status0         OAI21 input A1: s0
spare_fwd0_10   A2  spare_fwd0_low   _1777_                      OAI21 input A2: ~n
spare_fwd0_10   B   spare_fwd0_low   _1386_                      OAI21 input B: ~s1 from f3_status[1]'s QN
spare_fwd0_10   Y   -                eco_fwd0_status1            s1'
u_store_queue.u_load_pipe0._0578_  B1  _2801_  eco_fwd0_status1  status bit 1 gate (AO32 B1) takes s1'

# NARROW_FORWARDS on s0 | ~s0' = s0 | s1 | ~n
u_apb._2969_    A   _2808_           eco_fwd0_f3_status0         event gate of pipe 0 input A: s0
u_apb._2969_    B   _1777_           eco_fwd0_status0_inverted   event gate of pipe 0 input B: ~s0'

# ---------------------------------------------------------------------------
# Load pipe 1, spare group fwd1: ~s0 _1389_, ~s1 _1390_, ~n _1776_,
# valid u_store_queue.u_load_pipe1._0164_,
# s0 u_store_queue.u_load_pipe1._0169_ (INV u_store_queue.u_load_pipe1._0583_),
# s1 u_store_queue.u_load_pipe1._0172_ (INV u_store_queue.u_load_pipe1._0586_),
# ~fwd _2807_ (NAND2 _3832_) and net1310 (BUF rebuffer1310),
# event gate u_apb._2967_ driving u_apb._1711_
# ---------------------------------------------------------------------------

# ~s0' into the s0 inverter and the NAND2
spare_fwd1_08   A1  spare_fwd1_low   _1389_                      AO22 input A1: ~s0
spare_fwd1_08   A2  spare_fwd1_low   u_store_queue.u_load_pipe1._0172_  AO22 input A2: s1
spare_fwd1_08   B1  spare_fwd1_low   _1389_                      AO22 input B1: ~s0
spare_fwd1_08   B2  spare_fwd1_low   _1776_                      AO22 input B2: ~n from f3_narrow's QN
spare_fwd1_08   Y   -                eco_fwd1_status0_inverted   ~s0'
u_store_queue.u_load_pipe1._0583_  A  _1389_  eco_fwd1_status0_inverted  u_store_queue.u_load_pipe1._0169_ carries s0' to the status bit 0 gate
_3832_          A   _1389_           eco_fwd1_status0_inverted   NAND2 of ~s0' and ~s1 gives ~fwd' on _2807_ and net1310

# s1' for the status bit 1 gate
spare_fwd1_04   A   spare_fwd1_low   _1389_                      INV input: ~s0
spare_fwd1_04   Y   -                eco_fwd1_f3_status0         s0
spare_fwd1_10   A1  spare_fwd1_low   eco_fwd1_f3_status0         OAI21 input A1: s0
spare_fwd1_10   A2  spare_fwd1_low   _1776_                      OAI21 input A2: ~n
spare_fwd1_10   B   spare_fwd1_low   _1390_                      OAI21 input B: ~s1 from f3_status[1]'s QN
spare_fwd1_10   Y   -                eco_fwd1_status1            s1'
u_store_queue.u_load_pipe1._0587_  B1  u_store_queue.u_load_pipe1._0172_  eco_fwd1_status1  status bit 1 gate (AO32 B1) takes s1'

# NARROW_FORWARDS from valid & ~s1 & s1'
u_apb._2967_    Y   u_apb._1711_     eco_fwd1_unused             OR3 on ~fwd' is 1 for a narrow load, so its output goes unread
spare_fwd1_05   A   spare_fwd1_low   eco_fwd1_unused             INV input: load of the OR3's output
spare_fwd1_12   A   spare_fwd1_low   u_store_queue.u_load_pipe1._0164_  NAND3 input A: valid
spare_fwd1_12   B   spare_fwd1_low   _1390_                      NAND3 input B: ~s1
spare_fwd1_12   C   spare_fwd1_low   eco_fwd1_status1            NAND3 input C: s1'
spare_fwd1_12   Y   -                u_apb._1711_                ~narrow of pipe 1 to the event counter
