#!/usr/bin/env python3
# ============================================================================
# check_supply_pins.py : supply pins of a layout against the base's
# ============================================================================
# A speed grade takes the base's place in the core's floorplan, where the
# cluster feeds the block through the M9 straps that the base's DEF gives as
# the shapes of its supply pins (USE POWER and USE GROUND in PINS). The
# sign-off command's frozen pins item compares signal pins only, so this
# check compares every supply pin's net, use, placement and shapes, layer by
# layer, with the base's. Prints each pin and exits 1 on any difference, on
# a DEF without supply pins and on a supply pin entry it cannot read.
import argparse
import re
import sys


def supply_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_supply_pins: cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"check_supply_pins: {path} has no UNITS or PINS section")
    pins = {}
    for entry in section.group(1).split(";\n"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            if entry:
                sys.exit(f"check_supply_pins: {path}: unread PINS line: {entry[:80]}")
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        name = entry.split()[1]
        net = re.search(r"\+ NET (\S+)", entry)
        # each PORT with its placement and shapes, kept in the order given
        ports = []
        for port in re.split(r"\+ PORT", entry)[1:]:
            shapes = sorted(re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port))
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not shapes or not place:
                sys.exit(f"check_supply_pins: {path}: pin {name} has a port without shapes or placement")
            ports.append((place.groups(), tuple(shapes)))
        if not ports:
            sys.exit(f"check_supply_pins: {path}: pin {name} has no port")
        pins[name] = {"net": net.group(1) if net else None, "use": use.group(1),
                      "ports": sorted(ports)}
    if not pins:
        sys.exit(f"check_supply_pins: {path} has no supply pins")
    return int(units.group(1)), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--layout", required=True, help="the DEF to compare")
    args = parser.parse_args()
    base_units, base = supply_pins(args.base)
    units, layout = supply_pins(args.layout)
    misses = 0
    if units != base_units:
        print(f"MISS  DEF units {units}, base {base_units}")
        misses += 1
    for name in sorted(set(base) | set(layout)):
        if name not in layout:
            print(f"MISS  {name}: missing")
        elif name not in base:
            print(f"MISS  {name}: not a supply pin of the base")
        elif layout[name] != base[name]:
            old, new = base[name], layout[name]
            what = [key for key in ("net", "use") if old[key] != new[key]]
            if old["ports"] != new["ports"]:
                old_shapes = {s for p in old["ports"] for s in p[1]}
                new_shapes = {s for p in new["ports"] for s in p[1]}
                what.append(f"{len(old_shapes - new_shapes)} base shapes missing, "
                            f"{len(new_shapes - old_shapes)} shapes new, placement "
                            f"{'same' if [p[0] for p in old['ports']] == [p[0] for p in new['ports']] else 'differs'}")
            print(f"MISS  {name}: {'; '.join(what)}")
        else:
            shapes = sum(len(p[1]) for p in layout[name]["ports"])
            layers = sorted({s[0] for p in layout[name]["ports"] for s in p[1]})
            print(f"ok    {name}: net {layout[name]['net']}, {layout[name]['use'].lower()}, "
                  f"{shapes} shapes on {', '.join(layers)}, as in the base")
            continue
        misses += 1
    if misses:
        print(f"SUPPLY PINS FAIL: {misses} differences from {args.base}")
        return 1
    print(f"SUPPLY PINS PASS: {len(layout)} supply pins as in {args.base}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
