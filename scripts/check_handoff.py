#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

NAME = "check_handoff"
TOP = "aachen_ldc"
CORNERS = ("slow", "fast", "typical")
MODES = ("func", "shift")
EDGES = {"north": ("m_axi_",), "east": ("m_axis_",), "west": ("s_axil_", "irq"), "south": ("",)}
SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]

passed = failed = 0


def item(ok, text):
    global passed, failed
    print(f"{'PASS' if ok else 'FAIL'}  {text}")
    if ok:
        passed += 1
    else:
        failed += 1


def info(text):
    print(f"      {text}")


def expected_edge(name):
    for edge in ("east", "north", "west"):
        if name.startswith(EDGES[edge]):
            return edge
    return "south"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# LEF
def read_lef(path):
    text = open(path).read()
    macro = re.search(rf"\nMACRO {TOP}\n(.*?)\nEND {TOP}", text, re.S)
    if not macro:
        raise ValueError(f"no MACRO {TOP}")
    body = macro.group(1)
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", body, re.S):
        name, block = match.groups()
        shapes = []
        layer = None
        for line in block.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        use = re.search(r"USE (\w+) ;", block)
        direction = re.search(r"DIRECTION (\w+) ;", block)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else "",
                      "shapes": shapes}
    obstructions = defaultdict(list)
    obs = re.search(r"\n  OBS\n(.*?)\n  END(?:\n|$)", body, re.S)
    layer = None
    for line in (obs.group(1).splitlines() if obs else []):
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", line)
        if found:
            obstructions[layer].append(tuple(float(value) for value in found.groups()))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_lef(args, floorplan):
    path = os.path.join(args.views, f"{TOP}.lef")
    try:
        (width, height), pins, obstructions = read_lef(path)
    except (OSError, ValueError, AttributeError) as error:
        item(False, f"{path} cannot be read: {error}")
        return None
    die = floorplan["die"]
    item(abs(width - (die[2] - die[0])) < 1e-3 and abs(height - (die[3] - die[1])) < 1e-3,
         f"{TOP}.lef size {width} x {height} um, floorplan die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # PINS BY EDGE
    table = defaultdict(Counter)
    misplaced = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edges = set()
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if y1 >= height - 1e-3:
                edges.add("north")
            elif y0 <= 1e-3:
                edges.add("south")
            elif x1 >= width - 1e-3:
                edges.add("east")
            elif x0 <= 1e-3:
                edges.add("west")
            else:
                edges.add("inside")
            table[(sorted(edges)[0], bus(name))][layer] += 1
        if edges != {expected_edge(name)}:
            misplaced.append(f"{name} on {sorted(edges)}")
    signal = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    print(f"{TOP}.lef: {len(signal)} signal pins, by edge, port group and layer:")
    for edge in ("north", "east", "south", "west", "inside"):
        groups = sorted(key for key in table if key[0] == edge)
        if groups:
            total = sum(sum(table[key].values()) for key in groups)
            info(f"{edge} ({total} shapes): " + ", ".join(
                f"{group} {'/'.join(f'{layer}:{count}' for layer, count in sorted(table[(edge, group)].items()))}"
                for _, group in groups))
    item(not misplaced, f"{TOP}.lef: every signal pin on the edge of its interface ({len(misplaced)} elsewhere)")
    for line in misplaced[:10]:
        info(line)
    layers = sorted({layer for name in signal for layer, _ in pins[name]["shapes"]})
    item(all(layer in SIGNAL_LAYERS for layer in layers), f"{TOP}.lef: signal pins on {layers}, within M1 to M7")

    # OBSTRUCTIONS
    die_area = width * height
    open_area = {}
    for layer in SIGNAL_LAYERS + ["M8", "M9"]:
        covered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in obstructions.get(layer, []))
        open_area[layer] = die_area - covered
    info("obstructed share of the outline: " + ", ".join(
        f"{layer} {100 * (1 - open_area[layer] / die_area):.3f}%" for layer in open_area))
    info(f"other obstruction layers: {sorted(set(obstructions) - set(open_area))}")
    pin_area = defaultdict(float)
    for pin in pins.values():
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            pin_area[layer] += (x1 - x0) * (y1 - y0)
    gaps = [layer for layer in SIGNAL_LAYERS if open_area[layer] > pin_area[layer] + 1e-3]
    item(not gaps, f"{TOP}.lef: M1 to M7 obstructed over the whole outline apart from the pin shapes"
                   f" (more open on {gaps})")

    # SUPPLY PINS AND BUMPS
    for net in ("VDD", "VSS"):
        pin = pins.get(net)
        if pin is None:
            item(False, f"{TOP}.lef has no pin {net}")
            continue
        by_layer = Counter(layer for layer, _ in pin["shapes"])
        info(f"{net} ({pin['use']}): " + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(by_layer.items())))
        half = floorplan["bump_pad"] / 2
        bumps = [bump for bump in floorplan["bumps"] if bump["net"] == net]
        landed = [bump for bump in bumps if any(
            layer == "M9" and overlaps(shape, (bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half))
            for layer, shape in pin["shapes"])]
        item(bool(bumps) and len(landed) == len(bumps),
             f"{net}: {len(landed)} of {len(bumps)} bump pads ({floorplan['bump_pad']:g} um) land on a {net} M9 pin shape")
        other = "VSS" if net == "VDD" else "VDD"
        shorted = [bump for bump in bumps if any(
            overlaps(shape, (bump["x"] - 0.5, bump["y"] - 0.5, bump["x"] + 0.5, bump["y"] + 0.5))
            for layer, shape in pins.get(other, {"shapes": []})["shapes"] if layer == "M9")]
        item(not shorted, f"{net}: no bump centre on a {other} pin shape ({len(shorted)} found)")
        points = args.bump_points.get(net, [])
        on_pin = [point for point in points if any(
            layer == point[0] and shape[0] <= point[1] <= shape[2] and shape[1] <= point[2] <= shape[3]
            for layer, shape in pin["shapes"])]
        item(bool(points) and len(on_pin) == len(points),
             f"{net}: {len(on_pin)} of {len(points)} sign-off feed points lie on a {net} pin shape of the LEF")
        if "M8" not in by_layer:
            info(f"{net} has no M8 pin shape: the M8 mesh lies under the M8 obstruction and is reached through M9")
    return pins


