#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

CASES_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES_DIR.parents[1]))

from model import ldc_model as ldc  # noqa: E402

# REGISTERS
SRC_BASE_LO = 0x0020
SRC_BASE_HI = 0x0024
SRC_STRIDE = 0x0028
SRC_SIZE = 0x002C
OUT_SIZE = 0x0030
STRIPE_WIDTH = 0x0034
MESH_GEOMETRY = 0x0038
STRENGTH_R = 0x003C
STRENGTH_G = 0x0040
STRENGTH_B = 0x0044
FRAME_CMD = 0x0048
MESH_WINDOW = 0x8000
MESH_HALF_SPAN = 0x2000

END_BLOCK = "FFFFFFFFFFFF"
END_BLOCK_ALL_FRAMES = "FFFE00000000"


@dataclass
class Frame:
    params: ldc.FrameParams
    mesh: list                       # 128-bit words of the frame's half


@dataclass
class Case:
    name: str
    blocks: list                     # each block is a list of frames
    mesh_file: bool = False
    invert_parity: bool = False      # write wrong parity bits, the block recomputes them
    needs_conflicts: bool = False
    needs_windows: bool = False      # pairs one and two tiles apart both ways, in x and in y
    fetch_once: bool = False         # the replacement rules let every tile be fetched once


# MESH CONSTRUCTION

def noise(a, b, seed):
    """Deterministic values in [0, 1) from the source pixel hash."""
    return ldc.source_pixel(a, b, seed) / float(1 << 30)


