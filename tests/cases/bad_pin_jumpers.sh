#!/usr/bin/env bash
# ============================================================================
# bad_pin_jumpers.sh : jumper search on routed nets with and without one
# ============================================================================
# The net with the jumper is the one that the ECO (a) layout first left in
# place: its two M1 pieces meet at the pin's access point between two V1
# vias, and a piece of another x lies between them in the order of their
# low ends. The clean net has the same pieces with a via at the joint.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/pin_jumper_cases}
mkdir -p "$work"

write_def() {
    cat > "$1" <<DEF
NETS 1 ;
    - net_with_pieces ( cell_a Y ) ( cell_b A ) + USE SIGNAL
      + ROUTED M1 ( 174501 84357 ) ( * 84376 )
      NEW M1 ( 174393 83564 ) ( * 83583 )
      NEW M1 ( 174393 83547 ) ( * 83564 )
      NEW M1 ( 173853 83564 ) ( * 83583 )
      NEW M1 ( 174393 83583 ) VIA12
      NEW M1 ( 174393 83547 ) VIA12
      NEW M1 ( 173853 83583 ) VIA12$2 ;
END NETS
DEF
}

write_def "$work/jumper.def" ""
write_def "$work/clean.def" "
      NEW M1 ( 174393 83564 ) VIA12"

found=$(tclsh <<TCL
source flow/pin_jumpers.tcl
puts "[llength [pin_jumpers $work/jumper.def]] [llength [pin_jumpers $work/clean.def]]"
TCL
)
if [[ $found != "1 0" ]]; then
    echo "bad_pin_jumpers: found $found jumpers (with, without), expected 1 0"
    exit 1
fi
echo "bad_pin_jumpers: the search found the jumper and passed the clean net, as it must"
