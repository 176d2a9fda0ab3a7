# Collision reference checks
import pathlib
import random
from fractions import Fraction
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import lbm_collision as lc

ONE = 1 << 14


def test_tables():
    assert len(lc.VELOCITIES) == 19
    assert abs(sum(lc.WEIGHTS) - 1.0) < 1e-12
    for i, (cx, cy, cz) in enumerate(lc.VELOCITIES):
        ox, oy, oz = lc.VELOCITIES[lc.OPPOSITE[i]]
        assert (ox, oy, oz) == (-cx, -cy, -cz)
    assert lc.to_signed16(0x8000) == -32768
    assert lc.to_signed16(0xFFFF) == -1
    assert lc.to_unsigned16(-1) == 0xFFFF


def test_zero_cell():
    assert lc.collide([0] * 19, ONE, ONE) == [0] * 19


def test_single_value():
    # Worked by hand: p_1 = 1000, both rates 1.0
    pulled = [0] * 19
    pulled[1] = 1000
    expected = [338, 223, -109, 54, 54, 54, 54,
                111, -55, 111, -55, 111, -55, 111, -55,
                27, 27, 27, 27]
    assert lc.collide(pulled, ONE, ONE) == expected


def test_saturation():
    # Worked by hand: all values at the top, omega_plus 2.0
    result = lc.collide([32767] * 19, 2 * ONE, ONE)
    assert result[0] == 32767
    assert result[1:7] == [32767] * 6
    assert result[7:19] == [1811] * 12


def test_every_constant():
    # Worked by hand with both rates 1.0, where d_i = ep + em and
    # d_0 = e0 = rho - (d_1 + ... + d_18) = 92767 - 82546.
    # rho 92767, u (-27233, -30000, -32767), usq 2715312578,
    # rho terms 5153, 2576, usq terms 3452, 1726.
    # Each of the six constants moved by one changes the result.
    pulled = [0] * 19
    pulled[2] = 30000
    pulled[8] = 30000
    pulled[13] = 32767
    expected = [10221, -9, 9069, 133, 10135, 334, 11258,
                2327, 11867, 1094, 634, 2716, 12716, 1369, 447,
                3133, 13595, 1094, 634]
    assert lc.collide(pulled, ONE, ONE) == expected


def test_rate_one_gives_equilibrium():
    # With both rates 1.0 the new values are the equilibrium of the cell's moments
    generator = random.Random(7)
    for _ in range(500):
        rho = generator.randint(-3000, 3000)
        velocity = [generator.randint(-3000, 3000) for _ in range(3)]
        cell = lc.equilibrium(rho, *velocity)
        assert lc.collide(cell, ONE, ONE) == lc.equilibrium(*lc.moments(cell))


def test_equilibrium_stays():
    # Check that a near-equilibrium cell relaxes by the rates, within half a unit
    generator = random.Random(11)
    for _ in range(500):
        rho = generator.randint(-3000, 3000)
        velocity = [generator.randint(-3000, 3000) for _ in range(3)]
        cell = lc.equilibrium(rho, *velocity)
        omega_plus = generator.randint(1, 2 * ONE - 1)
        omega_minus = generator.randint(1, 2 * ONE - 1)
        target = lc.equilibrium(*lc.moments(cell))
        result = lc.collide(cell, omega_plus, omega_minus)
        for i in range(19):
            j = lc.OPPOSITE[i]
            symmetric = Fraction(cell[i] + cell[j] - target[i] - target[j], 2)
            antisymmetric = Fraction(cell[i] - cell[j] - target[i] + target[j], 2)
            exact = cell[i] - Fraction(omega_plus, ONE) * symmetric - Fraction(omega_minus, ONE) * antisymmetric
            assert abs(result[i] - exact) <= Fraction(1, 2)


def test_equilibria_sum_to_density():
    generator = random.Random(13)
    for _ in range(2000):
        rho = generator.randint(-lc.DIRECTIONS * lc.VALUE_MAX, lc.DIRECTIONS * lc.VALUE_MAX)
        velocity = [generator.randint(-lc.VALUE_MAX, lc.VALUE_MAX) for _ in range(3)]
        assert sum(lc.equilibrium(rho, *velocity)) == rho


def test_cell_mass_change():
    # Check that a cell keeps its mass to within the rounding of its 19 terms,
    # at most 9 units without saturation
    generator = random.Random(17)
    worst = 0
    for _ in range(3000):
        pulled = [generator.randint(-4000, 4000) for _ in range(19)]
        omega_plus = generator.randint(0, 2 * ONE - 1)
        omega_minus = generator.randint(0, 2 * ONE - 1)
        result = lc.collide(pulled, omega_plus, omega_minus)
        assert all(abs(value) < lc.VALUE_MAX for value in result)
        change = sum(result) - sum(pulled)
        worst = max(worst, abs(change))
        assert abs(change) <= 9, f"mass change {change} for {pulled}"
    print(f"largest mass change of a cell: {worst}")


def test_solid_record():
    assert lc.collide_record([lc.SOLID_CODE] * 19, ONE, ONE) == [lc.SOLID_CODE] * 19
