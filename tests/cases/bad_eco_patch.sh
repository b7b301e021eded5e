#!/usr/bin/env bash
# ============================================================================
# bad_eco_patch.sh : ECO patch on unchanged and on broken inputs
# ============================================================================
# Compares the layout netlist with the synthesized netlist it was built from,
# which must give no change, and with two broken copies of that netlist and
# a broken list of clock arrivals, on which flow/eco_patch.py must stop with
# exit 1 and name the fault. Needs
# SLOW_LIBS and MACRO_LIBS from make.
set -uo pipefail
cd "$(dirname "$0")/../.."

layout_dir=${1:-build/place}
netlist=${2:-build/synth/stlf_synth.v}
work=${3:-build/eco_patch_cases}
for name in SLOW_LIBS MACRO_LIBS; do
    test -n "${!name:-}" || { echo "bad_eco_patch: $name is not set"; exit 1; }
done
for input in "$layout_dir/final.v" "$layout_dir/final.def" "$layout_dir/stitch.chains" "$netlist"; do
    test -r "$input" || { echo "bad_eco_patch: $input is missing"; exit 1; }
done
mkdir -p "$work"

passed=0
failed=0

run_patch() {
    python3 flow/eco_patch.py --layout "$layout_dir/final.v" --def "$layout_dir/final.def" \
        --changed "$1" --liberty $SLOW_LIBS --macro-liberty $MACRO_LIBS \
        --chains "$layout_dir/stitch.chains" --tag check --out "$work/$2.tcl" "${@:3}" > "$work/$2.log" 2>&1
}

verdict() {
    if [[ $2 == pass ]]; then
        echo "bad_eco_patch: $1: PASS"
        passed=$((passed + 1))
    else
        echo "bad_eco_patch: $1: FAIL ($3, see $work/$1.log)"
        failed=$((failed + 1))
    fi
}

# ----------------------------------------------------------------------------
# Unchanged netlist
# ----------------------------------------------------------------------------

run_patch "$netlist" unchanged
status=$?
if (( status == 0 )) && grep -Eq '^  changed sinks +0$' "$work/unchanged.log" \
        && grep -Eq '^  cells added +0$' "$work/unchanged.log" \
        && grep -Eq '^  cells removed +0$' "$work/unchanged.log"; then
    verdict unchanged pass
else
    verdict unchanged fail "exit $status or a change reported"
fi

# ----------------------------------------------------------------------------
# Unknown cell
# ----------------------------------------------------------------------------

# The first inverter becomes a master that no Liberty file describes.
sed '0,/^  INVx1_ASAP7_75t_R /s//  INVx1_ASAP7_75t_UNKNOWN /' "$netlist" > "$work/unknown_cell.v"
run_patch "$work/unknown_cell.v" unknown_cell
status=$?
if (( status == 1 )) && grep -q 'INVx1_ASAP7_75t_UNKNOWN, which no Liberty file describes' "$work/unknown_cell.log"; then
    verdict unknown_cell pass
else
    verdict unknown_cell fail "exit $status without the unknown master named"
fi

# ----------------------------------------------------------------------------
# Missing macro
# ----------------------------------------------------------------------------

# A register file under another name has sinks and leaves that the layout
# lacks.
sed '0,/g_128x64\.u_macro /s//g_128x64.u_other_macro /' "$netlist" > "$work/missing_macro.v"
run_patch "$work/missing_macro.v" missing_macro
status=$?
if (( status == 1 )) && grep -q 'sinks of the changed netlist are not in the layout' "$work/missing_macro.log"; then
    verdict missing_macro pass
else
    verdict missing_macro fail "exit $status without the missing sinks named"
fi

# ----------------------------------------------------------------------------
# Broken clock arrivals
# ----------------------------------------------------------------------------

# One register of the arrival list loses its arrival.
printf 'clk u_apb.control[0]$_DFFE_PP_ 269.0\nclk u_apb.control[1]$_DFFE_PP_\n' > "$work/arrivals.txt"
run_patch "$netlist" broken_arrivals --clock-arrivals "$work/arrivals.txt"
status=$?
if (( status == 1 )) && grep -q 'expected a clock, a register and an arrival' "$work/broken_arrivals.log"; then
    verdict broken_arrivals pass
else
    verdict broken_arrivals fail "exit $status without the broken line named"
fi

echo "$passed passed, $failed failed"
(( failed == 0 ))
