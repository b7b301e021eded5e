#!/usr/bin/env bash
# ============================================================================
# bad_eco_metal.sh : the metal-only ECO's own checks on broken inputs
# ============================================================================
# 1. The edit step stops on an edit line whose pin is not on the net that
#    the line names, and on a line without a reason (run on the routed base
#    database, in a scratch folder).
# 2. def_splice.py stops when a changed net has other connections in the
#    routed DEF, or no wiring there, and splices a good pair.
# 3. drc_windows.py exits 1 when a window with a changed wire is in no draw,
#    and 0 when a draw covers it, with the changed nets given or with the
#    shapes that differ between two DEF files.
# Usage: bad_eco_metal.sh BASE_PLACE_DIR EDIT_FILE WORK_DIR; PNR, TECH_LEF,
# CELL_LEFS, MACRO_LEFS, SLOW_LIBS, MACRO_LIBS and ECO_METAL_LAYERS from make.
set -uo pipefail
cd "$(dirname "$0")/../.."

base_dir=${1:-build/place}
edits=${2:-eco/stlf_eco_a_metal.edits}
work=${3:-build/eco_metal_cases}
for name in PNR ECO_METAL_LAYERS; do
    test -n "${!name:-}" || { echo "bad_eco_metal: $name is not set"; exit 1; }
done
for input in "$base_dir/final.odb" "$edits"; do
    test -r "$input" || { echo "bad_eco_metal: $input is missing"; exit 1; }
done
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0
verdict() {
    if [[ $2 == pass ]]; then
        echo "bad_eco_metal: $1: PASS"
        passed=$((passed + 1))
    else
        echo "bad_eco_metal: $1: FAIL ($3)"
        failed=$((failed + 1))
    fi
}

# Runs the edit step on an edit file; expects it to stop with the message
expect_edit_stop() {
    local case=$1 file=$2 message=$3
    mkdir -p "$work/$case"
    BUILD_DIR="$work/$case" ECO_BASE="$base_dir/final.odb" ECO_METAL_EDITS="$file" \
        ECO_METAL_STEP=edit $PNR flow/eco_metal.tcl > "$work/$case/edit.log" 2>&1
    if [[ -e $work/$case/edited.def ]]; then
        verdict "$case" fail "the edit step wrote edited.def"
    elif grep -q "$message" "$work/$case/edit.log"; then
        verdict "$case" pass
    else
        verdict "$case" fail "no '$message' in $work/$case/edit.log"
    fi
}

# ----------------------------------------------------------------------------
# 1. Edit lines that do not match the base
# ----------------------------------------------------------------------------

# The first pin move names another net as the pin's net in the base
awk 'BEGIN { done = 0 }
     !done && $0 !~ /^#/ && NF >= 5 { $3 = "_no_such_net_"; done = 1 }
     { print }' "$edits" > "$work/wrong_net.edits"
expect_edit_stop wrong_net "$work/wrong_net.edits" "is on .* in the base, not on _no_such_net_"

# The first pin move has no reason
awk 'BEGIN { done = 0 }
     !done && $0 !~ /^#/ && NF >= 5 { print $1, $2, $3, $4; done = 1; next }
     { print }' "$edits" > "$work/no_reason.edits"
expect_edit_stop no_reason "$work/no_reason.edits" "has no reason"

# ----------------------------------------------------------------------------
# 2. Splice
# ----------------------------------------------------------------------------

write_def() {
    cat > "$1" <<DEF
VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL$2
    - b ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 5000 * ) ;
END NETS
END DESIGN
DEF
}
printf 'a\n' > "$work/splice.nets"
write_def "$work/splice_edited.def" " ;"
write_def "$work/splice_routed.def" "
      + ROUTED M3 ( 3000 3000 ) ( * 9000 ) ;"
sed 's/( u2 A )/( u5 A )/' "$work/splice_routed.def" > "$work/splice_other.def"
write_def "$work/splice_unrouted.def" " ;"

