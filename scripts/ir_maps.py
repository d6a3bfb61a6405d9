#!/usr/bin/env python3
import argparse
import csv
import json
import os
import struct
import subprocess
import sys
import tempfile
import textwrap
import zlib

import numpy as np

NAME = "ir_maps"
NETS = ("VDD", "VSS")
ESTIMATE = ("ESTIMATE: macro power is assumed (4 mW per tile bank, 2.5 mW per mesh bank at 1 GHz,"
            " held at 4 mW each in the sign-off), and the macro model has no GDS.")


class InputError(Exception):
    pass


# CLOCK CELLS
# The clock cells and their drop come from check_clock_ir, which needs
# OpenROAD's odb. This part runs inside openroad -python and hands a table
# back to the plain interpreter, which draws the maps.
def clock_cells_in_openroad(args):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import odb
    import check_clock_ir

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = check_clock_ir.clock_cells(block, args.clocks.split())
    drops = {}
    for net in NETS:
        voltages = check_clock_ir.read_table(os.path.join(args.tables, f"{net}.voltage.csv"), net)
        missing = [name for name in cells if name not in voltages]
        if missing:
            raise LookupError(f"{net}: {len(missing)} clock cells have no voltage, first {missing[0]}")
        drops[net] = {name: args.supply - voltages[name] if net == "VDD" else voltages[name] for name in cells}
    with open(args.clock_cells_out, "w") as handle:
        handle.write("instance\tmaster\tx_um\ty_um\tVDD_drop_v\tVSS_drop_v\n")
        for name, master in sorted(cells.items()):
            inst = block.findInst(name)
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) / 2 / dbu
            y = (box.yMin() + box.yMax()) / 2 / dbu
            handle.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{drops['VDD'][name]!r}\t{drops['VSS'][name]!r}\n")


def clock_cells(args, work):
    out = os.path.join(work, "clock_cells.tsv")
    command = ["openroad", "-no_splash", "-no_init", "-python", "-exit", os.path.abspath(__file__),
               "--clock-cells-out", out, "--odb", args.odb, "--tables", args.tables,
               "--supply", str(args.supply), "--clocks", args.clocks]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(out):
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-5:])
        raise InputError(f"clock cells from {args.odb}: OpenROAD failed\n{tail}")
    cells = []
    with open(out) as handle:
        next(handle)
        for line in handle:
            name, master, x, y, vdd, vss = line.rstrip("\n").split("\t")
            cells.append({"name": name, "master": master, "x": float(x), "y": float(y),
                          "VDD": float(vdd), "VSS": float(vss)})
    if not cells:
        raise InputError(f"no clock cells found in {args.odb}")
    return cells


# TABLES
def read_nodes(path, net, supply):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    names, xs, ys, drops = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        try:
            header = [column.strip().lower() for column in next(reader)]
        except StopIteration:
            raise InputError(f"{path}: empty table")
        columns = {}
        for key in ("instance", "x location", "y location", "voltage"):
            if key not in header:
                raise InputError(f"{path}: no column '{key}' in the header {header}")
            columns[key] = header.index(key)
        width = len(header)
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != width:
                    raise ValueError
                volts = float(row[columns["voltage"]])
                xs.append(float(row[columns["x location"]]))
                ys.append(float(row[columns["y location"]]))
            except ValueError:
                raise InputError(f"{path}: line {number} cannot be read: {','.join(row)[:100]!r}")
            names.append(row[columns["instance"]].replace("\\", ""))
            drops.append(supply - volts if net == "VDD" else volts)
    if not drops:
        raise InputError(f"{path}: empty table (header only)")
    return names, np.array(xs), np.array(ys), np.array(drops)


