#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : which DRC windows of a revision's changed wires the
#                  sign-off draws have checked
# ============================================================================
"""List the windows that hold a changed net's wiring, before or after the
change, and the windows that each DRC draw of the sign-off command cut.
With --all-nets every net of the DEF files counts, for a layout of its own
(a speed grade), and the unchecked windows are listed with the length of
signal wire that each holds. With --changed-shapes the two DEF files are a
layout before and after a change, and the windows are those that hold a
wire piece, via or patch that only one of them has, or a cell that was
added, removed, resized, moved or turned.

The die splits into COLUMNS x ROWS windows. A draw's folder holds one cut
GDS a window; its window is the one that holds the centre of the common
extent of the V1, V2 and V3 shapes that it holds (a window over a register
file may lack some), or of its M2 to M5 shapes where it holds no such cut,
which the command cuts with a margin.
Exits 1 when a window with a changed wire is in no draw, and on any GDS,
DEF or folder that cannot be read.
"""
import argparse
import glob
import os
import re
import sys

# GDS layers of the cut layers V1, V2 and V3 in the kit's layer map, and of
# the metals M2 to M5, which stand in for a window that holds no cut of V1
# to V3 (one over a register file, which the deck takes as its pins)
CUT_LAYERS = [(21, 0), (25, 0), (35, 0)]
METAL_LAYERS = [(20, 0), (30, 0), (40, 0), (50, 0)]


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


def net_points(def_path, names, pieces=None):
    """Wire and via points of each named net in a DEF's NETS section. With a
    dict as PIECES, also the straight pieces of wire of each net, as point
    pairs."""
    with open(def_path) as handle:
        text = handle.read()
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < start:
        fail(f"{def_path} has no NETS section")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_path} has no UNITS line")
    dbu = float(units.group(1))
    points = {}
    for match in re.finditer(r"^\s+- (\S+)(.*?);\s*$", text[start:end], re.S | re.M):
        if names is not None and match.group(1) not in names:
            continue
        body = re.sub(r"RECT \([^)]*\)", "", match.group(2))
        found = []
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", body):
            last = None
            run = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                if x == "*" and last:
                    x = last[0]
                if y == "*" and last:
                    y = last[1]
                if not re.fullmatch(r"-?\d+", str(x)) or not re.fullmatch(r"-?\d+", str(y)):
                    continue
                last = (x, y)
                run.append((int(x) / dbu, int(y) / dbu))
            found.extend(run)
            if pieces is not None:
                pieces.setdefault(match.group(1), []).extend(zip(run, run[1:]))
        points[match.group(1)] = found
    return points


def shape_sets(def_path):
    """Each net's wire pieces, vias and patches as a set of texts with their
    points resolved, and each cell's master and placement, from a DEF."""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    cells_start, cells_end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if not units or start < 0 or end < start or cells_start < 0 or cells_end < cells_start:
        fail(f"{def_path} has no UNITS line, NETS or COMPONENTS section")
    dbu = float(units.group(1))
    nets = {}
    for match in re.finditer(r"^\s+- (\S+)(.*?);\s*$", text[start:end], re.S | re.M):
        pieces = set()
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", match.group(2))[1:]:
            words = " ".join(piece.split())
            points = []
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", re.sub(r"RECT \([^)]*\)", "", words)):
                x = last[0] if x == "*" and last else x
                y = last[1] if y == "*" and last else y
                if re.fullmatch(r"-?\d+", x) and re.fullmatch(r"-?\d+", y):
                    last = (x, y)
                    points.append((int(x) / dbu, int(y) / dbu))
            if points:
                pieces.add((words, tuple(points)))
        nets[match.group(1)] = pieces
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text[cells_start:cells_end], re.S | re.M):
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        if place:
            cells[match.group(1)] = (match.group(2), " ".join(match.group(3).split()),
                                     (int(place.group(1)) / dbu, int(place.group(2)) / dbu))
    return nets, cells


def changed_shape_windows(before, after, args):
    """Windows of the shapes and cells that differ between two DEF files,
    with the number of differing shapes and cells in each, and the nets and
    cells that differ."""
    nets_a, cells_a = shape_sets(before)
    nets_b, cells_b = shape_sets(after)
    counts = {}
    nets = set()
    for name in set(nets_a) | set(nets_b):
        for words, points in nets_a.get(name, set()) ^ nets_b.get(name, set()):
            nets.add(name)
            keys = {window_of(x, y, args) for x, y in points}
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                c1, r1 = window_of(x1, y1, args)
                c2, r2 = window_of(x2, y2, args)
                keys |= {(c, r) for c in range(min(c1, c2), max(c1, c2) + 1)
                         for r in range(min(r1, r2), max(r1, r2) + 1)}
            for key in keys:
                counts[key] = counts.get(key, 0) + 1
    cells = set()
    for name in set(cells_a) | set(cells_b):
        if cells_a.get(name, (None, None))[:2] == cells_b.get(name, (None, None))[:2]:
            continue
        cells.add(name)
        for entry in (cells_a.get(name), cells_b.get(name)):
            if entry:
                key = window_of(*entry[2], args)
                counts[key] = counts.get(key, 0) + 1
    return counts, nets, cells


