#!/usr/bin/env bash
# ============================================================================
# bad_targets.sh : targets check against a square die and too much SLVT
# ============================================================================
# Writes a copy of a layout DEF whose die is made square and in which every
# third standard cell is swapped to its SLVT flavour, and passes only if the
# targets check then misses both the aspect and the SLVT share.
set -euo pipefail

good_def=${1:?usage: bad_targets.sh LAYOUT.def OUT_DIR}
out_dir=${2:?usage: bad_targets.sh LAYOUT.def OUT_DIR}
bad_def=$out_dir/bad_targets.def
mkdir -p "$out_dir"
test -r "$good_def" || { echo "bad_targets: $good_def is missing"; exit 1; }

python3 - "$good_def" "$bad_def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not die:
    sys.exit("bad_targets: no DIEAREA")
square = f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {die.group(3)} {die.group(3)} ) ;"
text = text[:die.start()] + square + text[die.end():]
count = 0
def swap(match):
    global count
    count += 1
    return match.group(1) + ("_ASAP7_75t_SL" if count % 3 == 0 else match.group(2))
text = re.sub(r"^(\s*- \S+ (?!FILLER|DECAP|TAPCELL)\w+?)(_ASAP7_75t_[LR])\b", swap, text, flags=re.M)
open(sys.argv[2], "w").write(text)
PY

if python3 scripts/check_targets.py "$bad_def" > "$out_dir/bad_targets.log" 2>&1; then
    echo "bad_targets: the check passed a square die with a third of the cells SLVT"
    exit 1
fi
if ! grep -q "MISS  die" "$out_dir/bad_targets.log" || ! grep -q "MISS  SLVT" "$out_dir/bad_targets.log"; then
    echo "bad_targets: the check failed for another reason"
    cat "$out_dir/bad_targets.log"
    exit 1
fi
grep MISS "$out_dir/bad_targets.log"
echo "bad_targets: the check missed the aspect and the SLVT share, as it must"
