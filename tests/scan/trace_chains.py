#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

CHAINS = 16
CFG_CHAIN = 15
LENGTH_SPREAD = 0.10
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICGx")
INVERTER = re.compile(r"^(INV|CKINVDC)x")
BUFFER = re.compile(r"^(BUF|HB[0-9])x")
SCAN_OUT_GATE = re.compile(r"^AND2x")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", re.S)
PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\S+)$", re.S)
DECLARATION = ("module", "wire", "supply0", "supply1")


def read_top(path, top):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"trace: no module {top} in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        sys.exit(f"trace: module {top} has no endmodule")
    return text[start.start():end].split(";")


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("include")
parser.add_argument("--stubs", help="empty modules for cells without signal pins")
parser.add_argument("--top", default="aachen_ldc")
arguments = parser.parse_args()

# NETLIST
# Every statement must be a declaration, an assign or an instance, because a
# line skipped here could hide a scan connection.
cells = {}
sinks = defaultdict(list)
drivers = {}
forward = defaultdict(list)
backward = {}
inputs = set()
for statement in read_top(arguments.netlist, arguments.top):
    statement = statement.strip()
    if not statement or statement.split()[0] in DECLARATION:
        continue
    port = PORT.match(statement)
    if port:
        direction, high, low, name = port.groups()
        if direction == "input":
            if high is None:
                inputs.add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    inputs.add(f"{name}[{bit}]")
        continue
    assign = ASSIGN.match(statement)
    if assign:
        target, source = assign.group(1).strip(), assign.group(2).strip()
        forward[source].append(target)
        backward[target] = source
        continue
    instance = STATEMENT.match(statement)
    if not instance:
        sys.exit(f"trace: cannot parse statement '{' '.join(statement.split())[:120]}'")
    master, name, body = instance.groups()
    pins = {pin: net.strip() for pin, net in PIN.findall(body)}
    if PIN.sub("", body).replace(",", "").strip():
        sys.exit(f"trace: cannot parse the pins of {name}")
    if name in cells:
        sys.exit(f"trace: instance {name} appears twice")
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            if net in drivers:
                sys.exit(f"trace: net {net} has two drivers")
            drivers[net] = (name, pin)
        else:
            sinks[net].append((name, pin))

scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
clock_gates = {name for name, (master, _) in cells.items() if CLOCK_GATE.match(master)}
if not scan_flops:
    sys.exit("trace: no scan flops in the netlist")
for name in scan_flops:
    missing = {"CLK", "D", "SE", "SI", "QN"} - set(cells[name][1])
    if missing:
        sys.exit(f"trace: scan flop {name} has no {', '.join(sorted(missing))} pin")


# BACKWARD TRACE
# Port that drives a net through buffers, inverters and the clock pin of a
# clock gate, with the number of inversions on the way. Any other driver ends
# the trace and is returned instead of a port.
def source(net):
    inversions = 0
    for _ in range(64):
        if net in inputs:
            return net, inversions
        if net in backward:
            net = backward[net]
            continue
        if re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+", net):
            return f"constant {net}", inversions
        if net not in drivers:
            return f"undriven net {net}", inversions
        name, pin = drivers[net]
        master, pins = cells[name]
        if pin == "Y" and (INVERTER.match(master) or BUFFER.match(master)) and "A" in pins:
            inversions += bool(INVERTER.match(master))
            net = pins["A"]
        elif pin == "GCLK" and CLOCK_GATE.match(master) and "CLK" in pins:
            net = pins["CLK"]
        else:
            return f"{master} {name}", inversions
    return f"loop at {net}", inversions


# An inverted clock counts as a domain of its own, so a flop on the falling
# edge cannot pass as a core_clk flop.
def clock_of(flop):
    origin, inversions = source(cells[flop][1]["CLK"])
    return origin if inversions % 2 == 0 else f"inverted {origin}"


# FORWARD TRACE
# From a net, the chain goes on through buffers and inverters to the next SI
# pin or to an output port. Any other load is functional and ends nowhere.
def next_stops(net, inversions, repeaters, depth=0):
    if depth > 64:
        return [("loop", net, inversions, repeaters)]
    stops = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        stops.append(("port", net, inversions, repeaters))
    for target in forward.get(net, []):
        stops += next_stops(target, inversions, repeaters, depth + 1)
    for name, pin in sinks.get(net, []):
        master, pins = cells[name]
        if name in scan_flops and pin == "SI":
            stops.append(("flop", name, inversions, repeaters))
        elif pin == "A" and (INVERTER.match(master) or BUFFER.match(master)) and "Y" in pins:
            stops += next_stops(pins["Y"], inversions + bool(INVERTER.match(master)), repeaters + 1, depth + 1)
        elif pin == "A" and SCAN_OUT_GATE.match(master) and "Y" in pins and source(pins.get("B", ""))[0] == "scan_en":
            # The AND in front of a scan output passes the chain while scan_en is high.
            stops += next_stops(pins["Y"], inversions, repeaters + 1, depth + 1)
    return stops


