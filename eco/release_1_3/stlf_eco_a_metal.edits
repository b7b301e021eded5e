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
#   f3_status[0], f3_status[1] and f3_narrow are scan flops with QN only,
#   so their outputs carry ~s0, ~s1 and ~n. One inverter each gives s0 and
#   s1, which feed the F4 status register's input gate (ld_rsp_status[k]
#   takes sk when f3_valid) and one OR2 that forms ~fwd = s0 | s1.
#   ~fwd gates all 64 bits of ld_rsp_data, and the NARROW_FORWARDS event
#   gate in u_apb (OR3 of ~fwd, ~n and ~f3_valid).
#
# ECO (a) wants, with replay = fwd & n:
#   status bit 0:  s0' = s0 | replay = s0 | (~s1 & n)
#   status bit 1:  s1' = s1 | replay = s1 | (~s0 & n)
#   data:          zero unless fwd & ~n; and s0' | s1' = s0 | s1 | n
#   NARROW_FORWARDS: unchanged, on ~fwd = s0 | s1.
# So the edit forms s0' and s1' once, after the F3 status registers, on the
# two nets that carried s0 and s1: the F4 status inputs and the data gate's
# OR2 then see the replay condition with no pin of theirs moved. The event
# gate in u_apb keeps the old condition from a copy of ~fwd.
#
# Spares used in each of groups fwd0 and fwd1 (flow/place.tcl):
#   spare_fwdP_10 OAI21x1:  s0' = ~((s1 | ~n) & ~s0)
#   spare_fwdP_07 OAI22x1:  s1' = ~((s0 | ~n) & (~s1 | 0)), B2 stays tied low
#   spare_fwdP_00 NAND2x1:  ~fwd = ~(~s0 & ~s1)
# ============================================================================

# ---------------------------------------------------------------------------
# Load pipe 0, spare group fwd0: ~s0 _1385_, ~s1 _1386_, ~n _1777_,
# s0 _2810_ (INV _3849_), s1 _2811_ (INV _3850_), ~fwd _2822_ (OR2 _3861_)
# ---------------------------------------------------------------------------

# s0 and s1 leave the nets that the status gate and the OR2 read
_3849_          Y   _2810_           eco_fwd0_status0  s0 now feeds only the OAI22 that forms s1'
_3850_          Y   _2811_           eco_fwd0_status1  s1 now feeds only the OAI21 that forms s0'

# s0' = s0 | (~s1 & n) drives the old s0 net
spare_fwd0_10   A1  spare_fwd0_low   eco_fwd0_status1  OAI21 input A1: s1
spare_fwd0_10   A2  spare_fwd0_low   _1777_            OAI21 input A2: ~n from f3_narrow's QN
spare_fwd0_10   B   spare_fwd0_low   _1385_            OAI21 input B: ~s0 from f3_status[0]'s QN
spare_fwd0_10   Y   -                _2810_            s0' to the status bit 0 gate (AO32 B1) and the OR2

# s1' = s1 | (~s0 & n) drives the old s1 net
spare_fwd0_07   A1  spare_fwd0_low   eco_fwd0_status0  OAI22 input A1: s0
spare_fwd0_07   A2  spare_fwd0_low   _1777_            OAI22 input A2: ~n from f3_narrow's QN
spare_fwd0_07   B1  spare_fwd0_low   _1386_            OAI22 input B1: ~s1 from f3_status[1]'s QN
spare_fwd0_07   Y   -                _2811_            s1' to the status bit 1 gate (AO32 B1) and the OR2

# NARROW_FORWARDS keeps ~fwd = s0 | s1, which the OR2 no longer gives
spare_fwd0_00   A   spare_fwd0_low   _1385_            NAND2 input A: ~s0
spare_fwd0_00   B   spare_fwd0_low   _1386_            NAND2 input B: ~s1
spare_fwd0_00   Y   -                eco_fwd0_not_forwarded  ~fwd of the old condition
u_apb._3136_    A   _2822_           eco_fwd0_not_forwarded  event gate of pipe 0 back on ~fwd

# ---------------------------------------------------------------------------
# Load pipe 1, spare group fwd1: ~s0 _1389_, ~s1 _1390_, ~n _1776_,
# s0 _2812_ (INV _3851_), s1 _2813_ (INV _3852_), ~fwd _2823_ (OR2 _3862_)
# ---------------------------------------------------------------------------

_3851_          Y   _2812_           eco_fwd1_status0  s0 now feeds only the OAI22 that forms s1'
_3852_          Y   _2813_           eco_fwd1_status1  s1 now feeds only the OAI21 that forms s0'

spare_fwd1_10   A1  spare_fwd1_low   eco_fwd1_status1  OAI21 input A1: s1
spare_fwd1_10   A2  spare_fwd1_low   _1776_            OAI21 input A2: ~n from f3_narrow's QN
spare_fwd1_10   B   spare_fwd1_low   _1389_            OAI21 input B: ~s0 from f3_status[0]'s QN
spare_fwd1_10   Y   -                _2812_            s0' to the status bit 0 gate (AO32 A3) and the OR2

spare_fwd1_07   A1  spare_fwd1_low   eco_fwd1_status0  OAI22 input A1: s0
spare_fwd1_07   A2  spare_fwd1_low   _1776_            OAI22 input A2: ~n from f3_narrow's QN
spare_fwd1_07   B1  spare_fwd1_low   _1390_            OAI22 input B1: ~s1 from f3_status[1]'s QN
spare_fwd1_07   Y   -                _2813_            s1' to the status bit 1 gate (AO32 A3) and the OR2

spare_fwd1_00   A   spare_fwd1_low   _1389_            NAND2 input A: ~s0
spare_fwd1_00   B   spare_fwd1_low   _1390_            NAND2 input B: ~s1
spare_fwd1_00   Y   -                eco_fwd1_not_forwarded  ~fwd of the old condition
u_apb._3138_    A   _2823_           eco_fwd1_not_forwarded  event gate of pipe 1 back on ~fwd
