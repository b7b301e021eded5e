#!/usr/bin/env bash
# ============================================================================
# bad_floorplan.sh : floorplan check against a layout with a turned macro
# ============================================================================
# Writes a copy of the placed DEF in which the westernmost register file that
# faces east is turned to face west, against the core edge, and passes only
# if the floorplan check then fails. Given a routed DEF as well, it moves one
# signal wire of a copy to M8, which the check must also fail.
set -euo pipefail

place_dir=${1:?usage: bad_floorplan.sh PLACE_DIR [ROUTED_DEF]}
routed_def=${2:-}
good_def=$place_dir/place.def
bad_def=$place_dir/bad_floorplan.def
test -r "$good_def" || { echo "bad_floorplan: $good_def is missing"; exit 1; }

python3 - "$good_def" "$bad_def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r'(- \S+ fakeregfile_\w+ \+ (?:FIRM|FIXED|PLACED) \( (-?\d+) -?\d+ \) )FN ;')
facing_east = list(pattern.finditer(text))
if not facing_east:
    sys.exit("bad_floorplan: no east-facing register file in " + sys.argv[1])
west = min(facing_east, key=lambda match: int(match.group(2)))
turned = text[:west.start()] + west.group(1) + "N ;" + text[west.end():]
open(sys.argv[2], 'w').write(turned)
PY

if CHECK_DEF=$bad_def CHECK_START_DEF=$place_dir/floorplan.def $PNR scripts/check_floorplan.tcl \
        > "$place_dir/bad_floorplan.log" 2>&1; then
    echo "bad_floorplan: the check passed a macro whose pins face the core edge"
    exit 1
fi
grep MISS "$place_dir/bad_floorplan.log"
echo "bad_floorplan: the check failed on the turned macro, as it must"

# A pin off the place that the pin table gives it
if [[ -n ${PIN_TABLE:-} ]]; then
    moved_def=$place_dir/bad_pin_place.def
    python3 - "$good_def" "$moved_def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pin = re.compile(r'(- apb_paddr\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \))', re.S)
match = pin.search(text)
if not match:
    sys.exit("bad_floorplan: no pin apb_paddr[0] in " + sys.argv[1])
moved = text[:match.start(2)] + str(int(match.group(2)) + 192) + text[match.end(2):]
open(sys.argv[2], 'w').write(moved)
PY
    if CHECK_DEF=$moved_def CHECK_START_DEF=$place_dir/floorplan.def $PNR scripts/check_floorplan.tcl \
            > "$place_dir/bad_pin_place.log" 2>&1; then
        echo "bad_floorplan: the check passed a pin moved off its place in $PIN_TABLE"
        exit 1
    fi
    grep -q "1 of [0-9]* listed pins off their place" "$place_dir/bad_pin_place.log" || {
        echo "bad_floorplan: the moved pin was not named"; cat "$place_dir/bad_pin_place.log"; exit 1; }
    grep MISS "$place_dir/bad_pin_place.log"
    echo "bad_floorplan: the check failed on the moved pin, as it must"
fi

# Signal wire above M7
[[ -n $routed_def ]] || exit 0
test -r "$routed_def" || { echo "bad_floorplan: $routed_def is missing"; exit 1; }
high_def=${routed_def%.def}.bad_wire.def
awk '/^NETS / { nets = 1 } nets && !moved && / NEW M4 / { sub(/ NEW M4 /, " NEW M8 "); moved = 1 } { print }' \
    "$routed_def" > "$high_def"
grep -q ' NEW M8 ' "$high_def" || { echo "bad_floorplan: no M4 wire to move in $routed_def"; exit 1; }
if CHECK_DEF=$high_def CHECK_START_DEF=$place_dir/floorplan.def $PNR scripts/check_floorplan.tcl \
        > "${high_def%.def}.log" 2>&1; then
    echo "bad_floorplan: the check passed a signal wire on M8"
    exit 1
fi
grep MISS "${high_def%.def}.log"
rm -f "$high_def"
echo "bad_floorplan: the check failed on the wire above M7, as it must"
