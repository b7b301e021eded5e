#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : flush every scan chain of a layout netlist
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

build=${SCAN_BUILD:-build/scan}
chain_report=${SCAN_CHAIN_REPORT:-build/place/stitch.chains}
threads=${THREADS:-4}
threads=$(( threads > 4 ? 4 : threads ))
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "scan_shift: $*"
    echo "SCAN FAIL"
    exit 1
}

for tool in verilator make awk; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
test -d "$cells" || fail "no cell models in $cells"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Without an argument, take the newest result of the latest layout stage.
layout=${1:-}
if [[ -z $layout ]]; then
    newest=0
    for stage in place cts grt route eco final; do
        for candidate in build/place/$stage.v build/place/$stage.def; do
            [[ -r $candidate ]] || continue
            stamp=$(stat -c %Y "$candidate")
            if (( stamp >= newest )); then
                newest=$stamp
                layout=$candidate
            fi
            break
        done
    done
    [[ -n $layout ]] || fail "no layout netlist or DEF under build/place; run make place"
fi
[[ -r $layout ]] || fail "$layout is missing"
mkdir -p "$build"

case $layout in
    *.v)
        netlist=$layout
        ;;
    *.def | *.odb)
        netlist=$build/$(basename "${layout%.*}").v
        mapfile -t settings < <(make -s --no-print-directory -f flow/config.mk -f tools/tools.mk -f - settings <<'MAKE'
settings:
	@echo "$(TECH_LEF)"; echo "$(CELL_LEFS)"; echo "$(MACRO_LEFS)"; echo "$(PNR)"
MAKE
        )
        (( ${#settings[@]} == 4 )) || fail "cannot read the flow settings"
        echo "scan_shift: writing $netlist from $layout"
        TECH_LEF=${settings[0]} CELL_LEFS=${settings[1]} MACRO_LEFS=${settings[2]} \
        NETLIST_LAYOUT=$layout NETLIST_VERILOG=$netlist \
            ${PNR:-${settings[3]}} scripts/write_netlist.tcl > "$build/write_netlist.log" 2>&1 \
            || { tail -n 20 "$build/write_netlist.log"; fail "no netlist written from $layout"; }
        ;;
    *)
        fail "$layout is neither a Verilog netlist, a DEF nor a database"
        ;;
esac
grep -q '^module stlf ' "$netlist" || fail "$netlist holds no module stlf"
grep -q 'SDFH' "$netlist" || fail "$netlist holds no scan flop"

# The kit's models come in the R flavour only, and the L and SL cells
# behave the same, so the copy that is simulated names the R cell.
sed -E 's/^( [A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$build/stlf_scan_netlist.v"

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

# Every SDFH stage inverts through QN. Buffering on the links keeps the
# polarity, so a chain inverts when its length is odd.
[[ -r $chain_report ]] || fail "$chain_report is missing; run the stitch stage"
awk '$1 == "chain" && $4 == "flops" { print $2, $3, $3 % 2; found++ }
     END { if (!found) exit 1 }' "$chain_report" > "$build/chains.txt" \
    || fail "no chain read from $chain_report"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

echo "scan_shift: $netlist, chains from $chain_report"
status=0
verilator --binary --timing --x-initial unique --x-assign unique --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-SPECIFYIGN \
    -j "$threads" --top-module stlf_scan_tb -Mdir "$build/obj_dir" -o simv \
    tests/scan/scan_cells.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
    tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$cells/dff.v" "$cells/empty.v" \
    "$build/stlf_scan_netlist.v" tests/scan/stlf_scan_tb.sv \
    > "$build/build.log" 2>&1 || status=$?
if (( status != 0 )); then
    grep -m 20 '%Error' "$build/build.log" || tail -n 20 "$build/build.log"
    fail "Verilator build failed (exit $status, see $build/build.log)"
fi

status=0
"$build/obj_dir/simv" +verilator+rand+reset+2 +chains="$build/chains.txt" \
    > "$build/run.log" 2>&1 || status=$?
grep -E '^(chain|SCAN)' "$build/run.log" || true
if (( status != 0 )) || ! grep -q '^SCAN PASS' "$build/run.log"; then
    grep -q '^SCAN FAIL' "$build/run.log" || tail -n 20 "$build/run.log"
    echo "scan_shift: simulation failed (exit $status, see $build/run.log)"
    exit 1
fi