splice() {
    python3 flow/def_splice.py --edited "$work/splice_edited.def" --routed "$1" \
        --nets "$work/splice.nets" --out "$work/$2.def" > "$work/$2.log" 2>&1
}
if splice "$work/splice_routed.def" splice_good && grep -q "ROUTED M3" "$work/splice_good.def" \
        && grep -q "ROUTED M2 ( 1000 1000 )" "$work/splice_good.def"; then
    verdict splice_good pass
else
    verdict splice_good fail "a good pair did not splice"
fi
if ! splice "$work/splice_other.def" splice_other && grep -q "other connections" "$work/splice_other.log"; then
    verdict splice_other_connections pass
else
    verdict splice_other_connections fail "other connections were spliced"
fi
if ! splice "$work/splice_unrouted.def" splice_unrouted && grep -q "no wiring" "$work/splice_unrouted.log"; then
    verdict splice_no_wiring pass
else
    verdict splice_no_wiring fail "a net without wiring was spliced"
fi

# ----------------------------------------------------------------------------
# 3. DRC windows: net a is wired in window (0, 0) of a 2 x 2 die of 20 um
# ----------------------------------------------------------------------------

draw_at() {
    mkdir -p "$work/$1/drc"
    "$python" - "$work/$1/drc/window0.gds" "$2" "$3" <<'PY'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("window")
x, y = float(sys.argv[2]), float(sys.argv[3])
for number in (21, 25, 35):
    top.shapes(layout.layer(number, 0)).insert(kdb.DBox(x - 4, y - 4, x + 4, y + 4))
layout.write(sys.argv[1])
PY
}
draw_at draw_far 15 15
draw_at draw_near 5 5
windows() {
    "$python" scripts/drc_windows.py --def "$work/splice_good.def" --nets "$work/splice.nets" \
        --die-width 20 --die-height 20 --columns 2 --rows 2 --draws "$@" > "$work/windows.log" 2>&1
}
if ! windows "$work/draw_far" && grep -q "unchecked: (0, 0)" "$work/windows.log"; then
    verdict windows_unchecked pass
else
    verdict windows_unchecked fail "a window with a changed wire and no draw passed"
fi
if windows "$work/draw_far" "$work/draw_near"; then
    verdict windows_checked pass
else
    verdict windows_checked fail "a covered window failed"
fi

# The windows of the shapes that differ between two layouts: the second
# layout adds a patch on net a in window (0, 0) and turns cell u2 in (1, 1)
shapes_def() {
    cat > "$1" <<DEF
VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 15000 15000 ) $2 ;
END COMPONENTS
NETS 1 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 4000 * )$3 ;
END NETS
END DESIGN
DEF
}
shapes_def "$work/shapes_before.def" N ""
shapes_def "$work/shapes_after.def" FN "
      NEW M2 ( 4000 1000 ) RECT ( -9 -30 9 30 )"
shape_windows() {
    "$python" scripts/drc_windows.py --changed-shapes --def "$work/shapes_before.def" "$work/shapes_after.def" \
        --die-width 20 --die-height 20 --columns 2 --rows 2 --draws "$@" > "$work/shape_windows.log" 2>&1
}
if ! shape_windows "$work/draw_far" && grep -q "unchecked: (0, 0) 1 shapes$" "$work/shape_windows.log" \
        && grep -q "differing: 1 nets, 1 cells: u2" "$work/shape_windows.log"; then
    verdict shape_windows_unchecked pass
else
    verdict shape_windows_unchecked fail "a window with a changed shape and no draw passed"
fi
if shape_windows "$work/draw_far" "$work/draw_near"; then
    verdict shape_windows_checked pass
else
    verdict shape_windows_checked fail "covered windows of changed shapes failed"
fi

echo "bad_eco_metal: $passed passed, $failed failed"
(( failed == 0 ))
