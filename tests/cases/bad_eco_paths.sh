#!/usr/bin/env bash
# ============================================================================
# bad_eco_paths.sh : ECO path check against a margin no path meets
# ============================================================================
# Runs the check on the final layout with a margin of one clock period, and
# passes only if the check then fails.
set -euo pipefail

place_dir=${1:?usage: bad_eco_paths.sh PLACE_DIR}
layout=$place_dir/final.odb
test -r "$layout" || { echo "bad_eco_paths: $layout is missing"; exit 1; }

if ECO_LAYOUT=$layout ECO_REPORT=$place_dir/bad_eco_paths.rpt ECO_MARGIN=1067 \
        $PNR scripts/eco_paths.tcl > "$place_dir/bad_eco_paths.log" 2>&1; then
    echo "bad_eco_paths: the check passed a margin of one clock period"
    exit 1
fi
grep "ECO PATHS FAIL" "$place_dir/bad_eco_paths.log"
echo "bad_eco_paths: the check failed on the margin of one clock period, as it must"
