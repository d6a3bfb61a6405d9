#!/usr/bin/env python3
import json
import os
import re
import sys

import odb

DIE = (331.29, 220.86)    # outline fixed at RTL freeze
START_UTILIZATION = 0.54
START_TOLERANCE = 0.01    # one point, about 5,700 cells at the fixed core
CORE_CHAINS = 15          # scan_in[0] to scan_in[14]
CFG_CHAINS = 1            # scan_in[15]
CHAIN_SPREAD = 0.10
SIDES = [
    ("m_axis_*", "east"),
    ("m_axi_*", "north"),
    ("s_axil_*", "west"),
    ("irq", "west"),
    ("*_clk", "south"),
    ("*_rst_n", "south"),
    ("test_mode", "south"),
    ("scan_*", "south"),
]
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}

failures = []


def fail(message):
    failures.append(message)


def um(value):
    return value / 1000.0


def matches(name, pattern):
    return re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name)) is not None


def config_value(text, name):
    match = re.search(rf"^export {name}\s*\??=\s*(.*)$", text, re.M)
    return match.group(1).strip() if match else None


def net_driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return net.getFirstOutput()


def source_port(net, depth):
    # The input port behind a net through single-input cells and clock gates.
    for _ in range(depth):
        if net is None:
            return None
        driver = net_driver(net)
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


clock_ports = {}


def clock_port(iterm):
    net = iterm.getNet()
    key = net.getName() if net else None
    if key not in clock_ports:
        clock_ports[key] = source_port(net, 64)
    return clock_ports[key]


def check_outline(block, floorplan):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = um(die.dx()), um(die.dy())
    if abs(width - DIE[0]) > 0.005 or abs(height - DIE[1]) > 0.005:
        fail(f"die {width:.2f} x {height:.2f} um is not the fixed outline {DIE[0]} x {DIE[1]} um")
    expected = floorplan["core"]
    actual = [um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())]
    if any(abs(a - b) > 0.01 for a, b in zip(actual, expected)):
        fail(f"core {actual} differs from the floorplan {expected}")
    core_area = um(core.dx()) * um(core.dy())
    start = (floorplan["cell_area_um2"] + floorplan["macro_area_um2"]) / core_area
    cells = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not inst.getMaster().getType().startswith("CORE_WELLTAP")
                and not inst.getMaster().isFiller() and not inst.getMaster().getName().startswith("DECAP"))
    placed = (cells + floorplan["macro_area_um2"]) / core_area
    low = 100 * (START_UTILIZATION - START_TOLERANCE)
    high = 100 * (START_UTILIZATION + START_TOLERANCE)
    verdict = "FAIL" if abs(start - START_UTILIZATION) > START_TOLERANCE + 1e-9 else "PASS"
    print(f"die {width:.2f} x {height:.2f} um, utilization {100 * start:.2f}% at the floorplan "
          f"(limit {low:.1f}% to {high:.1f}%, {verdict}), {100 * placed:.1f}% placed "
          f"(without taps, fill and decap)")
    if verdict == "FAIL":
        fail(f"utilization {100 * start:.2f}% at the floorplan is outside {low:.1f}% to {high:.1f}%")


def check_macros(block, floorplan):
    core = block.getCoreArea()
    halo = round(floorplan["halo"] * 1000)
    slots = {(slot["kind"], slot["index"]): slot for slot in floorplan["macros"]}
    boxes = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        match = re.search(r"u_(tile|mesh)_bank\\?\[(\d+)\\?\]", name)
        if not match:
            fail(f"macro {name} is not a bank")
            continue
        slot = slots.pop((match.group(1), int(match.group(2))), None)
        box = inst.getBBox()
        if inst.getOrient() not in ("R0", "MY"):
            fail(f"{name} has orientation {inst.getOrient()}")
        if slot and (inst.getOrient() != slot["orient"] or abs(um(box.xMin()) - slot["x"]) > 0.001
                     or abs(um(box.yMin()) - slot["y"]) > 0.001):
            fail(f"{name} is not at its floorplan slot")
        if match.group(1) == "tile" and core.yMax() - box.yMax() >= 270:
            fail(f"{name} is not flush with the north core edge")
        if match.group(1) == "mesh" and box.yMin() - core.yMin() >= 270:
            fail(f"{name} is not flush with the south core edge")
        boxes.append(box)
    for kind, index in slots:
        fail(f"no macro for {kind} bank {index}")

    # Keep-outs: no row may reach into a macro's halo.
    for row in block.getRows():
        area = row.getBBox()
        for box in boxes:
            if (area.xMin() < box.xMax() + halo and box.xMin() - halo < area.xMax()
                    and area.yMin() < box.yMax() + halo and box.yMin() - halo < area.yMax()):
                fail(f"row {row.getName()} enters a macro keep-out")
                return

    # The clock-gate group stays in its region at the die centre.
    region = block.findRegion("clock_gates")
    if region is None:
        fail("no clock_gates region")
        return
    box = region.getBoundaries()[0]
    gates = [inst for inst in block.getInsts() if inst.getName().startswith("u_gate_")
             and inst.getMaster().getName().startswith("ICG")]
    if not gates:
        fail("no clock gates u_gate_*")
    for inst in gates:
        x, y = inst.getLocation()
        if inst.getRegion() is None and (inst.getGroup() is None or inst.getGroup().getRegion() is None):
            fail(f"clock gate {inst.getName()} is in no region")
        if not (box.xMin() - 1000 <= x <= box.xMax() + 1000 and box.yMin() - 1000 <= y <= box.yMax() + 1000):
            fail(f"clock gate {inst.getName()} lies outside its region")


