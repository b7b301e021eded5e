#!/usr/bin/env bash
# ============================================================================
# run_crossing.sh : APB crossing bench in poppy, many short seeds
# ============================================================================
# Usage: tools/run_crossing.sh [RTL_DIR], with RTL_DIR in place of rtl/.
# The bench's own synchronizer model replaces rtl/stlf_sync.sv. Seeds with
# late synchronizers check the crossing's rules, and seeds without them the
# interface's bounds as well. CROSSING_BUILD, CROSSING_SEEDS,
# CROSSING_NOMINAL_SEEDS, CROSSING_TRIALS and THREADS set the build folder,
# the two seed counts, the trials a seed and the parallel runs.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
build=${CROSSING_BUILD:-build/crossing/runs}
seeds=${CROSSING_SEEDS:-128}
nominal_seeds=${CROSSING_NOMINAL_SEEDS:-32}
trials=${CROSSING_TRIALS:-100}
threads=${THREADS:-4}
threads=$(( threads > 4 ? 4 : threads ))
bench=tests/crossing/stlf_crossing_tb.sv

for tool in poppy timeout xargs; do
    command -v "$tool" >/dev/null || { echo "run_crossing: $tool not found"; exit 1; }
done
files=(tb/cells/ICGx1_ASAP7_75t_R.sv "$rtl/stlf_clock_gate.sv" tests/crossing/stlf_sync.sv "$rtl/stlf_apb.sv" "$bench")
for file in "${files[@]}"; do
    [[ -r $file ]] || { echo "run_crossing: $file is missing"; exit 1; }
done
rm -rf "$build"
mkdir -p "$build"
printf '%s\n' "${files[@]}" > "$build/files.f"

# ----------------------------------------------------------------------------
# Runs: NAME LATE_PERCENT SEED a line
# ----------------------------------------------------------------------------

{
    for seed in $(seq 1 "$seeds"); do echo "late_$seed 50 $seed"; done
    for seed in $(seq 1 "$nominal_seeds"); do echo "nominal_$seed 0 $seed"; done
} > "$build/runs.txt"

export build trials
# shellcheck disable=SC2016
xargs -P "$threads" -L 1 bash -c '
    timeout 120 poppy sim -f "$build/files.f" --top stlf_crossing_tb --seed "$2" \
        +seed="$2" +trials="$trials" +late_percent="$1" > "$build/$0.log" 2>&1 || true
' < "$build/runs.txt"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

passed=0
failed=0
while read -r name late seed; do
    log=$build/$name.log
    if [[ $(tail -n 1 "$log") == "CROSSING PASS" ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "FAIL  $name (late $late%, seed $seed, see $log)"
        grep -m 3 "CROSSING FAIL\|rror" "$log" | sed 's/^/      /' || tail -n 3 "$log" | sed 's/^/      /'
    fi
done < "$build/runs.txt"

grep -h "accesses," "$build"/late_*.log | awk '
    { accesses += $2; errors += $4; abandoned += $12; writes += $14 }
    END { printf "run_crossing: %d accesses, %d ended with apb_pslverr by a core reset, %d abandoned by an APB reset, %d CONTROL writes took effect\n", accesses, errors, abandoned, writes }'
echo "crossing: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
