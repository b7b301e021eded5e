#!/usr/bin/env python3
# ============================================================================
# check_views.py : completeness and sanity of a revision's hand-off views
# ============================================================================
"""Holds the views of one revision to its routed layout: every file present
and not empty, the LEF and each Liberty with every port of the DEF, the LEF
and GDS the size of the die, each Liberty at its corner's conditions, and
clock-to-output faster at FF than at TT and at TT than at SS. Exits 1 on a
miss."""

import argparse
import filecmp
import re
import sys
from pathlib import Path

import klayout.db

# Kit conditions of each corner: volts and degrees C
CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}
MODES = ("func", "shift")
CLOCK = "clk"
SIZE_TOLERANCE = 0.001
SHOWN_ARCS = ("rn_ready", "ld0_ready", "l1_drain_valid", "cm_rsp_valid")

misses = []


def judge(good, text):
    print(f"{'ok  ' if good else 'MISS'}  {text}")
    if not good:
        misses.append(text)


def fail(text):
    print(f"check_views: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_layout(path):
    """Die size in um and {port: direction} from a DEF, read up to its pins."""
    scale = die = None
    ports = {}
    in_pins = False
    try:
        with open(path) as lines:
            for line in lines:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    x0, y0, x1, y1 = map(int, re.findall(r"-?\d+", line))
                    die = (x1 - x0, y1 - y0)
                elif line.startswith("PINS"):
                    in_pins = True
                elif line.startswith("END PINS"):
                    break
                elif in_pins:
                    pin = re.match(r"\s*- (\S+) \+ NET .*?\+ DIRECTION (\w+)", line)
                    if pin:
                        ports[pin.group(1)] = pin.group(2).lower()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not (scale and die and ports):
        fail(f"{path} lacks UNITS, DIEAREA or PINS")
    return (die[0] / scale, die[1] / scale), ports


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def read_lef(path, top):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}", text, re.M | re.S)
    if not macro:
        return None, {}
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
    pins = dict(re.findall(r"^  PIN (\S+)\n\s*DIRECTION (\w+) ;", macro.group(1), re.M))
    return (size and (float(size.group(1)), float(size.group(2)))), \
        {name: way.lower() for name, way in pins.items()}


def read_liberty(path, top):
    """Library name, nominal conditions, {pin: direction} of the top cell and
    {output: latest clock-to-output at the tables' first entry}."""
    library = {"pins": {}, "clock_to_output": {}}
    stack = []
    for line in path.read_text().splitlines():
        group = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if group:
            kind, name = group.groups()
            stack.append({"kind": kind, "name": name})
            if kind == "library":
                library["name"] = name
        elif attribute and stack:
            key, value = attribute.groups()
            stack[-1][key] = value
            if len(stack) == 1 and key in ("nom_voltage", "nom_temperature", "time_unit"):
                library[key] = value
        elif re.match(r"\s*values\(", line) and stack and stack[-1]["kind"] in ("cell_rise", "cell_fall"):
            stack[-1]["first"] = float(re.search(r"values\(\s*\"\s*([-\d.eE+]+)", line).group(1))
        for _ in range(line.count("}")):
            if not stack:
                break
            closed = stack.pop()
            parents = [entry["kind"] for entry in stack]
            if parents[:2] != ["library", "cell"] or stack[1]["name"] != top:
                continue
            if closed["kind"] == "pin":
                way = closed.get("direction") or (stack[-1].get("direction") if stack[-1]["kind"] == "bus" else None)
                library["pins"][closed["name"]] = way
            elif closed["kind"] in ("cell_rise", "cell_fall") and "first" in closed:
                stack[-1].setdefault("firsts", []).append(closed["first"])
            elif closed["kind"] == "timing" and closed.get("timing_type") == "rising_edge" \
                    and closed.get("related_pin") == CLOCK and closed.get("firsts"):
                pin = stack[-1]["name"]
                latest = max(closed["firsts"])
                library["clock_to_output"][pin] = max(latest, library["clock_to_output"].get(pin, latest))
    return library


def read_spef(path):
    """Design name, ports and {net: total capacitance}."""
    design = ports = None
    nets = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                _, net, capacitance = line.split()
                nets[net] = float(capacitance)
            elif line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*PORTS"):
                ports = set()
            elif ports is not None and not nets and line.strip():
                ports.add(line.split()[0])
    return design, ports or set(), nets


def read_gds(path, top):
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    cell = layout.cell(top)
    box = cell.dbbox() if cell else None
    return tops, (box.width(), box.height()) if box else None


def verilog_ports(path, top):
    text = path.read_text()
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        return None
    ports = {}
    for way, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                           module.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{bit}]"] = way
            else:
                ports[name] = way
    return ports


def same(found, wanted, what):
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    turned = sorted(name for name in set(found) & set(wanted) if found[name] != wanted[name])
    detail = []
    if missing:
        detail.append(f"{len(missing)} missing, such as {', '.join(missing[:3])}")
    if extra:
        detail.append(f"{len(extra)} extra, such as {', '.join(extra[:3])}")
    if turned:
        detail.append(f"{len(turned)} with another direction, such as {', '.join(turned[:3])}")
    judge(not detail, f"{what}: {len(found)} ports" + (f" ({'; '.join(detail)})" if detail else ""))


