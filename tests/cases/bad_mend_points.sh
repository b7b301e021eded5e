#!/usr/bin/env bash
# ============================================================================
# bad_mend_points.sh : final layout check on a patch pair, a clean net and
#                      a DEF it cannot read
# ============================================================================
# The net with the pair is the tie net of the predictor's spare gates as the
# released base of release 1.2 routed it: two one-sided M1 patches west of
# one point, over the V0 of spare_predict_10, where the kit's deck found its
# V0.M1.AUX.3 marker. The clean net keeps one of the two patches. The check
# must fail the pair, pass the clean net, and fail a DEF without routed
# nets and a missing DEF.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/mend_point_cases}
mkdir -p "$work"

write_def() {
    cat > "$1" <<DEF
VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - spare_predict_low ( spare_predict_tie L ) ( spare_predict_10 A1 ) + USE SIGNAL
      + ROUTED M1 ( 89505 91382 ) RECT ( -16 23 -9 49 )$2
      NEW M1 ( 89505 91396 ) ( * 91458 )
      NEW M1 ( 89505 91341 ) ( * 91396 )
      NEW M1 ( 89505 91341 ) VIA12
      NEW M2 ( 89505 91341 ) ( 89721 * ) ;
END NETS
END DESIGN
DEF
}

write_def "$work/pair.def" "
      NEW M1 ( 89505 91382 ) RECT ( -16 -23 -9 5 )"
write_def "$work/clean.def" ""
sed '/ROUTED\|NEW/d; s/^    - spare_predict_low .*/    - spare_predict_low ( spare_predict_tie L ) ;/' \
    "$work/clean.def" > "$work/unrouted.def"

expect() {
    local want=$1 def=$2 status=0
    tclsh scripts/check_mend_points.tcl "$def" > "$work/$(basename "$def" .def).log" 2>&1 || status=$?
    if [[ $want == pass && $status -ne 0 ]] || [[ $want == fail && $status -ne 1 ]]; then
        echo "bad_mend_points: $def should $want, the check exited $status:"
        cat "$work/$(basename "$def" .def).log"
        exit 1
    fi
}

expect fail "$work/pair.def"
expect pass "$work/clean.def"
expect fail "$work/unrouted.def"
expect fail "$work/missing.def"
grep -q "spare_predict_low  *(89.505, 91.382) um" "$work/pair.log" || {
    echo "bad_mend_points: the pair at (89.505, 91.382) is not named"; cat "$work/pair.log"; exit 1; }
echo "bad_mend_points: the check failed the pair, the unrouted and the missing DEF and passed the clean net, as it must"
