#!/usr/bin/env bash
# ============================================================================
# bad_crossing.sh : crossing bench against the old toggle clearing
# ============================================================================
# Applies bad_crossing.patch to a copy of the RTL. The patched crossing
# clears each toggle at the edge at which its end's in-reset level rises,
# and starts a request in the first cycle of an APB reset. Passes only if
# tools/run_crossing.sh then fails on a rule of the crossing: a CONTROL
# write that lands with none in flight, or a read that ends without an
# error on a value that its register did not hold.
set -euo pipefail
cd "$(dirname "$0")/../.."

bad_build=${1:-build/crossing/bad}
patch_file=tests/cases/bad_crossing.patch
[[ -x tools/run_crossing.sh ]] || { echo "bad_crossing: tools/run_crossing.sh is missing"; exit 1; }
[[ -r $patch_file ]] || { echo "bad_crossing: $patch_file is missing"; exit 1; }

rm -rf "$bad_build"
mkdir -p "$bad_build"
cp -r rtl "$bad_build/rtl"
if ! patch -s -p1 -d "$bad_build" < "$patch_file"; then
    echo "bad_crossing: $patch_file no longer applies to rtl/stlf_apb.sv"
    exit 1
fi
if cmp -s rtl/stlf_apb.sv "$bad_build/rtl/stlf_apb.sv"; then
    echo "bad_crossing: the patch changed nothing"
    exit 1
fi

log=$bad_build/run_crossing.log
if CROSSING_BUILD=$bad_build/runs CROSSING_SEEDS=${CROSSING_BAD_SEEDS:-32} CROSSING_NOMINAL_SEEDS=0 \
        tools/run_crossing.sh "$bad_build/rtl" > "$log" 2>&1; then
    cat "$log"
    echo "bad_crossing: the bench passed the old toggle clearing"
    exit 1
fi

# every seed must have run, and some must have failed on a rule
runs=$(ls "$bad_build"/runs/late_*.log | wc -l)
started=$(grep -l "^stlf_crossing_tb: seed" "$bad_build"/runs/late_*.log | wc -l)
if (( started != runs )); then
    echo "bad_crossing: $((runs - started)) of $runs seeds did not run, see $bad_build/runs"
    exit 1
fi
rule='CROSSING FAIL seed .*(with no write in flight|without an error, while)'
caught=$(grep -lE "$rule" "$bad_build"/runs/late_*.log | wc -l)
if (( caught == 0 )); then
    grep -h -m 1 "CROSSING FAIL" "$bad_build"/runs/late_*.log | sed -n 1,5p
    echo "bad_crossing: the bench failed, but on no rule of the crossing"
    exit 1
fi
grep -hE -m 1 "$rule" "$bad_build"/runs/late_*.log | sed -n 's/^/bad_crossing: /; 1,3p'
echo "bad_crossing: $caught of $runs seeds failed on a rule of the crossing, as they must"
