#!/usr/bin/env python3
# ============================================================================
# check_targets.py : outline, aspect and SLVT share of a layout
# ============================================================================
"""Holds a DEF to the outline and threshold-voltage targets of the
specification: a rectangle 1.5 times as wide as tall (die and core), and
SLVT cells at most 28% of the standard cells. Exits 1 on a miss or on an
input that cannot be read."""

import re
import sys

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
SLVT_LIMIT = 28.0
PHYSICAL = re.compile(r"^(FILLER|FILLERxp|DECAP|TAPCELL|PHY_EDGE|ENDCAP)", re.I)


def fail(text):
    print(f"check_targets: {text}")
    sys.exit(1)


def main(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and rows and components):
        fail(f"{path} lacks UNITS, DIEAREA, ROW or COMPONENTS")
    scale = float(units.group(1))

    # Outline
    misses = 0
    die_width = (int(die.group(3)) - int(die.group(1))) / scale
    die_height = (int(die.group(4)) - int(die.group(2))) / scale
    core_lx = min(int(x) for x, _, _, _, _, _ in rows) / scale
    core_ly = min(int(y) for _, y, _, _, _, _ in rows) / scale
    core_ux = max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows) / scale
    row_height = min(int(y) for _, y, _, _, _, _ in rows if int(y) / scale > core_ly) / scale - core_ly
    core_uy = max(int(y) for _, y, _, _, _, _ in rows) / scale + row_height
    for name, width, height in (("die", die_width, die_height),
                                ("core", core_ux - core_lx, core_uy - core_ly)):
        ratio = width / height
        verdict = "ok  " if abs(ratio - ASPECT) <= ASPECT_TOLERANCE and width > height else "MISS"
        misses += verdict == "MISS"
        print(f"{verdict}  {name} {width:.2f} x {height:.2f} um, {ratio:.3f} to 1 "
              f"(target {ASPECT} to 1, wider than tall)")

    # SLVT share
    masters = re.findall(r"^\s*- \S+ (\S+)", components.group(2), re.M)
    if len(masters) != int(components.group(1)):
        fail(f"read {len(masters)} of {components.group(1)} components")
    cells = [master for master in masters if "_ASAP7_75t_" in master and not PHYSICAL.match(master)]
    if not cells:
        fail("no standard cell found")
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in cells)
    share = 100.0 * slvt / len(cells)
    verdict = "ok  " if share <= SLVT_LIMIT else "MISS"
    misses += verdict == "MISS"
    print(f"{verdict}  SLVT share {share:.1f}% of {len(cells)} standard cells (at most {SLVT_LIMIT:.0f}%)")

    print("TARGETS CHECK " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        fail("usage: check_targets.py LAYOUT.def")
    sys.exit(main(sys.argv[1]))
