#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : every testbench run in poppy and in Verilator
# ============================================================================
# Runs each entry of design.json's bench plusargs in the four-state
# simulator (poppy) and in Verilator, the way sign-off builds the bench.
# BENCH_DESIGN names another design file (a revision's or a grade's, whose
# sources and clock period it gives) and BENCH_BUILD its own folder.
# A run passes only when its last line is BENCH PASS. Models of the kit's
# clock gate and of the register files are added here, since sign-off
# supplies its own.
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
design_file=${BENCH_DESIGN:-design.json}
test -r "$design_file" || { echo "run_bench: $design_file is missing"; exit 1; }
threads=${THREADS:-4}
mkdir -p "$build"

for tool in poppy verilator python3; do
    command -v "$tool" >/dev/null || { echo "run_bench: $tool not found"; exit 1; }
done

# Sources and runs from the design file
python3 - "$build" "$design_file" <<'PY'
import json, sys
design = json.load(open(sys.argv[2]))
bench = design["bench"]
models = ["tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/macros/fakeregfile_128x64.sv", "tb/macros/fakeregfile_64x64.sv"]
files = models + design["files"] + bench["files"]
open(f"{sys.argv[1]}/files.f", "w").write("\n".join(files) + "\n")
open(f"{sys.argv[1]}/runs.txt", "w").write("\n".join(bench["plusargs"]) + "\n")
open(f"{sys.argv[1]}/top.txt", "w").write(bench["top"] + "\n")
period = design["clocks"][0]["period_ns"]
open(f"{sys.argv[1]}/period.txt", "w").write(f"{period}\n")
PY
top=$(cat "$build/top.txt")
period=$(cat "$build/period.txt")
mapfile -t runs < "$build/runs.txt"

passed=0
failed=0
judge() {
    local name=$1 log=$2 status=$3
    # Verilator's own closing lines start with "- "
    local last
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [[ $status -eq 0 ]] && [[ "$last" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        echo "pass  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (exit $status, see $log)"
        grep -m 5 "BENCH FAIL\|Error\|error" "$log" | sed 's/^/      /' || true
    fi
}

# Four-state runs
for index in "${!runs[@]}"; do
    args=${runs[$index]}
    log="$build/poppy_$index.log"
    status=0
    # shellcheck disable=SC2086
    timeout 300 poppy sim -f "$build/files.f" --top "$top" --seed 1 $args "+period_ns=$period" > "$log" 2>&1 || status=$?
    judge "poppy      $args" "$log" "$status"
done

# Verilator runs, built as sign-off builds the bench
status=0
timeout 900 verilator --binary --timing -Wno-fatal -j "$threads" --top-module "$top" \
    -f "$build/files.f" -Mdir "$build/obj_dir" -o simv > "$build/verilator_build.log" 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
    echo "FAIL  Verilator build (exit $status, see $build/verilator_build.log)"
    tail -n 20 "$build/verilator_build.log"
    failed=$((failed + ${#runs[@]}))
else
    for index in "${!runs[@]}"; do
        args=${runs[$index]}
        log="$build/verilator_$index.log"
        status=0
        # shellcheck disable=SC2086
        timeout 120 "$build/obj_dir/simv" $args "+period_ns=$period" > "$log" 2>&1 || status=$?
        judge "verilator  $args" "$log" "$status"
    done
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
