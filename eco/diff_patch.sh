#!/usr/bin/env bash
# ============================================================================
# diff_patch.sh : an ECO's change to the frozen files as a patch
# ============================================================================
# Writes to stdout the unified diff of rtl/, tb/ and doc/ between a checkout
# of the frozen base and an edited copy, with paths that patch -p1 takes
# from the project's root.
set -euo pipefail

base=${1:?usage: diff_patch.sh BASE_DIR ECO_DIR}
changed=${2:?usage: diff_patch.sh BASE_DIR ECO_DIR}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/a" "$work/b"
for dir in rtl tb doc; do
    cp -r "$base/$dir" "$work/a/$dir"
    cp -r "$changed/$dir" "$work/b/$dir"
done
cd "$work"
diff -ruN a b | sed -E 's/^(\+\+\+|---) ([ab]\/[^\t]*)\t.*/\1 \2/' || test $? -eq 1