def read_floorplan(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        floorplan = json.load(handle)
    width, height = floorplan["macro_size"]
    macros = []
    for macro in floorplan["macros"]:
        dx, dy = (height, width) if macro["orient"] in ("R90", "R270", "MXR90", "MYR90") else (width, height)
        macros.append((macro["x"], macro["y"], macro["x"] + dx, macro["y"] + dy))
    return floorplan, macros


def total_power(tables, net):
    path = os.path.join(tables, f"{net}.log")
    if os.path.isfile(path):
        for line in open(path):
            if line.startswith("Total power"):
                return float(line.split(":")[1].split()[0]) * 1000.0
    return None


def worst_per_cell(xs, ys, values, origin, pitch, shape):
    columns = np.clip(((xs - origin[0]) / pitch).astype(int), 0, shape[0] - 1)
    rows = np.clip(((ys - origin[1]) / pitch).astype(int), 0, shape[1] - 1)
    cell = columns * shape[1] + rows
    order = np.lexsort((values, cell))
    last = np.r_[cell[order][1:] != cell[order][:-1], True]
    worst = np.full(shape[0] * shape[1], np.nan)
    index = np.full(shape[0] * shape[1], -1)
    worst[cell[order][last]] = values[order][last]
    index[cell[order][last]] = order[last]
    return worst.reshape(shape), index.reshape(shape)


# PICTURE
# An indexed PNG: a colour ramp in the first entries, then fixed colours.
RAMP = 200
OVER, WHITE, BLACK, EMPTY, REGION = range(RAMP, RAMP + 5)
ANCHORS = [(0.0, (48, 18, 59)), (0.2, (70, 107, 227)), (0.4, (40, 187, 236)), (0.6, (50, 242, 152)),
           (0.8, (200, 239, 52)), (1.0, (250, 186, 57))]


def palette():
    colours = []
    for step in range(RAMP):
        value = step / (RAMP - 1)
        for (low, first), (high, second) in zip(ANCHORS, ANCHORS[1:]):
            if value <= high:
                share = (value - low) / (high - low)
                colours.append(tuple(round(a + share * (b - a)) for a, b in zip(first, second)))
                break
    colours += [(200, 20, 20), (255, 255, 255), (0, 0, 0), (185, 185, 185), (230, 0, 230)]
    return colours


def write_png(path, canvas, comment):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    height, width = canvas.shape
    rows = np.hstack([np.zeros((height, 1), np.uint8), canvas.astype(np.uint8)])
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", bytes(value for colour in palette() for value in colour)))
        handle.write(chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1", "replace")))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


class Text:
    # KLayout's default text generator gives the glyphs as polygons, which
    # are rasterized once per string.
    def __init__(self, scale):
        import klayout.db as db
        self.db = db
        self.generator = db.TextGenerator.default_generator()
        self.scale = scale

    def mask(self, string):
        db = self.db
        region = self.generator.text(string, 0.001, 1.0)
        grid = self.generator.line_width()
        height = self.generator.height() // grid
        columns = max(1, len(string)) * self.generator.width() // grid
        cells = region.rasterize(db.Point(0, -grid), db.Vector(grid, grid), db.Vector(grid, grid), columns, height)
        mask = np.array(cells)[::-1] > grid * grid / 2
        return np.kron(mask, np.ones((self.scale, self.scale), bool))

    def put(self, canvas, string, column, row, colour=BLACK):
        mask = self.mask(string)
        height = min(mask.shape[0], canvas.shape[0] - row)
        width = min(mask.shape[1], canvas.shape[1] - column)
        view = canvas[row:row + height, column:column + width]
        view[mask[:height, :width]] = colour
        return mask.shape[1]


def rectangle(canvas, x0, y0, x1, y1, colour, thickness=1):
    x0, x1 = sorted((max(0, x0), min(canvas.shape[1] - 1, x1)))
    y0, y1 = sorted((max(0, y0), min(canvas.shape[0] - 1, y1)))
    canvas[y0:y0 + thickness, x0:x1 + 1] = colour
    canvas[y1 - thickness + 1:y1 + 1, x0:x1 + 1] = colour
    canvas[y0:y1 + 1, x0:x0 + thickness] = colour
    canvas[y0:y1 + 1, x1 - thickness + 1:x1 + 1] = colour


def draw_map(path, net, factor, values_mv, args, floorplan, macros, title, summary, comment):
    pixels = args.pixels_per_um
    die = floorplan["die"]
    top_mv = args.scale_mv
    map_width = int(round((die[2] - die[0]) * pixels))
    map_height = int(round((die[3] - die[1]) * pixels))
    notes = textwrap.wrap(f"{ESTIMATE} Marks on the scale: the limits at x{args.factor:g} brought to this"
                          f" power. Black: macros, white: {net} bumps, magenta: clock-gate region, grey: no"
                          f" node, red: above {top_mv:g} mV. Generated by scripts/ir_maps.py.", 80)
    left, top, right, bottom = 16, 64, 360, 30 + 18 * len(notes)
    canvas = np.full((top + map_height + bottom, left + map_width + right), WHITE, np.uint8)
    text = Text(2)

    # DROP
    shape = values_mv.shape
    levels = np.full(shape, EMPTY, np.uint8)
    known = ~np.isnan(values_mv)
    scaled = np.clip(values_mv[known] / top_mv, 0.0, None)
    levels[known] = np.where(scaled > 1.0, OVER, np.minimum((scaled * (RAMP - 1)).round(), RAMP - 1))
    image = np.repeat(np.repeat(levels.T[::-1], pixels, axis=0), pixels, axis=1)
    canvas[top:top + map_height, left:left + map_width] = image[:map_height, :map_width]

    def to_pixel(x, y):
        return left + int(round((x - die[0]) * pixels)), top + map_height - 1 - int(round((y - die[1]) * pixels))

    # OUTLINES
    for x0, y0, x1, y1 in macros:
        (a, b), (c, d) = to_pixel(x0, y0), to_pixel(x1, y1)
        rectangle(canvas, a, b, c, d, BLACK, 2)
    x0, y0, x1, y1 = floorplan["gate_region"]
    (a, b), (c, d) = to_pixel(x0, y0), to_pixel(x1, y1)
    rectangle(canvas, a, b, c, d, REGION, 2)
    half = floorplan["bump_pad"] / 2
    for bump in floorplan["bumps"]:
        if bump["net"] != net:
            continue
        (a, b), (c, d) = to_pixel(bump["x"] - half, bump["y"] - half), to_pixel(bump["x"] + half, bump["y"] + half)
        rectangle(canvas, a, b, c, d, WHITE, 2)
        rectangle(canvas, a + 2, b - 2, c - 2, d + 2, BLACK, 1)
    rectangle(canvas, left - 1, top - 1, left + map_width, top + map_height, BLACK, 1)

    # SCALE
    # Every map has the same fixed scale, so that the maps at the two powers
    # compare by colour. The limits are marked on it.
    bar_left = left + map_width + 90
    for row in range(map_height):
        value = 1.0 - row / (map_height - 1)
        canvas[top + row, bar_left:bar_left + 22] = min(int(round(value * (RAMP - 1))), RAMP - 1)
    rectangle(canvas, bar_left - 1, top - 1, bar_left + 22, top + map_height, BLACK, 1)
    step = 3.0
    tick = 0.0
    while tick <= top_mv + 1e-9:
        row = top + map_height - 1 - int(round(tick / top_mv * (map_height - 1)))
        canvas[row, bar_left + 22:bar_left + 28] = BLACK
        text.put(canvas, f"{tick:4.1f} mV {100 * tick / (1000 * args.supply):4.2f}%", bar_left + 32, row - 7)
        tick += step
    for pct, label in ((args.limit_pct, f"{args.limit_pct:g}%"), (args.clock_limit_pct, f"clk {args.clock_limit_pct:g}%")):
        limit_mv = args.supply * 10 * pct * factor / args.factor
        row = top + map_height - 1 - int(round(limit_mv / top_mv * (map_height - 1)))
        canvas[row - 1:row + 1, bar_left - 6:bar_left + 28] = BLACK
        text.put(canvas, label, bar_left - 8 - 12 * len(label), row - 7)

    # LABELS
    text.put(canvas, title, left, 8)
    text.put(canvas, summary, left, 30)
    for number, line in enumerate(notes):
        text.put(canvas, line, left, top + map_height + 8 + 18 * number)
    write_png(path, canvas, comment)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", default="build/signoff/full/ir", help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--floorplan", default="build/flow/floorplan.json")
    parser.add_argument("--odb", default="build/flow/results/asap7/aachen_ldc/base/6_final.odb")
    parser.add_argument("--out", default="build/views/ir")
    parser.add_argument("--run", default="", help="run named on every figure, e.g. 'run 011'")
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--clock-limit-pct", type=float, default=2.0)
    parser.add_argument("--grid-um", type=float, default=5.0)
    parser.add_argument("--pixels-per-um", type=int, default=2)
    parser.add_argument("--scale-mv", type=float, default=24.0, help="top of the colour scale")
    parser.add_argument("--clocks", default="core_clk cfg_clk")
    parser.add_argument("--clock-cells-out", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.clock_cells_out:
        try:
            clock_cells_in_openroad(args)
        except (LookupError, OSError, ValueError, StopIteration) as error:
            print(f"{NAME}: {error}")
            return 1
        return 0

    # A failed run leaves no maps of an earlier one behind.
    for net in NETS:
        for name in (f"ir_{net}.png", f"ir_{net}_x{args.factor:g}.png", f"ir_{net}_grid.csv"):
            if os.path.isfile(os.path.join(args.out, name)):
                os.remove(os.path.join(args.out, name))
    if os.path.isfile(os.path.join(args.out, "ir_report.txt")):
        os.remove(os.path.join(args.out, "ir_report.txt"))

    try:
        for path in [os.path.join(args.tables, f"{net}.voltage.csv") for net in NETS] + [args.floorplan, args.odb]:
            if not os.path.isfile(path):
                raise InputError(f"missing file {path}")
        floorplan, macros = read_floorplan(args.floorplan)
        nodes = {net: read_nodes(os.path.join(args.tables, f"{net}.voltage.csv"), net, args.supply) for net in NETS}
        os.makedirs(args.out, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=args.out) as work:
            clocks = clock_cells(args, work)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"{NAME}: FAIL {error}")
        return 1

    run = f"{args.run}, " if args.run else ""
    source = f"Generated by scripts/ir_maps.py from {args.tables}, {args.floorplan} and {args.odb}"
    supply_mv = 1000 * args.supply
    limit_mv = supply_mv * args.limit_pct / 100
    clock_limit_mv = supply_mv * args.clock_limit_pct / 100
    die = floorplan["die"]
    report = [
        f"# {source}",
        f"Static IR drop maps{' of ' + args.run if args.run else ''}, from the sign-off IR tables",
        ESTIMATE,
        f"Supply {args.supply:.3f} V. A static drop is linear in the current, so the maps at {args.factor:g} times"
        f" the workload's power are the workload's drop times {args.factor:g}.",
        f"Limits at {args.factor:g} times: {args.limit_pct:g}% ({limit_mv:.1f} mV) everywhere,"
        f" {args.clock_limit_pct:g}% ({clock_limit_mv:.1f} mV) at every clock buffer and clock gate.",
        "Drops are of the standard-cell supply pins on M1; the macros' own pins are not in the tables.",
        ""]

    bins = (int(np.ceil(die[2] - die[0])), int(np.ceil(die[3] - die[1])))
    grid = (int(np.ceil((die[2] - die[0]) / args.grid_um)), int(np.ceil((die[3] - die[1]) / args.grid_um)))
    gates = [cell for cell in clocks if cell["master"].startswith("ICG")]
    buffers = [cell for cell in clocks if not cell["master"].startswith("ICG")]
    region = floorplan["gate_region"]
    for net in NETS:
        names, xs, ys, drops = nodes[net]
        drops_mv = 1000 * drops
        power = total_power(args.tables, net)
        worst = int(np.argmax(drops_mv))
        fine, _ = worst_per_cell(xs, ys, drops_mv, die[:2], 1.0, bins)

        # MAPS
        for factor, suffix in ((1.0, ""), (args.factor, f"_x{args.factor:g}")):
            power_text = f"{factor * power:.1f} mW" if power is not None else "power not in the log"
            title = (f"{net} static drop, {run}virus" + (f" x{factor:g} (scaled)" if factor != 1.0 else " workload")
                     + f", {power_text}, ESTIMATE")
            summary = (f"worst {factor * drops_mv[worst]:.2f} mV, {100 * factor * drops[worst] / args.supply:.2f}%"
                       f"; limits at x{args.factor:g}: {args.limit_pct:g}% all, {args.clock_limit_pct:g}% clock cells")
            draw_map(os.path.join(args.out, f"ir_{net}{suffix}.png"), net, factor, factor * fine, args, floorplan,
                     macros, title, summary, f"{source}. {ESTIMATE}")

        # GRID TABLE
        coarse, index = worst_per_cell(xs, ys, drops_mv, die[:2], args.grid_um, grid)
        with open(os.path.join(args.out, f"ir_{net}_grid.csv"), "w") as handle:
            handle.write(f"# {source}. {ESTIMATE} Each row is the worst node of one {args.grid_um:g} um cell,"
                         f" given by its lower-left corner; cells without a node (inside macros) are left out.\n")
            handle.write(f"x_um,y_um,drop_mv,drop_mv_x{args.factor:g},instance\n")
            for column in range(grid[0]):
                for row in range(grid[1]):
                    if np.isnan(coarse[column, row]):
                        continue
                    handle.write(f"{die[0] + column * args.grid_um:.1f},{die[1] + row * args.grid_um:.1f},"
                                 f"{coarse[column, row]:.3f},{args.factor * coarse[column, row]:.3f},"
                                 f"{names[index[column, row]]}\n")

        # REPORT
        # Limits are compared at the workload's power (limit / factor), as
        # check_clock_ir compares them, so that ties count alike.
        def over(value_v, limit):
            return value_v > args.supply * (limit / args.factor) / 100

        def judged(value_mv, limit):
            scaled = args.factor * value_mv
            verdict = "OVER" if over(value_mv / 1000, limit) else "within"
            return (f"{value_mv:6.2f} mV {100 * value_mv / supply_mv:5.3f}%, x{args.factor:g} {scaled:6.2f} mV"
                    f" {100 * scaled / supply_mv:5.3f}% ({verdict} {limit:g}%)")

        report.append(f"{net}" + (f" (sign-off power {power:.2f} mW)" if power is not None else ""))
        report.append(f"  nodes {len(drops)}, worst {judged(drops_mv[worst], args.limit_pct)}")
        report.append(f"  worst {args.grid_um:g} um cells (lower-left corner, worst instance):")
        flat = np.nan_to_num(coarse, nan=-1.0).ravel()
        for cell in np.argsort(-flat)[:8]:
            column, row = divmod(int(cell), grid[1])
            report.append(f"    ({die[0] + column * args.grid_um:6.1f}, {die[1] + row * args.grid_um:6.1f})"
                          f" {judged(flat[cell], args.limit_pct)} {names[index[column, row]]}")
        for kind, group in (("clock buffer or inverter", buffers), ("clock gate", gates)):
            if not group:
                report.append(f"  worst {kind}: none found")
                continue
            cell = max(group, key=lambda item: item[net])
            report.append(f"  worst {kind} of {len(group)}: {judged(1000 * cell[net], args.clock_limit_pct)}"
                          f" {cell['name']} ({cell['master']}) at ({cell['x']:.1f}, {cell['y']:.1f})")
        above = [cell for cell in clocks if over(cell[net], args.clock_limit_pct)]
        report.append(f"  clock cells over {args.clock_limit_pct:g}% at x{args.factor:g}: {len(above)} of {len(clocks)}")
        inside = (xs >= region[0]) & (xs <= region[2]) & (ys >= region[1]) & (ys <= region[3])
        region_gates = [cell for cell in gates
                        if region[0] <= cell["x"] <= region[2] and region[1] <= cell["y"] <= region[3]]
        if inside.any():
            report.append(f"  clock-gate region {region}: {int(inside.sum())} nodes, {len(region_gates)} clock gates,"
                          f" mean {drops_mv[inside].mean():.2f} mV, worst {judged(drops_mv[inside].max(), args.clock_limit_pct)}")
        else:
            report.append(f"  clock-gate region {region}: no nodes")
        report.append("")

    report.append("Files: ir_NET.png (workload power), ir_NET_x1.25.png (scaled), ir_NET_grid.csv"
                  f" ({args.grid_um:g} um cells).")
    text = "\n".join(report) + "\n"
    with open(os.path.join(args.out, "ir_report.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    print(f"{NAME}: maps, tables and report in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