def near(size, die):
    return size is not None and all(abs(a - b) <= SIZE_TOLERANCE for a, b in zip(size, die))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--sdc", nargs=2, metavar=("FUNC", "SHIFT"))
    arguments = parser.parse_args()
    prefix = arguments.views / arguments.name
    top = arguments.top

    die, ports = read_layout(arguments.layout)
    signals = {name: way for name, way in ports.items() if name not in ("VDD", "VSS")}
    print(f"layout {arguments.layout}: die {die[0]:.2f} x {die[1]:.2f} um, {len(signals)} signal ports")

    # Files
    files = [Path(f"{prefix}{suffix}") for suffix in
             [".gds", ".lef", ".v"] + [f"_{corner}.lib" for corner in CORNERS] +
             [f"_{corner}.spef" for corner in CORNERS] + [f"_{mode}.sdc" for mode in MODES]]
    for path in files:
        judge(path.is_file() and path.stat().st_size > 0, f"{path.name} present and not empty")
    present = {path.name for path in files if path.is_file() and path.stat().st_size > 0}

    def have(suffix):
        return f"{arguments.name}{suffix}" in present

    # Layout and abstract
    if have(".gds"):
        tops, size = read_gds(Path(f"{prefix}.gds"), top)
        judge(tops == [top], f"GDS top cells {', '.join(tops) or 'none'}")
        judge(near(size, die), f"GDS {top} spans {size[0]:.2f} x {size[1]:.2f} um" if size else f"GDS has no {top}")
    if have(".lef"):
        size, pins = read_lef(Path(f"{prefix}.lef"), top)
        judge(near(size, die), f"LEF {top} size {size[0]:.2f} x {size[1]:.2f} um" if size else f"LEF has no macro {top}")
        same(pins, ports, "LEF pins against the layout")
    if have(".v"):
        found = verilog_ports(Path(f"{prefix}.v"), top)
        judge(found is not None, f"netlist holds module {top}")
        if found is not None:
            same(found, signals, "netlist ports against the layout")

    # Timing models
    models = {}
    for corner, (volts, degrees) in CORNERS.items():
        if not have(f"_{corner}.lib"):
            continue
        model = read_liberty(Path(f"{prefix}_{corner}.lib"), top)
        models[corner] = model
        judge(model.get("name") == f"{arguments.name}_{corner}",
              f"{corner} Liberty library {model.get('name')}")
        voltage = float(model.get("nom_voltage", "nan"))
        temperature = float(model.get("nom_temperature", "nan"))
        judge(abs(voltage - volts) < 1e-6 and abs(temperature - degrees) < 1e-6,
              f"{corner} Liberty at {voltage} V and {temperature} C (kit {volts} V, {degrees} C)")
        judge(model.get("time_unit") == "1ps", f"{corner} Liberty time unit {model.get('time_unit')}")
        same(model["pins"], signals, f"{corner} Liberty pins against the layout")
        outputs = [name for name, way in signals.items() if way == "output"]
        timed = [name for name in outputs if name in model["clock_to_output"]]
        judge(len(timed) > len(outputs) // 2,
              f"{corner} Liberty has clock-to-output from {CLOCK} on {len(timed)} of {len(outputs)} outputs")

    # Corner order of clock-to-output
    if len(models) == len(CORNERS):
        common = sorted(set.intersection(*(set(model["clock_to_output"]) for model in models.values())))
        out_of_order = [name for name in common
                        if not models["fast"]["clock_to_output"][name]
                        < models["typical"]["clock_to_output"][name]
                        < models["slow"]["clock_to_output"][name]]
        judge(common and not out_of_order,
              f"clock-to-output FF < TT < SS on {len(common) - len(out_of_order)} of {len(common)} outputs"
              + (f", not on {', '.join(out_of_order[:3])}" if out_of_order else ""))
        print(f"      {'arc':<24} {'FF ps':>8} {'TT ps':>8} {'SS ps':>8}")
        for name in [name for name in SHOWN_ARCS if name in common]:
            times = [models[corner]["clock_to_output"][name] for corner in ("fast", "typical", "slow")]
            print(f"      {CLOCK + ' -> ' + name:<24} {times[0]:8.1f} {times[1]:8.1f} {times[2]:8.1f}")

    # Parasitics
    extractions = {}
    for corner in CORNERS:
        if not have(f"_{corner}.spef"):
            continue
        design, spef_ports, nets = read_spef(Path(f"{prefix}_{corner}.spef"))
        extractions[corner] = nets
        judge(design == top and nets, f"{corner} SPEF of {design} with {len(nets)} nets")
        missing = sorted(set(signals) - spef_ports)
        judge(not missing, f"{corner} SPEF lists {len(spef_ports)} ports"
              + (f", not {', '.join(missing[:3])}" if missing else ""))
    if len(extractions) == len(CORNERS):
        judge(len({frozenset(nets) for nets in extractions.values()}) == 1, "every SPEF holds the same nets")
        if all(nets == extractions["slow"] for nets in extractions.values()):
            print("note  every SPEF gives each net the same total capacitance")
        else:
            print("note  the SPEF files differ in net capacitance between corners")

    # Constraints
    for mode, source in zip(MODES, arguments.sdc or [None] * len(MODES)):
        if not have(f"_{mode}.sdc"):
            continue
        path = Path(f"{prefix}_{mode}.sdc")
        text = path.read_text()
        clocks = set(re.findall(r"^create_clock -name (\S+)", text, re.M))
        judge({CLOCK, "apb_pclk"} <= clocks, f"{mode} SDC creates {', '.join(sorted(clocks)) or 'no clock'}")
        if source:
            judge(filecmp.cmp(source, path, shallow=False), f"{mode} SDC equals {source}")

    if misses:
        print(f"VIEWS FAIL: {len(misses)} misses in {arguments.views}")
        sys.exit(1)
    print(f"VIEWS PASS: {arguments.views}")


if __name__ == "__main__":
    main()