# NETLIST
def check_netlist(args, pins):
    path = os.path.join(args.views, f"{TOP}.v")
    try:
        text = open(path).read()
    except OSError as error:
        item(False, f"{path} cannot be read: {error}")
        return
    header = re.search(rf"(?:^|\n)module {TOP}\s*\((.*?)\);", text, re.S)
    if not header:
        item(False, f"{path} has no module {TOP}")
        return
    ports = {name.strip().lstrip("\\") for name in header.group(1).split(",") if name.strip()}
    modules = re.findall(r"^module (\S+)", text, re.M)
    macros = len(re.findall(r"^\s*fakeram_256x128\s", text, re.M))
    info(f"{TOP}.v: {len(modules)} module(s), {len(ports)} port names, {macros} fakeram_256x128 instances")
    buses = {bus(name) for name in pins if pins[name]["use"] not in ("POWER", "GROUND")}
    item(buses <= ports, f"{TOP}.v: every LEF signal port group is a module port ({len(buses - ports)} missing)")
    item(macros == 12, f"{TOP}.v: 12 SRAM macros ({macros} found)")
    supplies = sorted(ports & {"VDD", "VSS"})
    info(f"supply ports in the netlist: {supplies or 'none'} (the supplies are implicit, as in the cells' Liberty)")


# SPEF
# The digest covers the file from *NAME_MAP on, so that files differing
# only in the header lines (date, divider) compare equal; the header is
# returned for the report.
def spef_digest(path):
    digest = hashlib.sha256()
    header = []
    nets = 0
    body = False
    with open(path, "rb") as handle:
        for line in handle:
            body = body or line.startswith(b"*NAME_MAP")
            if not body:
                header.append(line.decode(errors="replace").rstrip())
                continue
            if line.startswith(b"*D_NET "):
                nets += 1
            digest.update(line)
    return digest.hexdigest(), nets, header