def check_pins(block):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in SIDES if matches(name, pattern)), None)
        pins = bterm.getBPins()
        if side is None or not pins:
            fail(f"port {name} has no side or no pin")
            continue
        for box in pins[0].getBoxes():
            layer = box.getTechLayer().getName()
            if layer not in SIGNAL_LAYERS:
                fail(f"port {name} is on {layer}")
            actual = {box.yMax() == die.yMax(): "north", box.yMin() == die.yMin(): "south",
                      box.xMax() == die.xMax(): "east", box.xMin() == die.xMin(): "west"}.get(True)
            if actual != side:
                fail(f"port {name} is on the {actual} edge, not {side}")
            if matches(name, "*_clk") and abs((box.xMin() + box.xMax()) / 2 - middle) > 0.05 * die.dx():
                fail(f"clock pin {name} is not at the middle of the south edge")


def scan_loads(net, depth=12):
    # The SI pins behind a net, through the single-input cells (port, repair
    # and hold buffers, inverters) that the flow adds after stitching.
    loads = []
    nets = [net]
    for _ in range(depth):
        following = []
        for current in nets:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SI":
                    loads.append(iterm)
                    continue
                inst = iterm.getInst()
                inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
                outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
                if len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isSequential() \
                        and outputs[0].getNet() is not None:
                    following.append(outputs[0].getNet())
        nets = following
        if not nets:
            break
    return loads


def reaches_port(net, port, depth=12):
    # Whether a chain's last net reaches the port through single-input cells
    # and the AND that gates each scan output with scan_en (input A passes
    # the chain while input B, from scan_en, is high).
    nets = [net]
    for _ in range(depth):
        following = []
        for current in nets:
            if any(bterm.getName() == port for bterm in current.getBTerms()):
                return True
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getMaster().isSequential():
                    continue
                inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
                outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
                if len(outputs) != 1 or outputs[0].getNet() is None:
                    continue
                if len(inputs) == 1:
                    following.append(outputs[0].getNet())
                elif inst.getMaster().getName().startswith("AND2") and iterm.getMTerm().getName() == "A" \
                        and source_port(inst.findITerm("B").getNet(), 12) == "scan_en":
                    following.append(outputs[0].getNet())
        nets = following
        if not nets:
            break
    return False


def check_scan(block):
    first_stages = set()
    flops = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH"):
            flops[inst.getName()] = clock_port(inst.findITerm("CLK"))
            if (source_port(inst.findITerm("D").getNet(), 3) or "").endswith("_rst_n"):
                first_stages.add(inst.getName())
    if not flops:
        fail("no scan flops")
        return
    chains = []
    visited = set()
    for chain in range(CORE_CHAINS + CFG_CHAINS):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        clocks = set()
        last = None
        length = 0
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                break
            inst = loads[0].getInst()
            if inst.getName() in visited:
                fail(f"chain {chain} loops at {inst.getName()}")
                break
            visited.add(inst.getName())
            clocks.add(flops.get(inst.getName()))
            last = inst
            length += 1
            net = inst.findITerm("QN").getNet()
        if not reaches_port(net, f"scan_out[{chain}]"):
            fail(f"chain {chain} does not end at scan_out[{chain}]")
        if len(clocks) != 1:
            fail(f"chain {chain} mixes clocks {sorted(str(clock) for clock in clocks)}")
        if last is not None and last.getName() in first_stages:
            fail(f"chain {chain} ends on the synchronizer stage {last.getName()}")
        chains.append((clocks.pop() if len(clocks) == 1 else None, length))
    unstitched = len(flops) - len(visited)
    if unstitched:
        fail(f"{unstitched} scan flops are on no chain")

    # Core chains within 10% of each other, and the cfg_clk chain no longer
    # than any of them, so that it never sets the shift time.
    core = [length for clock, length in chains[:CORE_CHAINS] if clock == "core_clk"]
    cfg = [length for clock, length in chains[CORE_CHAINS:] if clock == "cfg_clk"]
    if len(core) != CORE_CHAINS or len(cfg) != CFG_CHAINS:
        fail(f"expected {CORE_CHAINS} core_clk chains and {CFG_CHAINS} cfg_clk chain, "
             f"found {len(core)} and {len(cfg)}")
        return
    spread = (max(core) - min(core)) / max(core)
    if spread > CHAIN_SPREAD:
        fail(f"core_clk chain lengths {min(core)} to {max(core)} differ by {100 * spread:.1f}%")
    if max(cfg) > min(core):
        fail(f"cfg_clk chain of {max(cfg)} is longer than the shortest core_clk chain ({min(core)})")
    print(f"scan: {len(visited)} flops, {CORE_CHAINS} core_clk chains of {min(core)} to {max(core)} "
          f"({100 * spread:.1f}%), cfg_clk chain of {cfg[0]}")


def check_layers(block, config):
    if config_value(config, "MAX_ROUTING_LAYER") != "M7":
        fail("MAX_ROUTING_LAYER is not M7")
    supply_layers = set()
    for name in ("VDD", "VSS"):
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None:
                    supply_layers.add(box.getTechLayer().getName())
    if not {"M8", "M9"} <= supply_layers:
        fail(f"supply straps are on {sorted(supply_layers)}, without the M8/M9 mesh")


def main():
    odb_path = os.environ["LDC_ODB"]
    floorplan = json.load(open(os.environ["LDC_FLOORPLAN"]))
    config = open(os.environ.get("LDC_CONFIG", "flow/config.mk")).read()

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()

    check_outline(block, floorplan)
    check_macros(block, floorplan)
    check_pins(block)
    check_scan(block)
    check_layers(block, config)

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