def build_mesh(columns, rows, pitch_x_log2, pitch_y_log2, mapping, shading=None, first_column=0):
    """Mesh words for a mapping from output to source coordinates, in pixels.
    With first_column, the words hold that column of a larger mesh and the
    columns to its right."""
    pitch_x = 1 << pitch_x_log2
    pitch_y = 1 << pitch_y_log2
    row, column = np.mgrid[0:rows, first_column:first_column + columns]
    vx = column * pitch_x - (row & 1) * (pitch_x // 2)
    vy = row * pitch_y
    sx, sy = mapping(vx.astype(float), vy.astype(float))
    dx = np.floor(16 * (sx - vx) + 0.5).astype(np.int64)
    dy = np.floor(16 * (sy - vy) + 0.5).astype(np.int64)
    if shading is None:
        gains = [np.ones(vx.shape)] * 3
    else:
        gains = shading(vx, vy, sx, sy)
    gains = [np.floor(256 * g + 0.5).astype(np.int64) for g in gains]
    vertices = [[ldc.pack_vertex(int(dx[r, c]), int(dy[r, c]), int(gains[0][r, c]),
                                 int(gains[1][r, c]), int(gains[2][r, c]))
                 for c in range(columns)] for r in range(rows)]
    return ldc.pack_mesh(vertices)


def radial(center_x, center_y, scale, k1, k2=0.0, radius=1.0, shift=(0.0, 0.0)):
    """Polynomial radial mapping, scale * (1 + k1 rho^2 + k2 rho^4)."""
    def mapping(x, y):
        u = x - center_x
        v = y - center_y
        rho2 = (u * u + v * v) / (radius * radius)
        factor = scale * (1 + k1 * rho2 + k2 * rho2 * rho2)
        return center_x + u * factor + shift[0], center_y + v * factor + shift[1]
    return mapping


def vignetting(center_x, center_y, radius, coefficients):
    """Gains 1 + a rho^2 + b rho^4 per channel, rho taken at the source point."""
    def shading(vx, vy, sx, sy):
        gains = []
        for a, b in coefficients:
            rho2 = ((sx - center_x) ** 2 + (sy - center_y) ** 2) / (radius * radius)
            gains.append(1 + a * rho2 + b * rho2 * rho2)
        return gains
    return shading


def identity(x, y):
    return x, y


def random_gains(seed, low, high):
    def shading(vx, vy, sx, sy):
        return [low + (high - low) * noise(vx + 256, vy + 256, seed + c) for c in range(3)]
    return shading


# REFERENCE FISHEYE MESH
# Equidistant fisheye (r_d = f * theta) corrected to a rectilinear view with
# the same focal length, so the displacement is zero at the optical centre
# and largest in the corners.

FISHEYE_WIDTH = 3840
FISHEYE_HEIGHT = 2160
FISHEYE_CENTER = (1926.0, 1074.5)
FISHEYE_FOCAL = 1800.0
FISHEYE_PITCH_LOG2 = 7
FISHEYE_COLUMNS = 32
FISHEYE_ROWS = 19

# Average shading mesh per channel (1 + a rho^2 + b rho^4, rho at the sensor
# point over the half diagonal), and one unit's adaptation: a shift of the
# mesh per channel in source pixels and a scale per channel, which goes to
# the strength registers.
SHADING_RADIUS = 2203.0
SHADING_AVERAGE = ((0.95, 0.55), (0.80, 0.45), (0.88, 0.50))
SHADING_SHIFT = ((24.0, -16.0), (12.0, -8.0), (18.0, -20.0))
SHADING_SCALE = (1.06, 1.00, 0.94)


def fisheye_mapping(x, y):
    u = x - FISHEYE_CENTER[0]
    v = y - FISHEYE_CENTER[1]
    radius = np.hypot(u, v)
    theta = np.arctan(radius / FISHEYE_FOCAL)
    ratio = np.where(radius > 0, FISHEYE_FOCAL * theta / np.maximum(radius, 1e-9), 1.0)
    return FISHEYE_CENTER[0] + u * ratio, FISHEYE_CENTER[1] + v * ratio


def fisheye_shading(vx, vy, sx, sy):
    gains = []
    for (a, b), (shift_x, shift_y) in zip(SHADING_AVERAGE, SHADING_SHIFT):
        u = sx - shift_x - FISHEYE_CENTER[0]
        v = sy - shift_y - FISHEYE_CENTER[1]
        rho2 = (u * u + v * v) / (SHADING_RADIUS * SHADING_RADIUS)
        gains.append(1 + a * rho2 + b * rho2 * rho2)
    return gains


def fisheye_mesh(columns=FISHEYE_COLUMNS, first_column=0):
    return build_mesh(columns, FISHEYE_ROWS, FISHEYE_PITCH_LOG2, FISHEYE_PITCH_LOG2,
                      fisheye_mapping, fisheye_shading, first_column)


def fisheye_strengths():
    return {"strength_" + c: int(math.floor(256 * s + 0.5))
            for c, s in zip("rgb", SHADING_SCALE)}


# CASES

def case_smoke():
    camera_a = ldc.SourceFrame(base=0x01_2000_0000, stride=256, width=64, height=32,
                               seed=0x00005A01)
    camera_b = ldc.SourceFrame(base=0x02_6400_0000, stride=320, width=64, height=32,
                               seed=0x00005A02)
    mesh_a = build_mesh(7, 3, 4, 4,
                        radial(32.0, 16.0, 1.05, -0.07, radius=36.0, shift=(-0.6, 0.4)),
                        vignetting(32.0, 16.0, 36.0, ((0.30, 0.05), (0.22, 0.04), (0.26, 0.05))))
    mesh_b = build_mesh(6, 3, 4, 4,
                        radial(31.0, 17.0, 0.97, 0.06, radius=36.0, shift=(0.8, -0.3)),
                        vignetting(31.0, 17.0, 36.0, ((0.20, 0.10), (0.15, 0.05), (0.25, 0.00))))
    frame_a = ldc.FrameParams(camera_a, 64, 32, 64, 4, 4, 7, 0,
                              strength_r=0x100, strength_g=0x0F0, strength_b=0x118)
    frame_b = ldc.FrameParams(camera_b, 64, 32, 32, 4, 4, 6, 1,
                              strength_r=0x0E8, strength_g=0x100, strength_b=0x124)
    return Case("smoke", [[Frame(frame_a, mesh_a), Frame(frame_b, mesh_b)]])


def case_hits():
    # Four times magnification, mirrored at x = 63.5 so that both stripes
    # draw on the same few tiles.
    def mapping(x, y):
        folded = np.minimum(x, 127.0 - x)
        return folded / 4 + 24.125, y / 4 + 16.125

    source = ldc.SourceFrame(base=0x03_0000_0000, stride=512, width=128, height=64,
                             seed=0x00001F17)
    mesh = build_mesh(18, 9, 3, 3, mapping,
                      vignetting(40.0, 24.0, 30.0, ((0.10, 0.0), (0.08, 0.0), (0.12, 0.0))))
    params = ldc.FrameParams(source, 128, 64, 64, 3, 3, 18, 1)
    return Case("hits", [[Frame(params, mesh)]])


# Full-height stripes of the reference frame at its left edge, its middle and
# its right edge, each run as a frame of its own.
FISHEYE_STRIPES = (0, 1792, 3712)
FISHEYE_STRIPE_WIDTH = 128

# A 16-bit dx holds at most 2,047 pixels, so a stripe's mesh carries at most
# this much of its offset from the left edge, and the source base the rest.
# The base must stay more than a tile column left of the stripe's source
# points, because probes are clipped to the source frame.
FISHEYE_STRIPE_DX = 1792


def offset_mesh(words, dx_pixels):
    """The mesh words with every vertex's dx grown by a whole number of pixels."""
    shifted = []
    for word in words:
        value = 0
        for part in range(2):
            dx, dy, gain_r, gain_g, gain_b = ldc.unpack_vertex(word >> (64 * part) & ((1 << 64) - 1))
            value |= ldc.pack_vertex(dx + 16 * dx_pixels, dy, gain_r, gain_g, gain_b) << (64 * part)
        shifted.append(value)
    return shifted


def fisheye_stripe(left, source_frames):
    """Output columns left to left + 127 of the reference frame as a frame of
    its own. Its vertices are those of the reference mesh from column
    left / 128 on, odd rows offset as there, and every source point is the
    reference frame's. Part of the offset is in dx and the rest moves the
    source base, by a multiple of 16 pixels, so the stripe reads the same
    tiles at the same alignment."""
    first_column = left >> FISHEYE_PITCH_LOG2
    columns = ((FISHEYE_STRIPE_WIDTH - 1) >> FISHEYE_PITCH_LOG2) + 3
    dx_pixels = min(left, FISHEYE_STRIPE_DX)
    base_pixels = left - dx_pixels
    source = source_frames[base_pixels]
    params = ldc.FrameParams(source, FISHEYE_STRIPE_WIDTH, FISHEYE_HEIGHT, FISHEYE_STRIPE_WIDTH,
                             FISHEYE_PITCH_LOG2, FISHEYE_PITCH_LOG2, columns, 1,
                             **fisheye_strengths())
    return Frame(params, offset_mesh(fisheye_mesh(columns, first_column), dx_pixels))


def case_fisheye():
    source = ldc.SourceFrame(base=0x04_0000_0000, stride=4 * FISHEYE_WIDTH,
                             width=FISHEYE_WIDTH, height=FISHEYE_HEIGHT, seed=0x0000F15E)
    params = ldc.FrameParams(source, 128, 96, 128, FISHEYE_PITCH_LOG2, FISHEYE_PITCH_LOG2,
                             FISHEYE_COLUMNS, 0, **fisheye_strengths())

    # A stripe whose source base is moved reads a source frame of its own,
    # because the memory model's pixels follow each frame's base.
    moved = ldc.SourceFrame(base=0x04_4000_0000 + 4 * (FISHEYE_STRIPES[-1] - FISHEYE_STRIPE_DX),
                            stride=4 * FISHEYE_WIDTH, width=FISHEYE_WIDTH, height=FISHEYE_HEIGHT,
                            seed=0x0000F160)
    source_frames = {0: source, FISHEYE_STRIPES[-1] - FISHEYE_STRIPE_DX: moved}
    stripes = [[fisheye_stripe(left, source_frames)] for left in FISHEYE_STRIPES]

    # Source scale near one at pitch 8 with a displacement that grows along
    # and across the lines, so that every mesh word of a line holds other
    # values and a probe built from the wrong word misses the lanes' tiles.
    def shear(x, y):
        return x + 96.0 + 0.5 * y, y + 24.0 + 0.25 * x

    sheared_source = ldc.SourceFrame(base=0x04_8000_0000, stride=1024, width=256, height=128,
                                     seed=0x0000F15F)
    sheared_mesh = build_mesh(19, 9, 3, 3, shear,
                              vignetting(64.0, 32.0, 80.0, ((0.15, 0.0), (0.10, 0.0), (0.20, 0.0))))
    sheared = ldc.FrameParams(sheared_source, 128, 64, 64, 3, 3, 19, 1)
    return Case("fisheye", [[Frame(params, fisheye_mesh())]] + stripes + [[Frame(sheared, sheared_mesh)]],
                mesh_file=True)


def case_virus():
    # Two-to-one in x with half-pixel offsets: each pair reads three quad
    # columns, and the fills run at the port's full rate.
    def mapping(x, y):
        return 2 * x + 1.5, y + 0.5

    source = ldc.SourceFrame(base=0x05_8000_0000, stride=2048, width=288, height=72,
                             seed=0x00000B17)
    mesh = build_mesh(6, 5, 5, 4, mapping, random_gains(0x0000B170, 0.75, 1.25))
    params = ldc.FrameParams(source, 128, 64, 64, 5, 4, 6, 0,
                             strength_r=0x0F7, strength_g=0x109, strength_b=0x0FD)
    return Case("virus", [[Frame(params, mesh)]])


def case_conflicts():
    # A rotation of 8.5 degrees (rows slope 0.15) at the top row of vertices,
    # turning to 65 degrees with 1.7 times minification from the next row on.
    # Where rows slope more than 1, lanes 0 and 1 are two source rows apart
    # and need quads (qx, qy) and (qx, qy + 2), one bank at two indices.
    def mapping(x, y):
        blend = np.clip(y / 16.0, 0.0, 1.0)
        angle = np.radians(8.5 + 56.5 * blend)
        scale = 1.0 + 0.7 * blend
        u = x - 32.0
        v = y - 8.0
        return (80.0 + scale * (u * np.cos(angle) - v * np.sin(angle)),
                48.0 + scale * (u * np.sin(angle) + v * np.cos(angle)))

    source = ldc.SourceFrame(base=0x06_2000_0000, stride=704, width=160, height=128,
                             seed=0x0000C0F1)
    mesh = build_mesh(6, 3, 4, 4, mapping)
    params = ldc.FrameParams(source, 64, 32, 64, 4, 4, 6, 1)

    # Vertices scattered by up to 450 source pixels in x and 10 in y at
    # pitch 8, so the two pixels of a pair land up to about 110 pixels apart.
    # The lanes then lie one, two or more tile columns apart in both
    # directions, within one tile row or two, at either parity of the tile
    # column.
    def scatter(x, y):
        return (512.0 + 900.0 * (noise(x + 64, y + 64, 0x5CA9) - 0.5),
                32.0 + 0.5 * y + 20.0 * (noise(x + 64, y + 64, 0x5CAA) - 0.5))

    scattered_source = ldc.SourceFrame(base=0x06_4000_0000, stride=4096, width=1024, height=64,
                                       seed=0x0000C0F2)
    scattered_mesh = build_mesh(7, 4, 3, 3, scatter, random_gains(0x0000C0F3, 0.5, 1.5))
    scattered = ldc.FrameParams(scattered_source, 32, 24, 16, 3, 3, 7, 0,
                                strength_r=0x0F3, strength_g=0x10D, strength_b=0x100)

    # The same turned on its side: up to 125 pixels in y and 5 in x, so the
    # lanes lie one, two or more tile rows apart within one tile column or two.
    def scatter_down(x, y):
        return (32.0 + 0.5 * x + 10.0 * (noise(x + 64, y + 64, 0x5CB3) - 0.5),
                128.0 + 250.0 * (noise(x + 64, y + 64, 0x5CB4) - 0.5))

    tall_source = ldc.SourceFrame(base=0x06_8000_0000, stride=256, width=64, height=256,
                                  seed=0x0000C0F4)
    tall_mesh = build_mesh(7, 4, 3, 3, scatter_down, random_gains(0x0000C0F5, 0.5, 1.5))
    tall = ldc.FrameParams(tall_source, 32, 24, 16, 3, 3, 7, 1)
    return Case("conflicts", [[Frame(params, mesh)], [Frame(scattered, scattered_mesh)],
                              [Frame(tall, tall_mesh)]],
                needs_conflicts=True, needs_windows=True)


def case_stall():
    source = ldc.SourceFrame(base=0x07_0000_0000, stride=4 * FISHEYE_WIDTH + 256,
                             width=FISHEYE_WIDTH, height=FISHEYE_HEIGHT, seed=0x00005A11)
    params = ldc.FrameParams(source, 64, 32, 32, FISHEYE_PITCH_LOG2, FISHEYE_PITCH_LOG2,
                             FISHEYE_COLUMNS, 1, **fisheye_strengths())
    return Case("stall", [[Frame(params, fisheye_mesh())]])


def case_resets():
    first_source = ldc.SourceFrame(base=0x08_4000_0000, stride=384, width=96, height=48,
                                   seed=0x00000E51)
    second_source = ldc.SourceFrame(base=0x09_0000_0000, stride=320, width=80, height=40,
                                    seed=0x00000E52)

    def rotation(x, y):
        angle = np.radians(3.0)
        u = x - 32.0
        v = y - 16.0
        return (48.0 + 1.2 * (u * np.cos(angle) - v * np.sin(angle)),
                24.0 + 1.2 * (u * np.sin(angle) + v * np.cos(angle)))

    first_mesh = build_mesh(3, 2, 6, 5, rotation,
                            vignetting(48.0, 24.0, 50.0, ((0.3, 0.0), (0.2, 0.0), (0.1, 0.0))))
    second_mesh = build_mesh(13, 3, 3, 4,
                             radial(40.0, 20.0, 1.0, -0.05, radius=40.0, shift=(4.0, 2.25)),
                             random_gains(0x0000E520, 0.9, 1.1))
    first = ldc.FrameParams(first_source, 64, 32, 64, 6, 5, 3, 0,
                            strength_r=0x101, strength_g=0x0FF, strength_b=0x100)
    second = ldc.FrameParams(second_source, 64, 32, 24, 3, 4, 13, 1,
                             strength_r=0x0C0, strength_g=0x140, strength_b=0x100)
    return Case("resets", [[Frame(first, first_mesh)], [Frame(second, second_mesh)]])


def case_errors():
    source = ldc.SourceFrame(base=0x0A_C000_0000, stride=256, width=64, height=32,
                             seed=0x0000E770)
    mesh = build_mesh(5, 5, 5, 3,
                      radial(32.0, 16.0, 0.95, -0.04, radius=36.0, shift=(0.5, 0.25)),
                      vignetting(32.0, 16.0, 36.0, ((0.2, 0.0), (0.2, 0.0), (0.2, 0.0))))
    params = ldc.FrameParams(source, 64, 32, 64, 5, 3, 5, 0)
    return Case("errors", [[Frame(params, mesh)]])


def case_registers():
    # 17 rows of 60 vertices (1,020, 510 words). The frame is tall enough to
    # use every row, so it reads words on both sides of word 256.
    def mapping(x, y):
        return (x + 20.0 + 3.0 * np.sin(y / 9.0) + 0.03 * y,
                y + 12.0 + 2.0 * np.cos(x / 7.0))

    source = ldc.SourceFrame(base=0x0B_0400_0000, stride=1024, width=240, height=160,
                             seed=0x00000A1E)
    mesh = build_mesh(60, 17, 3, 3, mapping, random_gains(0x00000A10, 0.5, 1.5))
    params = ldc.FrameParams(source, 64, 128, 64, 3, 3, 60, 1,
                             strength_r=0x100, strength_g=0x0C0, strength_b=0x180)
    return Case("registers", [[Frame(params, mesh)]], mesh_file=True, invert_parity=True)


def case_hazards():
    # Source points leave the frame on all four sides (scale 1.6 about the
    # centre), so every edge is clamped and the probes must be clipped.
    def spread(x, y):
        return 1.6 * (x - 32.0) + 32.3, 1.6 * (y - 24.0) + 20.2

    edges_source = ldc.SourceFrame(base=0x0C_0000_0000, stride=320, width=64, height=48,
                                   seed=0x0000ED6E)
    edges = ldc.FrameParams(edges_source, 64, 48, 64, 4, 4, 6, 0,
                            strength_r=0x100, strength_g=0x0F8, strength_b=0x108)
    edges_mesh = build_mesh(6, 5, 4, 4, spread, random_gains(0x0000ED60, 0.8, 1.2))

    # A frame only eight pixels wide, one stripe.
    def shift(x, y):
        return x + 9.25, y + 5.5

    narrow = ldc.FrameParams(edges_source, 8, 16, 8, 3, 3, 3, 1)
    narrow_mesh = build_mesh(3, 3, 3, 3, shift)

    # The left half magnifies eight times, so both lanes read one quad for
    # about eight cycles and every bank of its 2 x 2 block for longer. The
    # right half takes two source rows per line from fresh tiles, so fills
    # run all the time.
    def magnify(x, y):
        right = x >= 60.0
        return (np.where(right, 100.0 + 2.0 * (x - 64.0), 10.3 + x / 8.0),
                np.where(right, 2.0 * y, 10.3 + y / 8.0))

    magnified_source = ldc.SourceFrame(base=0x0D_0000_0000, stride=1024, width=256, height=128,
                                       seed=0x0000A6A1)
    magnified = ldc.FrameParams(magnified_source, 128, 64, 128, 3, 3, 18, 0,
                                strength_r=0x0F0, strength_g=0x100, strength_b=0x110)
    magnified_mesh = build_mesh(18, 9, 3, 3, magnify)

    # No displacement at 144 x 544 with 128-pixel stripes. The second stripe
    # (x = 128 to 143) uses tile column 8 only, while its widened probes reach
    # column 7 on every one of its 68 tile rows, more rows than tag entries.
    tall_source = ldc.SourceFrame(base=0x0E_0000_0000, stride=576, width=144, height=544,
                                  seed=0x0000BA11)
    tall = ldc.FrameParams(tall_source, 144, 544, 128, 7, 7, 4, 1)
    tall_mesh = build_mesh(4, 6, 7, 7, identity)

    # Two frames of one geometry queued together. The source is wider and
    # taller than the output, so the lookahead fetches tiles that no pixel
    # reads (column 6 and row 8), and the testbench delays the last burst of
    # tile (6, 8) of the first frame.
    tail_first = ldc.SourceFrame(base=0x0F_0000_0000, stride=640, width=160, height=80,
                                 seed=0x00007A11)
    tail_second = ldc.SourceFrame(base=0x0F_4000_0000, stride=640, width=160, height=80,
                                  seed=0x00007A12)
    tail_mesh = build_mesh(4, 3, 7, 7, identity)
    first = ldc.FrameParams(tail_first, 96, 64, 96, 7, 7, 4, 0)
    second = ldc.FrameParams(tail_second, 96, 64, 96, 7, 7, 4, 1,
                             strength_r=0x0E0, strength_g=0x120, strength_b=0x100)
    return Case("hazards", [[Frame(edges, edges_mesh)], [Frame(narrow, narrow_mesh)],
                            [Frame(magnified, magnified_mesh)], [Frame(tall, tall_mesh)],
                            [Frame(first, tail_mesh), Frame(second, tail_mesh)]])


def case_handover():
    # Narrow first frames whose lookahead is still inside a line when the
    # frame completes, each followed by a one-beat frame from the other half.
    # The second frame's mesh fills only words 0 to 3 of half 1. Which first
    # frames leave the lookahead behind depends on the memory latency, and
    # these do at 20 cycles.
    source = ldc.SourceFrame(base=0x00_0400_0000, stride=512, width=128, height=64,
                             seed=0x00004A0D)
    second = Frame(ldc.FrameParams(source, 2, 1, 2, 3, 3, 3, 1), build_mesh(3, 2, 3, 3, identity))
    firsts = [(22, 136, 4, 3, 7), (18, 67, 4, 4, 6), (10, 123, 10, 3, 7)]
    blocks = []
    for width, height, stripe, pitch_x_log2, pitch_y_log2 in firsts:
        params = ldc.FrameParams(source, width, height, stripe, pitch_x_log2, pitch_y_log2,
                                 ((width - 1) >> pitch_x_log2) + 3, 0)
        mesh = build_mesh(params.mesh_columns, params.mesh_rows(), pitch_x_log2, pitch_y_log2,
                          identity)
        blocks += [[Frame(params, mesh)], [second]]
    return Case("handover", blocks)


def case_wide():
    # Lines of 4,090 and 4,094 pixels from one tile, the widest stripes that
    # STRIPE_WIDTH allows.
    source = ldc.SourceFrame(base=0x01_0000_0000, stride=64, width=16, height=8,
                             seed=0x0000A1DE)
    mesh = build_mesh(258, 2, 4, 3, identity)
    single = ldc.FrameParams(source, 4090, 1, 4090, 4, 3, 258, 0)
    double = ldc.FrameParams(source, 4094, 1, 4092, 4, 3, 258, 0)
    return Case("wide", [[Frame(single, mesh)], [Frame(double, mesh)]])


def case_probes():
    # Lines 0 and 8 of a 2,048-pixel stripe, the lead that the raster waits
    # for, read 41 tile columns each and probe two tile rows each, about 164
    # tiles against 64 entries.
    def spread(x, y):
        return 4.5 + 0.3125 * x, 0.5 + 2.0 * y

    lead_source = ldc.SourceFrame(base=0x01_4000_0000, stride=2752, width=672, height=32,
                                  seed=0x0000BEAD)
    lead = ldc.FrameParams(lead_source, 2048, 9, 2048, 4, 3, 131, 0)
    lead_mesh = build_mesh(131, 3, 4, 3, spread)

    # The last line, 16, is a sampled line, so its probes reach into tile row
    # 1, which no pixel reads. Lines 0 to 8 read three tile columns, and the
    # lines after them widen to 41 columns on line 16, so the last lines need
    # more entries than the tag store holds. A frame of the other half is
    # queued behind it.
    def widen(x, y):
        blend = np.clip((y - 8.0) / 8.0, 0.0, 1.0)
        return 4.0 + x * (0.125 + 2.375 * blend), 0.5 + y / 16.0

    tail_source = ldc.SourceFrame(base=0x01_5000_0000, stride=2752, width=672, height=16,
                                  seed=0x0000BEAE)
    tail = ldc.FrameParams(tail_source, 256, 17, 256, 3, 3, 34, 0)
    tail_mesh = build_mesh(34, 4, 3, 3, widen)
    queued_source = ldc.SourceFrame(base=0x01_6000_0000, stride=256, width=64, height=16,
                                    seed=0x0000BEAF)
    queued = ldc.FrameParams(queued_source, 64, 16, 64, 4, 4, 7, 1,
                             strength_r=0x0F0, strength_g=0x100, strength_b=0x110)
    queued_mesh = build_mesh(7, 2, 4, 4, identity)
    return Case("probes", [[Frame(lead, lead_mesh)],
                           [Frame(tail, tail_mesh), Frame(queued, queued_mesh)]])


def case_victims():
    # Three source tile rows and 90 tile columns. Lines 0 to 31 read tile
    # columns 0 to 19 of all three rows at five source pixels per output
    # pixel, so about one tile column in five lies between the lookahead's
    # samples, while the rows read swing from row 2 to row 0 and back. Lines
    # 32 to 55 then narrow to tile columns 20 and 21 of row 2, and from line
    # 64 on every line reads the 64 tiles of columns 20 to 51 in rows 1 and 2
    # within its first 56 pixels.
    def mapping(x, y):
        row = np.floor(y / 8.0 + 0.5)
        spread = np.minimum(5.0 * x + 2.0 + np.where(row % 2 == 1, 12.0, 0.0), 310.0)
        fold = np.interp(x, [-8.0, 40.0, 48.0, 56.0, 136.0], [231.0, 818.0, 818.0, 329.0, 344.0])
        sx = np.select([row <= 3, row == 4, row <= 7], [spread, 308.0 + 0.0 * x, 329.0 + 13.0 * x / 127.0],
                       fold)
        sy = np.select([row <= 3, row == 4, row <= 7], [np.where(row % 2 == 1, 2.0, 20.0), 20.0, 16.5],
                       15.5)
        return sx, sy

    source = ldc.SourceFrame(base=0x01_7000_0000, stride=5760, width=1440, height=24,
                             seed=0x0000F1C7)
    mesh = build_mesh(18, 11, 3, 3, mapping)
    params = ldc.FrameParams(source, 128, 80, 128, 3, 3, 18, 0)

    def sparse(x, y):
        return 11.0 * x + 9.0, 2.5 + 0.0 * y

    sparse_source = ldc.SourceFrame(base=0x01_7400_0000, stride=2048, width=512, height=16,
                                    seed=0x0000F1C8)
    sparse_mesh = build_mesh(10, 3, 3, 3, sparse)
    sparse_params = ldc.FrameParams(sparse_source, 64, 16, 64, 3, 3, 10, 1)
    return Case("victims", [[Frame(params, mesh)], [Frame(sparse_params, sparse_mesh)]], fetch_once=True)


CASES = [case_smoke, case_hits, case_fisheye, case_virus, case_conflicts,
         case_stall, case_resets, case_errors, case_registers, case_hazards,
         case_handover, case_wide, case_probes, case_victims]


# FILES

def write_line(address, data):
    return "%04X%08X" % (address, data & ldc.MASK32)


def mesh_writes(frame, invert_parity):
    base = MESH_WINDOW + MESH_HALF_SPAN * frame.params.mesh_half
    lines = []
    for index, word in enumerate(frame.mesh):
        if invert_parity:
            word ^= 0xC000000000000000C000000000000000
        for lane in range(4):
            lines.append(write_line(base + 16 * index + 4 * lane, word >> (32 * lane)))
    return lines


def register_writes(params):
    source = params.source
    geometry = params.pitch_x_log2 | params.pitch_y_log2 << 4 | params.mesh_columns << 16
    return [write_line(SRC_BASE_LO, source.base),
            write_line(SRC_BASE_HI, source.base >> 32),
            write_line(SRC_STRIDE, source.stride),
            write_line(SRC_SIZE, source.width | source.height << 16),
            write_line(OUT_SIZE, params.out_width | params.out_height << 16),
            write_line(STRIPE_WIDTH, params.stripe_width),
            write_line(MESH_GEOMETRY, geometry),
            write_line(STRENGTH_R, params.strength_r),
            write_line(STRENGTH_G, params.strength_g),
            write_line(STRENGTH_B, params.strength_b),
            write_line(FRAME_CMD, params.mesh_half)]


def check_weights(result):
    weights = result.weights
    total = weights.sum(axis=-1)
    bad = np.count_nonzero(total != ldc.WEIGHT_ONE)
    bad += np.count_nonzero((weights < 0) | (weights > ldc.WEIGHT_ONE))
    if bad:
        raise SystemExit("%d pixels with weights that do not sum to 32768 or leave [0, 32768]"
                         % bad)
    return weights.shape[0] * weights.shape[1]


def used_tiles(result):
    """Range of tile columns and rows that the frame's pixels read."""
    right = result.x0 + result.x_step
    bottom = result.y0 + result.y_step
    return (int(result.x0.min()) >> 4, int(right.max()) >> 4,
            int(result.y0.min()) >> 3, int(bottom.max()) >> 3)


# FETCH COUNT
# Lines are counted by the raster's line index, which runs on across stripes.
# The probe footprint follows the lookahead of the specification. Its source
# point comes from weights cut to their upper eight bits, so each probe is
# widened by the largest error that the cut weights give at that point, and
# by one sixteenth of a pixel for the rounding.
TAG_ENTRIES = 64
PROBE_SPACING = 8
PROBE_LEAD = 23
PROBE_REACH = 9


def tile_lines(result, mesh):
    """The output lines that read each tile, each with the tile's first pixel
    from the start of its stripe line, and the sampled lines that probe it."""
    params = result.params
    source = params.source
    vertices = mesh.read(result.rows, result.columns, params.mesh_columns)
    reads = {}
    probes = {}
    for stripe, left in enumerate(range(0, params.out_width, params.stripe_width)):
        right = min(left + params.stripe_width, params.out_width)
        for y in range(params.out_height):
            line = stripe * params.out_height + y
            for x in range(left, right):
                for tile_x in range(result.x0[y, x] >> 4, ((result.x0[y, x] + result.x_step[y, x]) >> 4) + 1):
                    for tile_y in range(result.y0[y, x] >> 3, ((result.y0[y, x] + result.y_step[y, x]) >> 3) + 1):
                        reads.setdefault((tile_x, tile_y), {}).setdefault(line, x - left)
        samples = sorted(set(range(left, right - 1, PROBE_SPACING)) | {right - 1})
        for y in range(0, params.out_height, PROBE_SPACING):
            line = stripe * params.out_height + y
            for x in samples:
                cut = result.weights[y, x, :2] & 255
                error = [-(-int(np.sum(cut * np.abs(vertices[y, x, :2, axis] - vertices[y, x, 2, axis])))
                           // 32768) + 1 for axis in (0, 1)]
                point_x = 16 * x + int(result.dx[y, x])
                point_y = 16 * y + int(result.dy[y, x])
                low_x = int(np.clip(point_x - error[0] - 128 >> 4, 0, source.width - 1)) >> 4
                high_x = int(np.clip(point_x + error[0] + 144 >> 4, 0, source.width - 1)) >> 4
                low_y = int(np.clip(point_y - error[1] >> 4, 0, source.height - 1)) >> 3
                high_y = int(np.clip((point_y + error[1] >> 4) + PROBE_REACH, 0, source.height - 1)) >> 3
                for tile_x in range(low_x, high_x + 1):
                    for tile_y in range(low_y, high_y + 1):
                        probes.setdefault((tile_x, tile_y), set()).add(line)
    return reads, probes


def fetch_once(result, mesh):
    """Checks that the replacement rules of the specification let the frame
    fetch every tile once, and returns the number of tiles, the last line
    that needs a free entry, the tiles that may be allocated by then and the
    most tiles that may be live at once.

    A pair keeps its tile live to the raster's line plus one. Fewer pairs
    wait between the raster and the tag stage than half a stripe line holds,
    so a tile read on every line from a to b, each time in the first half of
    the line, stays live from a to b + 2. A probe keeps its tile live to its
    sample line plus 9 and may come 23 lines ahead, so the probes of such a
    tile must lie from a - 8 to b + 1. Any other tile can die and be needed
    again, so its last use must come while a free entry is left, because a
    free entry is taken before a dead one. After that an allocation always
    finds a free or dead entry if no more than 64 tiles can be live at once,
    so no live tile is replaced."""
    reads, probes = tile_lines(result, mesh)
    first = {}
    live_to = {}
    free_needed = -1
    for tile in set(reads) | set(probes):
        first_pixel = reads.get(tile, {})
        read = sorted(first_pixel)
        probed = sorted(probes.get(tile, ()))
        first[tile] = min(read[:1] + [line - PROBE_LEAD for line in probed[:1]])
        live_to[tile] = max([line + 2 for line in read[-1:]] + [line + PROBE_REACH for line in probed[-1:]])
        whole = bool(read) and read[-1] - read[0] + 1 == len(read) \
            and all(2 * first_pixel[line] < result.params.stripe_width for line in read[1:]) \
            and all(read[0] - PROBE_REACH < line <= read[-1] + 1 for line in probed)
        if not whole:
            free_needed = max(free_needed, max(read[-1:] + probed[-1:]) + 1)
    allocated = sum(1 for line in first.values() if line <= free_needed)
    lines = range(min(first.values()), max(live_to.values()) + 1)
    live = max(sum(1 for tile in first if first[tile] <= line <= live_to[tile]) for line in lines)
    return len(first), free_needed, allocated, live


def window_offsets(result, rows=False):
    """Pairs by tile column offset of lane 1 from lane 0, -2 to 2, where the
    lanes' tile rows fit one 2 x 2 window and neither lane spans two tile
    columns. With rows set, the same with rows and columns swapped."""
    first_x = result.x0 >> 4
    last_x = (result.x0 + result.x_step) >> 4
    first_y = result.y0 >> 3
    last_y = (result.y0 + result.y_step) >> 3
    if rows:
        first_x, last_x, first_y, last_y = first_y, last_y, first_x, last_x
    top = np.minimum(first_y[:, 0::2], first_y[:, 1::2])
    bottom = np.maximum(last_y[:, 0::2], last_y[:, 1::2])
    narrow = (first_x == last_x)
    plain = (bottom - top <= 1) & narrow[:, 0::2] & narrow[:, 1::2]
    offset = first_x[:, 1::2] - first_x[:, 0::2]
    return {step: int(np.count_nonzero(plain & (offset == step))) for step in (-2, -1, 1, 2)}


def generate(case):
    writes = []
    memory = []
    expect = []
    summary = []
    for block in case.blocks:
        for frame in block:
            frame.params.check()
            result = ldc.run_frame(frame.params, ldc.MeshHalf(frame.mesh))
            checked = check_weights(result)
            beats = ldc.frame_beats(result)
            expect += ["%X%016X" % (tuser << 1 | tlast, tdata) for tuser, tlast, tdata in beats]

            source = frame.params.source
            description = ["%016X" % source.base, "%016X" % source.stride,
                           "%016X" % (source.width << 32 | source.height), "%016X" % source.seed]
            if description not in [memory[i:i + 4] for i in range(0, len(memory), 4)]:
                memory += description

            writes += mesh_writes(frame, case.invert_parity)
            writes += register_writes(frame.params)

            conflicts = int(np.count_nonzero(ldc.pair_conflicts(result)))
            if case.needs_conflicts and conflicts == 0:
                raise SystemExit("%s: no lane pair needs one bank at two indices" % case.name)
            windows = window_offsets(result)
            window_rows = window_offsets(result, rows=True)
            if case.needs_windows and frame is case.blocks[-2][-1] and min(windows.values()) == 0:
                raise SystemExit("%s: lane 1 is not one and two tile columns from lane 0 both ways: %s"
                                 % (case.name, windows))
            if case.needs_windows and frame is case.blocks[-1][-1] and min(window_rows.values()) == 0:
                raise SystemExit("%s: lane 1 is not one and two tile rows from lane 0 both ways: %s"
                                 % (case.name, window_rows))
            fetches = ""
            if case.fetch_once:
                tiles, free_needed, allocated, live = fetch_once(result, ldc.MeshHalf(frame.mesh))
                if allocated > TAG_ENTRIES or live > TAG_ENTRIES:
                    raise SystemExit("%s: %d tiles may be allocated by line %d and %d live at once, "
                                     "more than %d" % (case.name, allocated, free_needed, live, TAG_ENTRIES))
                fetches = (", each of %d tiles fetched once (%d allocated by line %d, at most %d live)"
                           % (tiles, allocated, free_needed, live))
            saturated = int(np.count_nonzero(result.channels == 1023))
            tiles = used_tiles(result)
            summary.append("  frame %dx%d stripe %d pitch %dx%d half %d: %d beats, weights ok "
                           "on %d pixels, %d clamped, %d saturated channels, %d conflict pairs, "
                           "tiles x %d to %d, y %d to %d, lane 1 tile columns off by -2 -1 1 2: %s, "
                           "rows: %s%s"
                           % (frame.params.out_width, frame.params.out_height,
                              frame.params.stripe_width, 1 << frame.params.pitch_x_log2,
                              1 << frame.params.pitch_y_log2, frame.params.mesh_half,
                              len(beats), checked, np.count_nonzero(result.clamped),
                              saturated, conflicts, *tiles,
                              " ".join(str(windows[step]) for step in (-2, -1, 1, 2)),
                              " ".join(str(window_rows[step]) for step in (-2, -1, 1, 2)), fetches))
        writes.append(END_BLOCK if len(block) == 1 else END_BLOCK_ALL_FRAMES)

    if len(memory) > 32:
        raise SystemExit("%s: more than eight source frames" % case.name)
    files = {"writes.hex": writes, "memory.hex": memory, "expect.hex": expect}
    if case.mesh_file:
        files["mesh.hex"] = ["%032X" % word for word in case.blocks[0][0].mesh]
    return files, summary


def trace(name, frame_number, x, y):
    cases = {case.name: case for case in (make_case() for make_case in CASES)}
    frame = [f for block in cases[name].blocks for f in block][frame_number]
    result = ldc.run_frame(frame.params, ldc.MeshHalf(frame.mesh))
    print("%s frame %d pixel (%d, %d)" % (name, frame_number, x, y))
    for n in range(3):
        row = result.rows[y, x, n]
        column = result.columns[y, x, n]
        print("  vertex (%d, %d) word %d weight %d" % (
            row, column, ldc.vertex_word(row, column, frame.params.mesh_columns),
            result.weights[y, x, n]))
    print("  dx %d dy %d gains %s" % (result.dx[y, x], result.dy[y, x], result.gains[y, x]))
    print("  x0 %d y0 %d x_step %d y_step %d fx %d fy %d clamped %d" % (
        result.x0[y, x], result.y0[y, x], result.x_step[y, x], result.y_step[y, x],
        result.fx[y, x], result.fy[y, x], result.clamped[y, x]))
    print("  filtered %s channels %s word %08X" % (
        result.filtered[y, x], result.channels[y, x], result.pixels[y, x]))


def main():
    parser = argparse.ArgumentParser(description="Write the test case folders.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    parser.add_argument("--trace", nargs=4, metavar=("CASE", "FRAME", "X", "Y"),
                        help="print the model's steps for one output pixel")
    parser.add_argument("names", nargs="*", help="cases to generate, all if none")
    arguments = parser.parse_args()

    if arguments.trace:
        name, frame_number, x, y = arguments.trace
        trace(name, int(frame_number), int(x), int(y))
        return

    differ = []
    for make_case in CASES:
        case = make_case()
        if arguments.names and case.name not in arguments.names:
            continue
        files, summary = generate(case)
        folder = CASES_DIR / case.name
        print(case.name)
        print("\n".join(summary))
        for file_name, lines in files.items():
            text = "\n".join(lines) + "\n"
            path = folder / file_name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    differ.append(str(path))
            else:
                folder.mkdir(exist_ok=True)
                path.write_text(text)
            print("  %s: %d lines" % (file_name, len(lines)))
    if differ:
        raise SystemExit("out of date: " + " ".join(differ))


if __name__ == "__main__":
    main()
