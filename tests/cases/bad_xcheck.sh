#!/usr/bin/env bash
# ============================================================================
# bad_xcheck.sh : unknown-output check against RTL missing a reset
# ============================================================================
# Runs tools/xcheck.sh on two copies of the RTL, one without the reset of the
# rename response valid register and one whose predictor sweep never writes.
# Passes only if the check fails on each copy, on the signal that the missing
# reset leaves unknown.
set -euo pipefail
cd "$(dirname "$0")/../.."

bad_build=${1:-build/xcheck/bad}
[[ -x tools/xcheck.sh ]] || { echo "bad_xcheck: tools/xcheck.sh is missing"; exit 1; }
[[ -d rtl ]] || { echo "bad_xcheck: rtl/ is missing"; exit 1; }

# $1 case name, $2 file under rtl/, $3 sed script, $4 signal that must be unknown
run_case() {
    local name=$1 file=$2 edit=$3 signal=$4
    local folder=$bad_build/$name
    local log=$folder/bad_xcheck.log

    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r rtl "$folder/rtl"
    sed -i "$edit" "$folder/rtl/$file"
    if cmp -s "rtl/$file" "$folder/rtl/$file"; then
        echo "bad_xcheck: $name: the edit of rtl/$file changed nothing"
        exit 1
    fi
    diff "rtl/$file" "$folder/rtl/$file" | sed "s/^/bad_xcheck: $name: /" || true

    if XCHECK_BUILD=$folder tools/xcheck.sh "$folder/rtl" > "$log" 2>&1; then
        cat "$log"
        echo "bad_xcheck: $name: the check passed RTL with a reset removed"
        exit 1
    fi
    grep -E '^(xcheck: FAIL|XCHECK)' "$log" | sed "s/^/bad_xcheck: $name: /"
    if ! grep -q "^xcheck: FAIL .*: $signal is unknown" "$log"; then
        echo "bad_xcheck: $name: the check failed, but not on $signal"
        exit 1
    fi
    echo "bad_xcheck: $name: failed on $signal, as it must"
}

run_case response_valid stlf_seq_alloc.sv \
    '/^ *rn_rsp_valid <= 1.b0;$/d' rn_rsp_valid
run_case predictor_sweep stlf_predictor.sv \
    's/= predictor_sweep_busy || (write_pending/= (write_pending/' rn_rsp_bypass