def check_spef(args):
    digests = {}
    for corner in CORNERS:
        path = os.path.join(args.views, f"{TOP}_{corner}.spef")
        if not os.path.isfile(path):
            item(False, f"{path} is missing")
            continue
        digest, nets, header = spef_digest(path)
        digests[corner] = digest
        units = [line for line in header if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER"))]
        item(nets > 0, f"{TOP}_{corner}.spef: {nets} nets, {', '.join(units)}")
    if len(digests) == len(CORNERS):
        same = len(set(digests.values())) == 1
        info(f"the three SPEF files are {'identical from *NAME_MAP on' if same else 'different'}"
             f" ({'one extraction model serves every corner' if same else 'one model per corner'})")
    if args.reference_spef:
        digest, nets, header = spef_digest(args.reference_spef)
        item(digests.get("slow") == digest,
             f"{TOP}_slow.spef matches {args.reference_spef} from *NAME_MAP on ({nets} nets there)")
        own = spef_digest(os.path.join(args.views, f"{TOP}_slow.spef"))[2]
        for line in sorted(set(header) ^ set(own)):
            if not line.startswith("*DATE"):
                info(f"header differs: {line}")


# SDC
def check_sdc(args, pins):
    inputs = {bus(name) for name, pin in pins.items() if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL"}
    outputs = {bus(name) for name, pin in pins.items() if pin["direction"] == "OUTPUT" and pin["use"] == "SIGNAL"}
    for mode in MODES:
        path = os.path.join(args.views, f"{TOP}_{mode}.sdc")
        try:
            text = open(path).read()
        except OSError as error:
            item(False, f"{path} cannot be read: {error}")
            continue
        commands = Counter(re.findall(r"^(\w+)", text, re.M))
        clocks = re.findall(r"create_clock -name (\S+) -period ([0-9.]+)", text)
        generated = re.findall(r"create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\] (-divide_by \d+)", text)
        info(f"{TOP}_{mode}.sdc: clocks {clocks}, generated {generated}")
        info("commands: " + ", ".join(f"{name} {count}" for name, count in sorted(commands.items())))
        constrained_in = {bus(name) for name in re.findall(r"set_input_delay .*\[get_ports \{([^}]+)\}\]", text)}
        constrained_out = {bus(name) for name in re.findall(r"set_output_delay .*\[get_ports \{([^}]+)\}\]", text)}
        cases = re.findall(r"set_case_analysis (\d) \[get_ports \{(\w+)\}\]", text)
        fixed = {"core_clk", "cfg_clk"} | {port for _, port in cases}
        missing = sorted((inputs - fixed - constrained_in) | (outputs - constrained_out))
        item(not missing, f"{TOP}_{mode}.sdc: every signal port but the clocks and the case-analysed pins has"
                          " an input or output delay"
                          f" ({len(missing)} groups without: {missing[:6]})")
        references = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text))
        info(f"delays refer to {len(references)} register clock pin(s): {sorted(references)[:2]}")
        derates = re.findall(r"^set_timing_derate .*$", text, re.M)
        macro_derates = [line for line in derates if "fakeram" in line]
        item(bool(macro_derates), f"{TOP}_{mode}.sdc carries the macro derate ({len(macro_derates)} lines,"
                                  f" {len(derates)} derate lines in all)")
        info(f"case analysis: {cases}")


# LIBERTY
def check_liberty(args):
    insertion = {}
    for corner in CORNERS:
        path = os.path.join(args.views, f"{TOP}_{corner}.lib")
        try:
            text = open(path).read()
        except OSError as error:
            item(False, f"{path} cannot be read: {error}")
            continue
        voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+);", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+);", text)
        types = Counter(re.findall(r"timing_type : (\w+);", text))
        info(f"{TOP}_{corner}.lib: {voltage.group(1) if voltage else '?'} V, {temperature.group(1) if temperature else '?'} C,"
             f" arcs " + ", ".join(f"{name} {count}" for name, count in sorted(types.items())))
        for clock in ("core_clk", "cfg_clk"):
            block = re.search(rf'\n    pin\("{clock}"\) \{{(.*?)\n    \}}', text, re.S)
            values = {}
            if block:
                for kind in ("max_clock_tree_path", "min_clock_tree_path"):
                    arc = re.search(rf"timing_type : {kind};(.*?)\n      \}}", block.group(1), re.S)
                    if arc:
                        numbers = [float(value) for value in re.findall(r"[-0-9.]+", " ".join(
                            re.findall(r'values\("([^)]*)"\)', arc.group(1))))]
                        values[kind] = (min(numbers), max(numbers)) if numbers else None
            insertion[(corner, clock)] = values
            item(len(values) == 2 and all(values.values()),
                 f"{TOP}_{corner}.lib: {clock} insertion delay " + ", ".join(
                     f"{kind.split('_')[0]} {low:.1f} to {high:.1f} ps" for kind, (low, high) in values.items())
                 if values and all(values.values()) else f"{TOP}_{corner}.lib: {clock} has no clock tree path arcs")
    return insertion


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--floorplan", default="build/flow/floorplan.json")
    parser.add_argument("--bumps", default="signoff/bumps.toml")
    parser.add_argument("--reference-spef", help="a sign-off SPEF that the slow SPEF must equal")
    args = parser.parse_args()

    try:
        floorplan = json.load(open(args.floorplan))
        with open(args.bumps, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
        args.bump_points = {net: [(layer, x, y) for layer, x, y in points] for net, points in sources.items()}
    except (OSError, ValueError, KeyError) as error:
        item(False, f"inputs cannot be read: {error}")
        print(f"{NAME}: {passed} passed, {failed} failed")
        return 1

    pins = check_lef(args, floorplan)
    if pins is not None:
        check_netlist(args, pins)
        check_sdc(args, pins)
    check_liberty(args)
    check_spef(args)
    print(f"{NAME}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