# CHAINS
chains = []
on_chains = set()
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    repeaters = 0
    problem = None
    while True:
        stops = next_stops(net, inversions, repeaters)
        if len(stops) != 1:
            problem = f"{len(stops)} scan loads on net {net}"
            break
        kind, name, inversions, repeaters = stops[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                problem = f"ends at {name}"
            break
        if kind == "loop" or name in flops or name in on_chains:
            problem = f"meets {name} a second time"
            break
        flops.append(name)
        inversions += 1
        net = cells[name][1]["QN"]
    if not problem and not flops:
        problem = "no scan flop"
    if not problem:
        on_chains.update(flops)
    clocks = Counter(clock_of(flop) for flop in flops)
    chains.append({"flops": flops, "inversions": inversions, "repeaters": repeaters,
                   "clocks": clocks, "problem": problem})

# RESET SYNCHRONIZERS
# A scan flop whose D comes straight from a reset pin is the first stage of a
# synchronizer.
reset_ports = sorted(port for port in inputs if port.endswith("_rst_n"))
first_stages = defaultdict(list)
for flop in scan_flops:
    origin, _ = source(cells[flop][1]["D"])
    if origin in reset_ports:
        first_stages[origin].append(flop)

# REPORT
print(f"{'chain':>5}  {'clock':<9} {'flops':>5}  {'repeaters':>9}  {'inversions':>10}  last flop")
for index, chain in enumerate(chains):
    clocks = chain["clocks"]
    clock = next(iter(clocks)) if len(clocks) == 1 else "mixed" if clocks else "-"
    last = chain["flops"][-1] if chain["flops"] else "-"
    print(f"{index:>5}  {clock:<9} {len(chain['flops']):>5}  {chain['repeaters']:>9}  {chain['inversions']:>10}  {last}")
    if len(clocks) > 1:
        print(f"       clocks {', '.join(f'{name} {count}' for name, count in clocks.most_common())}")
    if chain["problem"]:
        print(f"       broken after {len(chain['flops'])} flops, {chain['problem']}")

passed = 0
failed = 0


def item(good, text):
    global passed, failed
    print(("PASS  " if good else "FAIL  ") + text)
    if good:
        passed += 1
    else:
        failed += 1


broken = [index for index, chain in enumerate(chains) if chain["problem"]]
item(not broken, f"{CHAINS - len(broken)} of {CHAINS} chains run from scan_in[i] to scan_out[i]"
     + (f", broken: {', '.join(map(str, broken))}" if broken else ""))

mixed = [index for index, chain in enumerate(chains) if len(chain["clocks"]) > 1]
item(not mixed, "no chain mixes clocks" + (f", mixed: {', '.join(map(str, mixed))}" if mixed else ""))

wrong = []
for index, chain in enumerate(chains):
    expected = "cfg_clk" if index == CFG_CHAIN else "core_clk"
    if set(chain["clocks"]) != {expected}:
        wrong.append(f"{index} ({', '.join(sorted(chain['clocks'])) or 'no flops'})")
item(not wrong, f"chains 0 to {CFG_CHAIN - 1} on core_clk and chain {CFG_CHAIN} on cfg_clk"
     + (f", wrong: {'; '.join(wrong)}" if wrong else ""))

# Lengths are compared among the chains that trace through.
intact = [len(chain["flops"]) for index, chain in enumerate(chains) if index != CFG_CHAIN and not chain["problem"]]
shortest, longest = (min(intact), max(intact)) if intact else (0, 0)
spread = (longest - shortest) / shortest if shortest else float("inf")
item(shortest > 0 and spread <= LENGTH_SPREAD,
     f"{len(intact)} intact core_clk chains {shortest} to {longest} flops, {100 * spread:.1f}% apart "
     f"(limit {100 * LENGTH_SPREAD:.0f}%)")

cfg_length = 0 if chains[CFG_CHAIN]["problem"] else len(chains[CFG_CHAIN]["flops"])
item(0 < cfg_length <= shortest, f"cfg_clk chain of {cfg_length} flops no longer than the shortest core_clk chain")

missing = [port for port in reset_ports if not first_stages[port]]
stages = {flop for flops in first_stages.values() for flop in flops}
ending = [index for index, chain in enumerate(chains) if not chain["problem"] and chain["flops"][-1] in stages]
item(bool(reset_ports) and not missing and not ending,
     f"no chain ends on one of {len(stages)} reset synchronizer first stages"
     + (f", no first stage found for {', '.join(missing)}" if missing else "")
     + (f", ending on one: {', '.join(map(str, ending))}" if ending else "")
     + ("" if reset_ports else ", no reset port found"))

item(len(on_chains) == len(scan_flops), f"{len(on_chains)} of {len(scan_flops)} scan flops on the chains")

enables = {name: source(cells[name][1].get("SE", "")) for name in scan_flops | clock_gates}
stray = sorted(name for name, origin in enables.items() if origin != ("scan_en", 0))
item(not stray, f"SE of {len(scan_flops)} scan flops and {len(clock_gates)} clock gates from scan_en"
     + (f", {len(stray)} not, such as {stray[0]} from {enables[stray[0]][0]}" if stray else ""))

others = Counter(master for name, (master, _) in cells.items()
                 if re.match(r"^(DFF|DHL|DLL|ASYNC)", master))
if others:
    print(f"trace: sequential cells off the chains: {', '.join(f'{m} {n}' for m, n in others.items())}")
print(f"trace: {passed} passed, {failed} failed")

# TESTBENCH SETTINGS
with open(arguments.include, "w") as include:
    for index, chain in enumerate(chains):
        length = 0 if chain["problem"] else len(chain["flops"])
        include.write(f"length[{index}] = {length};\n")
        include.write(f"inverted[{index}] = {chain['inversions'] % 2};\n")

# Taps, fillers and decaps have no model. 6_final.v leaves them out, but a
# netlist written with them still builds against these empty modules.
if arguments.stubs:
    masters = defaultdict(set)
    for master, pins in cells.values():
        masters[master].add(bool(pins))
    with open(arguments.stubs, "w") as stubs:
        for master, has_pins in sorted(masters.items()):
            if has_pins == {False}:
                stubs.write(f"module {master}; endmodule\n")
