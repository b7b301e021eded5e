#!/usr/bin/env bash
# ============================================================================
# bad_views.sh : views check against a broken copy of a revision's views
# ============================================================================
# Links a copy of the views in which the FF Liberty is the SS one renamed,
# the LEF has lost a pin and the shift SDC is empty, and passes only if the
# views check then misses all three.
set -euo pipefail

usage="usage: bad_views.sh VIEW_DIR NAME TOP LAYOUT.def OUT_DIR"
view_dir=${1:?$usage}
name=${2:?$usage}
top=${3:?$usage}
layout_def=${4:?$usage}
out_dir=${5:?$usage}
test -r "$view_dir/$name.lef" || { echo "bad_views: $view_dir/$name.lef is missing"; exit 1; }

rm -rf "$out_dir"
mkdir -p "$out_dir"
for file in "$view_dir"/"$name"*; do
    ln -s "$(realpath "$file")" "$out_dir/"
done
bad=$out_dir/$name

# FF model written with the SS cells, as in a session with every corner loaded
rm "${bad}_fast.lib"
sed "s/^library (${name}_slow)/library (${name}_fast)/" "$view_dir/${name}_slow.lib" > "${bad}_fast.lib"

# LEF without its first signal pin
rm "$bad.lef"
python3 - "$view_dir/$name.lef" "$bad.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pin = re.search(r"^  PIN (?!VDD|VSS)(\S+)\n.*?^  END \1\n", text, re.M | re.S)
if not pin:
    sys.exit("bad_views: no signal pin in " + sys.argv[1])
open(sys.argv[2], "w").write(text[:pin.start()] + text[pin.end():])
PY

rm "${bad}_shift.sdc"
: > "${bad}_shift.sdc"

if python3 scripts/check_views.py --views "$out_dir" --name "$name" --top "$top" --def "$layout_def" \
        > "$out_dir/check.log" 2>&1; then
    echo "bad_views: the check passed SS timing as FF, a LEF short of a pin and an empty SDC"
    exit 1
fi
for miss in "MISS  fast Liberty at" "MISS  clock-to-output FF < TT < SS" "MISS  LEF pins" \
            "MISS  ${name}_shift.sdc present"; do
    if ! grep -q "$miss" "$out_dir/check.log"; then
        echo "bad_views: the check did not report '$miss'"
        cat "$out_dir/check.log"
        exit 1
    fi
done
grep MISS "$out_dir/check.log"
echo "bad_views: the check missed the SS model as FF, the lost pin and the empty SDC, as it must"