def window_of(x, y, args):
    return (int(x / (args.die_width / args.columns)), int(y / (args.die_height / args.rows)))


def draw_windows(folder, args):
    import klayout.db as kdb
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        fail(f"{folder}/drc holds no window GDS")
    windows = set()
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = None
        for layers in (CUT_LAYERS, METAL_LAYERS):
            for number, datatype in layers:
                index = layout.find_layer(number, datatype)
                if index is None:
                    continue
                extent = top.dbbox_per_layer(index)
                if extent.empty():
                    continue
                box = extent if box is None else box & extent
            if box is not None and not box.empty():
                break
            box = None
        if box is None or box.empty():
            fail(f"{path}: no cut layer of V1 to V3 nor metal of M2 to M5, or no common extent of them")
        windows.add(window_of(box.center().x, box.center().y, args))
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="defs", nargs="+", required=True,
                        help="the revision's final DEF and its start DEF")
    parser.add_argument("--nets", help="file of the changed nets, one a line")
    parser.add_argument("--all-nets", action="store_true", help="every net of the DEF files counts")
    parser.add_argument("--changed-shapes", action="store_true",
                        help="the two DEF files are before and after a change: the windows of what differs count")
    parser.add_argument("--draws", nargs="+", required=True, help="sign-off output folders of DRC draws")
    parser.add_argument("--die-width", type=float, required=True)
    parser.add_argument("--die-height", type=float, required=True)
    parser.add_argument("--columns", type=int, default=20)
    parser.add_argument("--rows", type=int, default=13)
    args = parser.parse_args()

    if sum((args.all_nets, bool(args.nets), args.changed_shapes)) != 1:
        fail("give one of --nets, --all-nets and --changed-shapes")
    counts = None
    if args.changed_shapes:
        if len(args.defs) != 2:
            fail("--changed-shapes needs two DEF files, before and after")
        counts, nets, cells = changed_shape_windows(args.defs[0], args.defs[1], args)
        if not counts:
            fail("the two DEF files do not differ")
        print(f"differing: {len(nets)} nets, {len(cells)} cells: " + ", ".join(sorted(cells)))
        names = set()
        what = "changed shapes"
    elif args.all_nets:
        names = None
        what = "wires"
    else:
        with open(args.nets) as handle:
            names = {line.strip() for line in handle if line.strip()}
        if not names:
            fail(f"{args.nets} names no net")
        what = "changed wires"
    changed = set(counts) if counts else set()
    wire = {}
    for def_path in ([] if counts else args.defs):
        pieces = {}
        for name, points in net_points(def_path, names, pieces).items():
            changed |= {window_of(x, y, args) for x, y in points}
        # each straight piece of wire counts in the window of its midpoint
        for name, pairs in pieces.items():
            for (x1, y1), (x2, y2) in pairs:
                key = window_of((x1 + x2) / 2, (y1 + y2) / 2, args)
                wire[key] = wire.get(key, 0.0) + abs(x2 - x1) + abs(y2 - y1)
    if not changed:
        fail(f"no net has wiring in the DEF files" if args.all_nets else "no changed net has wiring in the DEF files")

    checked = set()
    for folder in args.draws:
        windows = draw_windows(folder, args)
        hits = sorted(windows & changed)
        checked |= windows
        print(f"{folder}: {len(windows)} windows, with {what}: "
              + (", ".join(f"({c}, {r})" for c, r in hits) or "none"))
    left = sorted(changed - checked)
    print(f"windows with {what}: {len(changed)}; checked: {len(changed) - len(left)}")
    if args.all_nets:
        total = sum(wire.values())
        in_checked = sum(length for key, length in wire.items() if key in checked)
        print(f"wire in checked windows: {in_checked:.0f} of {total:.0f} um ({100.0 * in_checked / max(total, 1e-9):.1f}%)")
    if left:
        print("unchecked: " + ", ".join(
            f"({c}, {r})" + (f" {wire.get((c, r), 0.0):.0f} um" if args.all_nets else "")
            + (f" {counts[(c, r)]} shapes" if counts else "") for c, r in left))
        sys.exit(1)


if __name__ == "__main__":
    main()
