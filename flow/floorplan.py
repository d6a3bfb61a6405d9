#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048          # macro pins sit on M4 tracks when y is a multiple of this
DIE_WIDTH = 331.29        # outline fixed at RTL freeze
DIE_HEIGHT = 220.86
CORE_MARGIN = 2.16        # 40 sites, 8 rows
HALO = 2.0
CHANNEL = 10.0            # between the pin edges of a pair
TAPPED_GAP = 18.0         # narrowest gap whose rows still get taps beside the halos
WEST_STRIP = 20.0         # AXI4-Lite logic along the west edge
NW_CORNER_MIN = 30.0      # registers and BIST controller beside the bank row
GATE_REGION = 12.0        # clock-gate group at the die centre
BUMP_PITCH = 50.0
BUMP_PAD = 16.0
TILE_BANKS = 8
MESH_BANKS = 4


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def macro_size(lef):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.M)
    if not match:
        sys.exit(f"{lef}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def outline():
    rows = math.floor((DIE_HEIGHT - 2 * CORE_MARGIN) / ROW_HEIGHT + 1e-9)
    core_height = rows * ROW_HEIGHT
    # The core starts on the site grid, which initialize_floorplan keeps.
    sites = math.floor((DIE_WIDTH - 2 * CORE_MARGIN) / SITE_WIDTH + 1e-9)
    core_width = sites * SITE_WIDTH
    return DIE_WIDTH, DIE_HEIGHT, (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)


def pair_slots(kind, first, x, y, width, pair):
    # The left bank is mirrored so that both pin edges face the channel.
    left, right = pair
    return [
        {"kind": kind, "index": left, "x": x, "y": y, "orient": "MY"},
        {"kind": kind, "index": right, "x": x + width + CHANNEL, "y": y, "orient": "R0"},
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", type=pathlib.Path, required=True)
    parser.add_argument("--macro-lef", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    cells = json.loads(args.cells.read_text())
    width, height = macro_size(args.macro_lef)
    macros = TILE_BANKS + MESH_BANKS
    if cells["macros"] != macros:
        sys.exit(f"synthesis kept {cells['macros']} macros, expected {macros}")

    # OUTLINE
    macro_area = macros * width * height
    die_width, die_height, core = outline()
    core_x0, core_y0, core_x1, core_y1 = core
    utilization = (cells["cell_area_um2"] + macro_area) / ((core_x1 - core_x0) * (core_y1 - core_y0))

    # TILE BANK ROW
    # Pairs (b, b + 4) share a channel, so the two quad rows of one quad
    # column are read from one channel. The row is flush with the north and
    # east core edges and leaves the north-west corner to the registers.
    pair_width = 2 * width + CHANNEL
    row_y = snap_down(core_y1 - height, M4_PITCH)
    gap = TAPPED_GAP
    row_width = 4 * pair_width + 3 * gap
    if core_x1 - core_x0 - row_width < NW_CORNER_MIN:
        gap = 0.0
        row_width = 4 * pair_width
    row_x0 = snap_down(core_x1 - row_width, SITE_WIDTH)
    slots = []
    for column in range(4):
        x = row_x0 + column * (pair_width + gap)
        slots += pair_slots("tile", column, x, row_y, width, (column, column + 4))

    # MESH BANKS
    # Halves {0, 1} and {2, 3} each form a facing pair, back to back, flush
    # with the south edge east of the AXI4-Lite strip.
    mesh_y = snap_up(core_y0, M4_PITCH)
    mesh_x0 = snap_up(core_x0 + WEST_STRIP, SITE_WIDTH)
    for half in range(2):
        x = mesh_x0 + half * pair_width
        slots += pair_slots("mesh", half, x, mesh_y, width, (2 * half, 2 * half + 1))
    mesh_x1 = mesh_x0 + 2 * pair_width

    band = row_y - (mesh_y + height)
    if band < 2 * HALO + 4 * ROW_HEIGHT and mesh_x1 > row_x0:
        sys.exit(f"core of {core_y1 - core_y0:.1f} um is too short for the bank row over the mesh banks")

    for slot in slots:
        slot["x"] = round(snap_down(slot["x"], SITE_WIDTH), 3)
        slot["y"] = round(slot["y"], 3)

    # CLOCK-GATE GROUP
    centre_x = die_width / 2
    centre_y = die_height / 2
    gate_top = min(centre_y + GATE_REGION / 2, row_y - HALO - ROW_HEIGHT)
    gate_region = [round(centre_x - GATE_REGION / 2, 3), round(gate_top - GATE_REGION, 3),
                   round(centre_x + GATE_REGION / 2, 3), round(gate_top, 3)]

    # BUMPS
    # A 50 um checkerboard centred on the die, VDD where the column and row
    # numbers add up to an even number.
    reach_x = math.floor((centre_x - BUMP_PAD / 2) / BUMP_PITCH)
    reach_y = math.floor((centre_y - BUMP_PAD / 2) / BUMP_PITCH)
    bumps = []
    for column in range(-reach_x, reach_x + 1):
        for row in range(-reach_y, reach_y + 1):
            bumps.append({"x": round(centre_x + column * BUMP_PITCH, 3),
                          "y": round(centre_y + row * BUMP_PITCH, 3),
                          "net": "VDD" if (column + row) % 2 == 0 else "VSS"})

    # PIN SEGMENTS
    south_x0 = mesh_x1 + HALO + 4.0
    south_span = 2 * min(centre_x - south_x0, core_x1 - centre_x)
    pins = {
        "north": [round(row_x0, 3), round(core_x1, 3)],
        "east": [round(core_y0 + 4.0, 3), round(row_y - 4.0, 3)],
        "west": [round(core_y0 + 4.0, 3), round(core_y1 - 4.0, 3)],
        "south": [round(centre_x - south_span / 2, 3), round(centre_x + south_span / 2, 3)],
    }

    floorplan = {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [round(value, 3) for value in core],
        "utilization": round(utilization, 4),
        "cell_area_um2": cells["cell_area_um2"],
        "macro_area_um2": round(macro_area, 3),
        "macro_size": [width, height],
        "halo": HALO,
        "channel": CHANNEL,
        "pair_gap": gap,
        "bank_row": [round(row_x0, 3), round(row_y, 3), round(core_x1, 3), round(row_y + height, 3)],
        "macros": slots,
        "gate_region": gate_region,
        "pins": pins,
        "bump_pitch": BUMP_PITCH,
        "bump_pad": BUMP_PAD,
        "bumps": bumps,
    }

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "floorplan.json").write_text(json.dumps(floorplan, indent=2) + "\n")

    with open(args.out / "floorplan.mk", "w") as mk:
        mk.write(f"export DIE_AREA = 0 0 {die_width} {die_height}\n")
        mk.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")

    with open(args.out / "floorplan.tcl", "w") as tcl:
        tcl.write(f"set ::floorplan_die {{0 0 {die_width} {die_height}}}\n")
        tcl.write("set ::floorplan_core {" + " ".join(f"{value:.3f}" for value in core) + "}\n")
        tcl.write("set ::floorplan_bank_row {" + " ".join(str(v) for v in floorplan["bank_row"]) + "}\n")
        tcl.write("set ::floorplan_gate_region {" + " ".join(str(v) for v in gate_region) + "}\n")
        tcl.write(f"set ::floorplan_halo {HALO}\n")
        tcl.write(f"set ::floorplan_bump_pitch {BUMP_PITCH}\n")
        tcl.write(f"set ::floorplan_bump_pad {BUMP_PAD}\n")
        tcl.write(f"set ::floorplan_centre {{{round(centre_x, 3)} {round(centre_y, 3)}}}\n")
        tcl.write("set ::floorplan_macros {\n")
        for slot in slots:
            tcl.write(f"  {{{slot['kind']} {slot['index']} {slot['x']} {slot['y']} {slot['orient']}}}\n")
        tcl.write("}\n")
        tcl.write("array set ::floorplan_pins {\n")
        for side, span in pins.items():
            tcl.write(f"  {side} {{{span[0]} {span[1]}}}\n")
        tcl.write("}\n")

    print(f"die {die_width} x {die_height} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"utilization {100 * utilization:.1f}%, pair gap {gap} um, band {band:.1f} um")


if __name__ == "__main__":
    main()
