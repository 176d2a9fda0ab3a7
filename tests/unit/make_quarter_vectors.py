#!/usr/bin/env python3
"""Write the quarter unit test cases into tests/cases.

Each case is one quarter of a tile lattice with its ring of neighbor-tile
cells. The files hold the read beats the quarter takes in, the crossbar
replacement words it gets back in every frame, and the write beats it must
produce, computed with the reference model.
"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import lbm_model  # noqa: E402
from lbm_collision import OPPOSITE, SOLID_CODE, VELOCITIES, equilibrium  # noqa: E402

TILE = 32
SIDE = 16
DIRECTIONS = 19
QUARTER_OFFSET_FRAMES = [0, 4, 64, 68]
COMPUTE_LAG_FRAMES = 70
# Enough frames for any sweep length the controller may run
SPARE_FRAMES = 140
BOUNCE_LINES = (3, 5, 7, 10, 11, 14, 15, 18)
MASK_512 = (1 << 512) - 1

CASES = {
    # name: position, planes, halo enable, solid share, seed
    "quarter_sw": (0, 4, lbm_model.ALL_SIDES, 0.12, 11),
    "quarter_se": (1, 3, lbm_model.WEST | lbm_model.SOUTH | lbm_model.EAST, 0.15, 12),
    "quarter_nw": (2, 3, lbm_model.SOUTH | lbm_model.EAST, 0.15, 13),
    "quarter_ne": (3, 4, lbm_model.WEST | lbm_model.SOUTH, 0.10, 14),
}

OMEGA_PLUS = 0x6000
OMEGA_MINUS = 0x5400


def fluid_record(rng):
    rho = rng.randint(-3000, 3000)
    velocity = [rng.randint(-2500, 2500) for _ in range(3)]
    record = equilibrium(rho, *velocity)
    return [max(-32767, min(32767, value + rng.randint(-400, 400))) for value in record]


def quarter_corner(position):
    return SIDE * (position % 2), SIDE * (position // 2)


def forced_solids(position, planes):
    """Solid cells at every edge and corner of the quarter, inside and just outside."""
    x0, y0 = quarter_corner(position)
    cells = set()
    for z in range(1, planes - 1):
        for lx, ly in [(0, 0), (15, 0), (0, 15), (15, 15), (0, 6 + z), (15, 3 + z),
                       (5 + z, 0), (9 - z, 15), (-1, 2 + z), (16, 11 - z), (4 + z, -1),
                       (12 - z, 16), (-1, -1), (16, -1), (-1, 16), (16, 16), (1, 1), (14, 14)]:
            cells.add((x0 + lx, y0 + ly, z))
    return cells


def build_lattice(position, planes, solid_share, rng):
    lattice = {}
    forced = forced_solids(position, planes)
    for where in lbm_model.column_positions(planes) + lbm_model.ring_positions(planes):
        x, y, z = where
        solid = where in forced or rng.random() < solid_share
        if lbm_model.in_column(x, y) and z in (0, planes - 1):
            solid = True
        lattice[where] = lbm_model.solid_record() if solid else fluid_record(rng)
    return lattice


def record_bytes(record):
    data = bytearray()
    for value in record:
        data += (value & 0xFFFF).to_bytes(2, "little")
    return bytes(data)


def tile_row(lattice, y, z):
    data = bytearray()
    for x in range(TILE):
        data += record_bytes(lattice[(x, y, z)])
    return bytes(data)


def beat_value(data):
    return int.from_bytes(data.ljust(64, b"\0"), "little")


def input_beats(lattice, position, planes):
    """Ten read beats per real row segment, west beats 0-9 or east beats 9-18."""
    x0, y0 = quarter_corner(position)
    first = 9 if x0 else 0
    beats = []
    for z in range(planes):
        for ly in range(SIDE):
            row = tile_row(lattice, y0 + ly, z)
            for beat in range(first, first + 10):
                beats.append(beat_value(row[64 * beat:64 * beat + 64]))
    return beats


def output_beats(result, position, planes):
    """Ten write beats per row segment with the seam half beat flagged."""
    x0, y0 = quarter_corner(position)
    east = x0 != 0
    beats = []
    for z in range(planes):
        for ly in range(SIDE):
            segment = bytearray()
            for lx in range(SIDE):
                segment += record_bytes(result[(x0 + lx, y0 + ly, z)])
            if east:
                stream = bytes(32) + bytes(segment)
            else:
                stream = bytes(segment) + bytes(32)
            for beat in range(10):
                half = (east and beat == 0) or (not east and beat == 9)
                beats.append((half, beat_value(stream[64 * beat:64 * beat + 64])))
    return beats


def source_value(lattice, planes, halo_enable, position, cell, direction):
    """The value the crossbar returns for one edge element."""
    x, y, z = cell
    cx, cy, cz = VELOCITIES[direction]
    sx, sy, sz = x - cx, y - cy, z - cz
    if sz < 0 or sz >= planes:
        return SOLID_CODE
    if not lbm_model.in_column(sx, sy):
        if not halo_enable & lbm_model.ring_side(sx, sy):
            return SOLID_CODE
        return lattice[(sx, sy, sz)][direction] & 0xFFFF
    source = lattice[(sx, sy, sz)]
    # A solid neighbor-quarter cell has bounced this cell's own opposite value into its line
    if direction in BOUNCE_LINES and lbm_model.is_solid(source):
        return lattice[cell][OPPOSITE[direction]] & 0xFFFF
    return source[direction] & 0xFFFF


def crossbar_words(lattice, position, planes, halo_enable, rng):
    """Per frame and pair: replacement words and flags, junk for dummy quads."""
    x0, y0 = quarter_corner(position)
    frames = 64 * planes + SPARE_FRAMES
    words = []
    for frame in range(frames):
        quad = frame - COMPUTE_LAG_FRAMES - QUARTER_OFFSET_FRAMES[position]
        real = 0 <= quad < 64 * planes
        z, ly, lq = quad // 64, (quad // 4) % 16, quad % 4
        for pair in range(1, 10):
            data = 0
            flags = 0
            for half in range(2):
                direction = 2 * pair - 1 + half
                cx, cy, _ = VELOCITIES[direction]
                for element in range(4):
                    sx = 4 * lq + element - cx
                    sy = ly - cy
                    if 0 <= sx < SIDE and 0 <= sy < SIDE:
                        continue
                    flags |= 1 << half
                    if real:
                        cell = (x0 + 4 * lq + element, y0 + ly, z)
                        value = source_value(lattice, planes, halo_enable, position, cell, direction)
                    else:
                        value = rng.getrandbits(16)
                    data |= value << (64 * half + 16 * element)
            words.append((flags << 128) | data)
    return words


def write_hex(path, lines, width, title):
    with open(path, "w") as handle:
        handle.write("// Generated by tests/unit/make_quarter_vectors.py: %s\n" % title)
        for value in lines:
            handle.write("%0*x\n" % (width, value))


def make_case(name, out_dir):
    position, planes, halo_enable, solid_share, seed = CASES[name]
    rng = random.Random(seed)
    lattice = build_lattice(position, planes, solid_share, rng)
    result = lbm_model.sweep(lattice, planes, OMEGA_PLUS, OMEGA_MINUS, halo_enable)
    result = {where: [value & 0xFFFF for value in record] for where, record in result.items()}
    beats_in = input_beats(lattice, position, planes)
    beats_out = output_beats(result, position, planes)
    words = crossbar_words(lattice, position, planes, halo_enable, rng)
    config = [position, planes, OMEGA_PLUS, OMEGA_MINUS, len(beats_in), len(beats_out),
              len(words) // 9]
    write_hex(os.path.join(out_dir, name + "_cfg.hex"), config, 8,
              "position, planes, omega plus, omega minus, beats in, beats out, frames")
    write_hex(os.path.join(out_dir, name + "_in.hex"), beats_in, 128, "read beats")
    write_hex(os.path.join(out_dir, name + "_xb.hex"), words, 33,
              "crossbar words per frame and pair, flags above the data")
    write_hex(os.path.join(out_dir, name + "_out.hex"),
              [(half << 512) | (data & MASK_512) for half, data in beats_out], 129,
              "write beats, half flag above the data")
    solids = sum(1 for x in range(SIDE) for y in range(SIDE) for z in range(1, planes - 1)
                 if lbm_model.is_solid(lattice[(quarter_corner(position)[0] + x,
                                                quarter_corner(position)[1] + y, z)]))
    print("%s: position %d, %d planes, halo %x, %d inner solids, %d beats in, %d out"
          % (name, position, planes, halo_enable, solids, len(beats_in), len(beats_out)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        make_case(name, arguments.out)


if __name__ == "__main__":
    main()
