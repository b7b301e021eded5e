#!/usr/bin/env bash
# ============================================================================
# bad_supply_pins.sh : supply pin check against a moved strap
# ============================================================================
# Writes a copy of a layout DEF in which the second M9 shape of the VDD pin
# lies 1 um further west, and passes only if the supply pin check passes the
# layout as given and fails the copy on VDD alone.
set -euo pipefail

base_def=${1:?usage: bad_supply_pins.sh BASE.def LAYOUT.def OUT_DIR}
good_def=${2:?usage: bad_supply_pins.sh BASE.def LAYOUT.def OUT_DIR}
out_dir=${3:?usage: bad_supply_pins.sh BASE.def LAYOUT.def OUT_DIR}
bad_def=$out_dir/moved_strap.def
mkdir -p "$out_dir"
for def in "$base_def" "$good_def"; do
    test -r "$def" || { echo "bad_supply_pins: $def is missing"; exit 1; }
done

python3 - "$good_def" "$bad_def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.find("- VDD + NET VDD")
if start < 0:
    sys.exit("bad_supply_pins: no VDD pin")
shapes = list(re.finditer(r"\+ LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text[start:]))
if len(shapes) < 2:
    sys.exit("bad_supply_pins: VDD has fewer than two M9 shapes")
shape = shapes[1]
x1, y1, x2, y2 = (int(v) for v in shape.groups())
moved = f"+ LAYER M9 ( {x1 - 1000} {y1} ) ( {x2 - 1000} {y2} )"
text = text[:start + shape.start()] + moved + text[start + shape.end():]
open(sys.argv[2], "w").write(text)
PY

if ! python3 scripts/check_supply_pins.py --base "$base_def" --layout "$good_def" > "$out_dir/good.log" 2>&1; then
    echo "bad_supply_pins: the check failed the layout as given"
    cat "$out_dir/good.log"
    exit 1
fi
if python3 scripts/check_supply_pins.py --base "$base_def" --layout "$bad_def" > "$out_dir/moved_strap.log" 2>&1; then
    echo "bad_supply_pins: the check passed a VDD strap moved by 1 um"
    exit 1
fi
if ! grep -q "^MISS  VDD" "$out_dir/moved_strap.log" || grep -q "^MISS  VSS" "$out_dir/moved_strap.log"; then
    echo "bad_supply_pins: the check failed the moved strap for another reason"
    cat "$out_dir/moved_strap.log"
    exit 1
fi
echo "bad_supply_pins: the check failed the moved VDD strap, as it must"
