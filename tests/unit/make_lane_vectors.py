#!/usr/bin/env python3
"""Write collide lane test vectors from the collision reference model."""
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import lbm_collision as lc

ONE = 1 << 14
LIMIT = lc.VALUE_MAX


def clamp(value):
    return max(-LIMIT, min(LIMIT, value))


def random_cell(generator):
    return [generator.randint(-LIMIT, LIMIT) for _ in range(lc.DIRECTIONS)]


def extreme_cell(generator):
    choices = [-LIMIT, -LIMIT + 1, -1, 0, 1, LIMIT - 1, LIMIT]
    return [generator.choice(choices) for _ in range(lc.DIRECTIONS)]


def streaming_cell(generator):
    # Push every value along one direction to saturate the velocity
    direction = generator.randint(1, lc.DIRECTIONS - 1)
    velocity = lc.VELOCITIES[direction]
    cell = []
    for c in lc.VELOCITIES:
        dot = sum(a * b for a, b in zip(c, velocity))
        cell.append(LIMIT if dot > 0 else (-LIMIT if dot < 0 else generator.randint(-LIMIT, LIMIT)))
    return cell


def rest_cell(generator):
    # Drive the rest value and the mass apart, the widest rest operand
    sign = generator.choice([-1, 1])
    return [sign * LIMIT] + [-sign * LIMIT] * (lc.DIRECTIONS - 1)


def uniform_cell(generator):
    # Give every value one extreme, the largest mass and rest value
    value = generator.choice([-LIMIT, LIMIT])
    return [value] * lc.DIRECTIONS


def equilibrium_cell(generator):
    rho = generator.randint(-20000, 20000)
    velocity = [generator.randint(-6000, 6000) for _ in range(3)]
    cell = lc.equilibrium(rho, *velocity)
    return [clamp(value + generator.randint(-3, 3)) for value in cell]


def usq_boundary_cell(generator):
    # Set the momentum so that 2731 usq or 5461 usq lies just above a multiple of
    # 2^32, where the usq terms need the carry out of their low bits
    while True:
        velocity = [generator.randint(-16000, 16000) for _ in range(3)]
        usq = sum(u * u for u in velocity)
        if any((usq * scale) % (1 << 32) < (1 << 22) for scale in (lc.USQ_DIAGONAL, lc.USQ_AXIS)):
            break
    cell = [generator.randint(-2000, 2000) for _ in range(lc.DIRECTIONS)]
    momentum = lc.moments(cell)[1:]
    for axis, direction in enumerate((1, 3, 5)):
        cell[direction] += velocity[axis] - momentum[axis]
    return cell


def small_cell(generator):
    return [generator.randint(-64, 64) for _ in range(lc.DIRECTIONS)]


def solid_cell(generator):
    if generator.random() < 0.5:
        return [lc.SOLID_CODE] * lc.DIRECTIONS
    return [generator.randint(0, 0xFFFF) for _ in range(lc.DIRECTIONS)]


FLUID_KINDS = [
    (random_cell, 4),
    (extreme_cell, 2),
    (streaming_cell, 2),
    (rest_cell, 1),
    (uniform_cell, 1),
    (equilibrium_cell, 3),
    (small_cell, 2),
    (usq_boundary_cell, 1),
]


def pick_rates(generator, batch):
    fixed = [(ONE, ONE), (2 * ONE - 1, 1), (1, 2 * ONE - 1), (0xFFFF, 0xFFFF), (0, 0), (0x8000, 0x7FFF)]
    if batch < len(fixed):
        return fixed[batch]
    return generator.randint(1, 2 * ONE - 1), generator.randint(1, 2 * ONE - 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="vector file to write")
    parser.add_argument("--batches", type=int, default=60)
    parser.add_argument("--cells", type=int, default=200, help="cells per batch")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    kinds = [kind for kind, weight in FLUID_KINDS for _ in range(weight)]
    lines = []
    cells = 0
    solids = 0
    saturated_values = 0
    saturated_velocities = 0
    for batch in range(args.batches):
        omega_plus, omega_minus = pick_rates(generator, batch)
        lines.append("B %04x %04x" % (omega_plus, omega_minus))
        for _ in range(args.cells):
            gap = 4 if generator.random() < 0.8 else generator.randint(5, 9)
            if generator.random() < 0.1:
                solid = 1
                record = solid_cell(generator)
                expected = [lc.SOLID_CODE] * lc.DIRECTIONS
                solids += 1
            else:
                solid = 0
                pulled = generator.choice(kinds)(generator)
                record = [lc.to_unsigned16(value) for value in pulled]
                result = lc.collide(pulled, omega_plus, omega_minus)
                expected = [lc.to_unsigned16(value) for value in result]
                if any(abs(value) == LIMIT for value in result):
                    saturated_values += 1
                if any(abs(j) > LIMIT for j in lc.moments(pulled)[1:]):
                    saturated_velocities += 1
            fields = ["C", "%d" % gap, "%d" % solid]
            fields += ["%04x" % value for value in record]
            fields += ["%04x" % value for value in expected]
            lines.append(" ".join(fields))
            cells += 1
        if batch % 10 == 0:
            print("batch %d of %d written" % (batch + 1, args.batches))
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print("wrote %d cells (%d solid) in %d batches to %s" % (cells, solids, args.batches, args.output))
    print("fluid cells with a saturated new value: %d, with a saturated velocity: %d"
          % (saturated_values, saturated_velocities))


if __name__ == "__main__":
    main()
