#!/usr/bin/env python3
# ============================================================================
# def_splice.py : the changed nets' new wiring spliced into the edited DEF
# ============================================================================
"""Write eco.def: edited.def, in which the changed nets have their new
connections and no wiring, with each changed net's entry taken from
routed.def, where the router gave it wiring. Every other line of edited.def
is kept as it is, so the held nets keep the base's wiring byte for byte.

Stops if a changed net is missing from either file, if its connections
differ between them, if edited.def already has wiring on it, or if
routed.def has none.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"def_splice: {message}", file=sys.stderr)
    sys.exit(1)


def net_entries(lines, path):
    """Map each net of the NETS section to its (first, last) line indexes."""
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            fail(f"{path} line {index + 1}: no net entry starts here: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"{path}: the entry of {match.group(1)} does not end")
        entries[match.group(1)] = (first, index)
        index += 1
    return entries


def connections(lines, first, last):
    text = " ".join(line.strip() for line in lines[first:last + 1])
    head = text.split(" + ", 1)[0]
    return sorted(PIN.findall(head)), " + ROUTED " in f" {text} "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        fail(f"{args.nets} names no net")
    with open(args.edited) as handle:
        edited = handle.read().split("\n")
    with open(args.routed) as handle:
        routed = handle.read().split("\n")
    edited_entries = net_entries(edited, args.edited)
    routed_entries = net_entries(routed, args.routed)

    replace = {}
    for name in changed:
        if name not in edited_entries:
            fail(f"{name} is not in {args.edited}")
        if name not in routed_entries:
            fail(f"{name} is not in {args.routed}")
        old_pins, old_wired = connections(edited, *edited_entries[name])
        new_pins, new_wired = connections(routed, *routed_entries[name])
        if old_pins != new_pins:
            fail(f"{name} has other connections in {args.routed}")
        if old_wired:
            fail(f"{name} still has wiring in {args.edited}")
        if not new_wired:
            fail(f"{name} has no wiring in {args.routed}")
        first, last = routed_entries[name]
        replace[edited_entries[name][0]] = (edited_entries[name][1], routed[first:last + 1])

    out = []
    index = 0
    while index < len(edited):
        if index in replace:
            last, new_lines = replace[index]
            out.extend(new_lines)
            index = last + 1
        else:
            out.append(edited[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"def_splice: {len(replace)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
