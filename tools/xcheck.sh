#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state run for unknown outputs after reset
# ============================================================================
# Usage: tools/xcheck.sh [RTL_DIR], with RTL_DIR in place of rtl/ for the
# files of design.json. XCHECK_BUILD sets the build folder.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
build=${XCHECK_BUILD:-build/xcheck}
threads=${THREADS:-4}
threads=$(( threads > 4 ? 4 : threads ))
seed=${XCHECK_SEED:-1}
bench=tests/xcheck/stlf_xcheck_tb.sv

fail() {
    echo "xcheck: $*"
    echo "XCHECK FAIL"
    exit 1
}

for tool in poppy python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -d $rtl ]] || fail "no RTL folder $rtl"
[[ -r $bench ]] || fail "$bench is missing"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

python3 - "$rtl" "$bench" "$build/files.f" <<'PY' || fail "no file list written"
import json, os, sys
rtl, bench, out = sys.argv[1:]
files = json.load(open("design.json"))["files"]
if not files:
    sys.exit("xcheck: design.json lists no RTL files")
models = ["tb/cells/ICGx1_ASAP7_75t_R.sv",
          "tb/macros/fakeregfile_128x64.sv",
          "tb/macros/fakeregfile_64x64.sv"]
sources = [os.path.join(rtl, f[len("rtl/"):]) if f.startswith("rtl/") else f for f in files]
missing = [f for f in models + sources if not os.path.isfile(f)]
if missing:
    sys.exit("xcheck: missing " + " ".join(missing))
open(out, "w").write("\n".join(models + sources + [bench]) + "\n")
PY

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

log=$build/xcheck.log
echo "xcheck: RTL from $rtl, log in $log"
status=0
timeout 300 poppy sim -f "$build/files.f" --top stlf_xcheck_tb --seed "$seed" \
    --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
    > "$log" 2>&1 || status=$?

grep -E '^(xcheck|XCHECK)' "$log" || true
last=$(tail -n 1 "$log")
if (( status != 0 )) || [[ $last != "XCHECK PASS" ]] || grep -q '^XCHECK FAIL' "$log"; then
    grep -q '^XCHECK FAIL' "$log" || tail -n 20 "$log"
    echo "xcheck: simulation failed (exit $status, see $log)"
    exit 1
fi
