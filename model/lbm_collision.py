"""D3Q19 two-rate collision, bit-exact integer reference."""

VELOCITIES = [
    (0, 0, 0),
    (1, 0, 0), (-1, 0, 0),
    (0, 1, 0), (0, -1, 0),
    (0, 0, 1), (0, 0, -1),
    (1, 1, 0), (-1, -1, 0),
    (1, -1, 0), (-1, 1, 0),
    (1, 0, 1), (-1, 0, -1),
    (1, 0, -1), (-1, 0, 1),
    (0, 1, 1), (0, -1, -1),
    (0, 1, -1), (0, -1, 1),
]

DIRECTIONS = len(VELOCITIES)
PAIRS = 9

WEIGHTS = [1 / 3] + [1 / 18] * 6 + [1 / 36] * 12

OPPOSITE = [0] + [i + 1 if i % 2 == 1 else i - 1 for i in range(1, DIRECTIONS)]

SOLID_CODE = 0x8000
VALUE_MAX = 32767

# Equilibrium constants, round(2^16 / n)
RHO_AXIS = 3641
RHO_DIAGONAL = 1820
USQ_AXIS = 5461
USQ_DIAGONAL = 2731
CU_AXIS = 10923
CU_DIAGONAL = 5461


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def to_unsigned16(value):
    return value & 0xFFFF


def sat16(value):
    return max(-VALUE_MAX, min(VALUE_MAX, value))


def moments(pulled):
    rho = sum(pulled)
    jx = sum(c[0] * p for c, p in zip(VELOCITIES, pulled))
    jy = sum(c[1] * p for c, p in zip(VELOCITIES, pulled))
    jz = sum(c[2] * p for c, p in zip(VELOCITIES, pulled))
    return rho, jx, jy, jz


def pair_equilibrium(k, rho, ux, uy, uz, usq):
    """Return (ep, em) of pair k = 1..9."""
    cx, cy, cz = VELOCITIES[2 * k - 1]
    cu = cx * ux + cy * uy + cz * uz
    cusq = cu * cu
    if k <= 3:
        ep = ((rho * RHO_AXIS) >> 16) + (cusq >> 18) - ((usq * USQ_AXIS) >> 32)
        em = (cu * CU_AXIS) >> 16
    else:
        ep = ((rho * RHO_DIAGONAL) >> 16) + (cusq >> 19) - ((usq * USQ_DIAGONAL) >> 32)
        em = (cu * CU_DIAGONAL) >> 16
    return ep, em


def collide(pulled, omega_plus, omega_minus):
    """Collide one fluid cell.

    pulled holds p_0 .. p_18 as signed ints after bounce-back substitution.
    The rates are unsigned Q2.14 ints. Returns d_0 .. d_18 as signed ints.
    """
    if len(pulled) != DIRECTIONS:
        raise ValueError("need 19 pulled values")
    for value in pulled:
        if not -VALUE_MAX <= value <= VALUE_MAX:
            raise ValueError("pulled value out of range: %d" % value)
    if not (0 <= omega_plus <= 0xFFFF and 0 <= omega_minus <= 0xFFFF):
        raise ValueError("rates are 16-bit unsigned")

    rho, jx, jy, jz = moments(pulled)
    ux = sat16(jx)
    uy = sat16(jy)
    uz = sat16(jz)
    usq = ux * ux + uy * uy + uz * uz

    result = [0] * DIRECTIONS
    ep_total = 0
    for k in range(1, PAIRS + 1):
        i = 2 * k - 1
        j = 2 * k
        ep, em = pair_equilibrium(k, rho, ux, uy, uz, usq)
        ep_total += ep
        np_ = pulled[i] + pulled[j] - 2 * ep
        nm = pulled[i] - pulled[j] - 2 * em
        result[i] = sat16(pulled[i] - ((omega_plus * np_ + omega_minus * nm + (1 << 14)) >> 15))
        result[j] = sat16(pulled[j] - ((omega_plus * np_ - omega_minus * nm + (1 << 14)) >> 15))

    # Take e0 as what the pairs leave of rho, so the 19 equilibria sum to rho
    # exactly and the collision keeps the mass up to the rounding of the relaxation
    e0 = rho - 2 * ep_total
    p0 = pulled[0]
    result[0] = sat16(p0 - ((omega_plus * (2 * p0 - 2 * e0) + (1 << 14)) >> 15))
    return result


def collide_record(record, omega_plus, omega_minus):
    """Collide a record of 19 unsigned 16-bit codes, solid records pass through."""
    if record[0] == SOLID_CODE:
        return [SOLID_CODE] * DIRECTIONS
    pulled = [to_signed16(code) for code in record]
    return [to_unsigned16(value) for value in collide(pulled, omega_plus, omega_minus)]


def equilibrium(rho, ux, uy, uz):
    """Return the 19 equilibrium deviations of a cell, for building test cells."""
    usq = ux * ux + uy * uy + uz * uz
    values = [0] * DIRECTIONS
    for k in range(1, PAIRS + 1):
        ep, em = pair_equilibrium(k, rho, ux, uy, uz, usq)
        values[2 * k - 1] = ep + em
        values[2 * k] = ep - em
    values[0] = rho - sum(values[1:])
    return values
