# Tile sweep model

from lbm_collision import OPPOSITE, SOLID_CODE, VELOCITIES, collide

TILE_SIZE = 32
DIRECTIONS = 19
FLUID_LIMIT = 32767

# Halo side bits
WEST = 1
SOUTH = 2
EAST = 4
NORTH = 8
ALL_SIDES = WEST | SOUTH | EAST | NORTH


def solid_record():
    return [SOLID_CODE] * DIRECTIONS


def is_solid(record):
    return record[0] == SOLID_CODE


def in_column(x, y):
    return 0 <= x < TILE_SIZE and 0 <= y < TILE_SIZE


def column_positions(planes):
    return [(x, y, z) for z in range(planes) for y in range(TILE_SIZE) for x in range(TILE_SIZE)]


def ring_plane_positions():
    west = [(-1, y) for y in range(-1, TILE_SIZE + 1)]
    east = [(TILE_SIZE, y) for y in range(-1, TILE_SIZE + 1)]
    south = [(x, -1) for x in range(TILE_SIZE)]
    north = [(x, TILE_SIZE) for x in range(TILE_SIZE)]
    return west + east + south + north


def ring_positions(planes):
    return [(x, y, z) for z in range(planes) for (x, y) in ring_plane_positions()]


# The ring corners belong to the west and east sides, because a source beyond
# the west or east edge comes over that link even when it also lies beyond the
# south or north edge.
def ring_side(x, y):
    if x < 0:
        return WEST
    if x >= TILE_SIZE:
        return EAST
    if y < 0:
        return SOUTH
    return NORTH


def check_record(record, where):
    if len(record) != DIRECTIONS:
        raise ValueError(f"record at {where} has {len(record)} values")
    if is_solid(record):
        if any(value != SOLID_CODE for value in record):
            raise ValueError(f"record at {where} mixes the solid code with fluid values")
        return
    for value in record:
        if not -FLUID_LIMIT <= value <= FLUID_LIMIT:
            raise ValueError(f"record at {where} holds {value}, outside the fluid range")


def check_lattice(lattice, planes):
    if planes < 3:
        raise ValueError(f"plane count {planes} is below 3")
    expected = set(column_positions(planes)) | set(ring_positions(planes))
    if set(lattice) != expected:
        raise ValueError("lattice positions are not the column and its ring")
    for where, record in lattice.items():
        check_record(record, where)

    # Check the solid caps
    for (x, y, z) in column_positions(planes):
        if z in (0, planes - 1) and not is_solid(lattice[(x, y, z)]):
            raise ValueError(f"cap cell {(x, y, z)} is fluid")


def source_value(lattice, planes, halo_enable, x, y, z, direction):
    cx, cy, cz = VELOCITIES[direction]
    sx = x - cx
    sy = y - cy
    sz = z - cz
    if sz < 0 or sz >= planes:
        return SOLID_CODE
    if not in_column(sx, sy) and not halo_enable & ring_side(sx, sy):
        return SOLID_CODE
    return lattice[(sx, sy, sz)][direction]


def pull(lattice, planes, halo_enable, x, y, z):
    own = lattice[(x, y, z)]
    pulled = [own[0]]
    for direction in range(1, DIRECTIONS):
        value = source_value(lattice, planes, halo_enable, x, y, z, direction)

        # Bounce back from a solid source
        if value == SOLID_CODE:
            value = own[OPPOSITE[direction]]
        pulled.append(value)
    return pulled


def sweep(lattice, planes, omega_plus, omega_minus, halo_enable):
    if not 0 <= omega_plus <= 0xFFFF or not 0 <= omega_minus <= 0xFFFF:
        raise ValueError("rates must be 16-bit unsigned")
    if not 0 <= halo_enable <= ALL_SIDES:
        raise ValueError(f"halo enable {halo_enable} is not a 4-bit mask")
    check_lattice(lattice, planes)

    result = {}
    for (x, y, z) in column_positions(planes):
        if is_solid(lattice[(x, y, z)]):
            result[(x, y, z)] = solid_record()
            continue
        pulled = pull(lattice, planes, halo_enable, x, y, z)
        result[(x, y, z)] = list(collide(pulled, omega_plus, omega_minus))
    return result
