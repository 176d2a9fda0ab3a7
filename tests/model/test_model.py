# Reference model properties

import filecmp
import pathlib
import random
import sys

import pytest

MODEL_DIR = pathlib.Path(__file__).resolve().parent.parent.parent / "model"
sys.path.insert(0, str(MODEL_DIR))

import lbm_collision as collision  # noqa: E402
import lbm_model as model  # noqa: E402
import make_cases  # noqa: E402

SOLID = collision.SOLID_CODE
CASE_NAMES = ["workload", "solids", "disabled", "small", "columns", "rows", "enables", "rate", "held",
              "held_off", "wide"]


# Lattice builders

def random_lattice(seed, planes, solid_share, amplitude):
    rng = random.Random(seed)
    lattice = {}
    for where in model.column_positions(planes) + model.ring_positions(planes):
        z = where[2]
        if z in (0, planes - 1) or rng.random() < solid_share:
            lattice[where] = model.solid_record()
        else:
            lattice[where] = [rng.randint(-amplitude, amplitude) for _ in range(model.DIRECTIONS)]
    return lattice


def uniform_lattice(planes, record):
    lattice = {}
    for where in model.column_positions(planes) + model.ring_positions(planes):
        z = where[2]
        lattice[where] = model.solid_record() if z in (0, planes - 1) else list(record)
    return lattice


def side_cells(side):
    size = model.TILE_SIZE
    cells = {
        model.WEST: [(-1, y) for y in range(-1, size + 1)],
        model.EAST: [(size, y) for y in range(-1, size + 1)],
        model.SOUTH: [(x, -1) for x in range(size)],
        model.NORTH: [(x, size) for x in range(size)],
    }
    return cells[side]


def fluid_total(lattice, planes):
    total = 0
    for where in model.column_positions(planes):
        record = lattice[where]
        if not model.is_solid(record):
            total += sum(record)
    return total


# Velocity index under x -> 31 - x
MIRROR_X = [collision.VELOCITIES.index((-cx, cy, cz)) for (cx, cy, cz) in collision.VELOCITIES]
MIRROR_SIDES = {model.WEST: model.EAST, model.EAST: model.WEST, model.SOUTH: model.SOUTH, model.NORTH: model.NORTH}


def mirror_record(record):
    return [record[MIRROR_X[i]] for i in range(model.DIRECTIONS)]


def mirror_lattice(lattice):
    last = model.TILE_SIZE - 1
    return {(last - x, y, z): mirror_record(record) for (x, y, z), record in lattice.items()}


def mirror_enable(halo_enable):
    return sum(MIRROR_SIDES[side] for side in MIRROR_SIDES if halo_enable & side)


# Case files

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_model(name):
    case = make_cases.read_case(name)
    print(f"{name}: {case['planes']} planes, rates {case['omega_plus']:#06x} {case['omega_minus']:#06x}, "
          f"halo enable {case['halo_enable']:#x}")
    result = model.sweep(case["lattice"], case["planes"], case["omega_plus"], case["omega_minus"],
                         case["halo_enable"])
    assert result == case["expected"]


def test_case_files_are_current(tmp_path):
    print("regenerating every case into a scratch folder")
    for builder in make_cases.CASE_BUILDERS:
        make_cases.write_case(builder(), tmp_path)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert len(names) == 4 * len(CASE_NAMES)
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, make_cases.CASES_DIR, names, shallow=False)
    assert mismatch == [] and errors == [], f"stale or missing case files: {mismatch + errors}"


def test_case_configuration_words():
    expected = {
        "workload": (8, model.ALL_SIDES),
        "solids": (5, model.ALL_SIDES),
        "disabled": (4, model.SOUTH | model.EAST),
        "small": (4, model.ALL_SIDES),
        "columns": (3, model.WEST | model.EAST),
        "rows": (3, model.SOUTH | model.NORTH),
    }
    top_rates = {"columns": (0xFFFF, 0x8001), "rows": (0x8001, 0xFFFF)}
    for name, (planes, halo_enable) in expected.items():
        case = make_cases.read_case(name)
        assert (case["planes"], case["halo_enable"]) == (planes, halo_enable)
        if name in top_rates:
            assert (case["omega_plus"], case["omega_minus"]) == top_rates[name]
        else:
            assert 0 < case["omega_plus"] < 2 << 14
            assert 0 < case["omega_minus"] < 2 << 14


def test_record_encoding():
    record = list(range(model.DIRECTIONS))
    text = make_cases.record_to_hex(record)
    assert text == "".join(f"{i:04x}" for i in reversed(range(model.DIRECTIONS)))
    assert make_cases.record_from_hex(text) == record

    signed = [-1, -32767, 32767] + [0] * 16
    text = make_cases.record_to_hex(signed)
    assert text.endswith("7fff8001ffff")
    assert make_cases.record_from_hex(text) == signed

    assert make_cases.record_to_hex(model.solid_record()) == "8000" * model.DIRECTIONS
    assert make_cases.record_from_hex("8000" * model.DIRECTIONS) == model.solid_record()
    with pytest.raises(ValueError):
        make_cases.record_from_hex("8000" * 18)


def test_solids_case_bounces_every_source_class():
    case = make_cases.solids_case()
    sources, bounces = make_cases.bounce_coverage(case)
    classes = sorted({kind for (_, kind) in sources})
    print(f"source classes: {', '.join(classes)}")
    missing = sorted(key for key in sources if key not in bounces)
    assert len(sources) == 66
    assert missing == []


# Input checks

def test_fluid_cap_is_rejected():
    planes = 4
    lattice = random_lattice(11, planes, 0.0, 100)
    lattice[(3, 4, planes - 1)] = [0] * model.DIRECTIONS
    with pytest.raises(ValueError, match="cap"):
        model.sweep(lattice, planes, 100, 100, model.ALL_SIDES)


def test_mixed_record_is_rejected():
    planes = 3
    lattice = random_lattice(12, planes, 0.0, 100)
    lattice[(5, 5, 1)][7] = SOLID
    with pytest.raises(ValueError):
        model.sweep(lattice, planes, 100, 100, model.ALL_SIDES)


# Streaming

def test_zero_rates_only_stream():
    planes = 4
    halo_enable = model.WEST | model.NORTH
    lattice = random_lattice(21, planes, 0.15, 30000)
    result = model.sweep(lattice, planes, 0, 0, halo_enable)
    checked = 0
    for (x, y, z) in model.column_positions(planes):
        record = lattice[(x, y, z)]
        if model.is_solid(record):
            assert result[(x, y, z)] == model.solid_record()
            continue
        for i, (cx, cy, cz) in enumerate(collision.VELOCITIES):
            source = (x - cx, y - cy, z - cz)
            beyond = not (0 <= source[0] < 32 and 0 <= source[1] < 32)
            if source[0] < 0:
                enabled = halo_enable & model.WEST
            elif source[0] > 31:
                enabled = halo_enable & model.EAST
            elif source[1] < 0:
                enabled = halo_enable & model.SOUTH
            else:
                enabled = halo_enable & model.NORTH
            if beyond and not enabled:
                expected = record[collision.OPPOSITE[i]]
            elif model.is_solid(lattice[source]):
                expected = record[collision.OPPOSITE[i]]
            else:
                expected = lattice[source][i]
            assert result[(x, y, z)][i] == expected, f"cell {(x, y, z)} direction {i}"
            checked += 1
    print(f"checked {checked} streamed values")


def test_closed_box_at_zero_rates_permutes_values():
    planes = 5
    lattice = random_lattice(22, planes, 0.1, 30000)
    result = model.sweep(lattice, planes, 0, 0, 0)
    before = sorted(v for where in model.column_positions(planes) for v in lattice[where])
    after = sorted(v for where in model.column_positions(planes) for v in result[where])
    assert before == after


# Mass in a closed box
#
# The 19 equilibria of a cell sum to rho exactly, since e0 is what the pairs
# leave of rho. The 19 relaxation terms of a fluid cell therefore sum to
# (wp / 2^14)(rho - rho) = 0 before rounding. Each term is rounded to the
# nearest integer with ties up, an error in (-1/2, 1/2], so the change of the
# cell's sum is an integer in (-9.5, 9.5], at most 9 units without saturation
# and for any rates. Streaming with bounce-back conserves the sum exactly in a
# closed box.

MASS_BOUND = 9


@pytest.mark.parametrize("omega_plus, omega_minus", [(make_cases.q14(1.6), make_cases.q14(0.4)),
                                                     (make_cases.q14(1.99), make_cases.q14(1.99)),
                                                     (make_cases.q14(0.7), make_cases.q14(1.3))])
def test_closed_box_mass(omega_plus, omega_minus):
    planes = 5
    amplitude = 1500
    lattice = random_lattice(31, planes, 0.12, amplitude)
    result = model.sweep(lattice, planes, omega_plus, omega_minus, 0)

    # Check that no value saturated
    assert all(abs(v) < 32767 for record in result.values() if not model.is_solid(record) for v in record)

    fluid_cells = sum(1 for where in model.column_positions(planes) if not model.is_solid(lattice[where]))
    change = fluid_total(result, planes) - fluid_total(lattice, planes)
    limit = fluid_cells * MASS_BOUND
    print(f"rates {omega_plus:#06x} {omega_minus:#06x}: {fluid_cells} fluid cells, "
          f"mass change {change} ({change / fluid_cells:.2f} per cell), bound {limit}")
    assert abs(change) <= limit


def test_closed_box_mass_exact_without_relaxation():
    planes = 4
    lattice = random_lattice(32, planes, 0.12, 20000)
    result = model.sweep(lattice, planes, 0, 0, 0)
    assert fluid_total(result, planes) == fluid_total(lattice, planes)


# Equilibrium at rest

def test_rest_equilibrium_sums_to_density():
    densities = range(-65536, 65537)
    mismatched = [rho for rho in densities if sum(collision.equilibrium(rho, 0, 0, 0)) != rho]
    print(f"{len(densities) - len(mismatched)} of {len(densities)} rest densities are self-consistent")
    assert mismatched == []


@pytest.mark.parametrize("halo_enable", [model.ALL_SIDES, 0, model.SOUTH | model.EAST])
@pytest.mark.parametrize("rho", [-65536, 4321, 65536])
def test_rest_equilibrium_is_fixed_point(halo_enable, rho):
    planes = 4
    record = collision.equilibrium(rho, 0, 0, 0)
    lattice = uniform_lattice(planes, record)
    for omega_plus, omega_minus in [(make_cases.q14(1.6), make_cases.q14(0.4)), (0x7FFF, 0x0001)]:
        result = model.sweep(lattice, planes, omega_plus, omega_minus, halo_enable)
        for where in model.column_positions(planes):
            assert result[where] == lattice[where], f"rho {rho} cell {where}"


# Single fluid cell between solids

@pytest.mark.parametrize("cell", [(5, 7, 2), (15, 15, 1), (16, 16, 2), (0, 9, 2), (31, 31, 1), (0, 0, 2)])
def test_single_cell_bounce_back(cell):
    planes = 4
    rng = random.Random(41)
    lattice = uniform_lattice(planes, model.solid_record())
    own = [rng.randint(-4000, 4000) for _ in range(model.DIRECTIONS)]
    lattice[cell] = own
    reversed_record = [own[collision.OPPOSITE[i]] for i in range(model.DIRECTIONS)]

    # Check pure reversal at zero rates
    result = model.sweep(lattice, planes, 0, 0, model.ALL_SIDES)
    assert result[cell] == reversed_record

    # Check the collision of the reversed record
    omega_plus = make_cases.q14(1.6)
    omega_minus = make_cases.q14(0.4)
    result = model.sweep(lattice, planes, omega_plus, omega_minus, model.ALL_SIDES)
    assert result[cell] == collision.collide(reversed_record, omega_plus, omega_minus)
    for where, record in result.items():
        if where != cell:
            assert record == model.solid_record()


def test_edge_cell_bounces_from_disabled_sides():
    planes = 4
    rng = random.Random(42)
    lattice = uniform_lattice(planes, model.solid_record())
    cell = (0, 0, 2)
    own = [rng.randint(-4000, 4000) for _ in range(model.DIRECTIONS)]
    lattice[cell] = own
    for (x, y) in side_cells(model.WEST) + side_cells(model.SOUTH):
        lattice[(x, y, 2)] = [rng.randint(-4000, 4000) for _ in range(model.DIRECTIONS)]
    reversed_record = [own[collision.OPPOSITE[i]] for i in range(model.DIRECTIONS)]
    result = model.sweep(lattice, planes, 0, 0, model.EAST | model.NORTH)
    assert result[cell] == reversed_record


# Mirror symmetry in x
#
# Mirroring swaps the odd and even members of every pair with cx != 0 and
# negates its cu. The floored em and the rounded relaxation are not odd
# functions, so the mirrored em is -em - delta with delta 0 or 1. The value of
# an odd direction i then moves by 0 to ceil(2 wm / 2^15) in the mirrored run
# and that of the even member by as much the other way. Directions with
# cx = 0 and the rest value mirror exactly, and with wm = 0 every value does.

def relaxation_slack(omega_minus):
    return -(-2 * omega_minus // (1 << 15))


@pytest.mark.parametrize("omega_plus, omega_minus", [(make_cases.q14(1.6), 0),
                                                     (make_cases.q14(1.6), make_cases.q14(0.4)),
                                                     (make_cases.q14(1.2), make_cases.q14(1.9))])
def test_mirror_x(omega_plus, omega_minus):
    planes = 4
    halo_enable = model.WEST | model.SOUTH
    lattice = random_lattice(51, planes, 0.1, 12000)
    result = model.sweep(lattice, planes, omega_plus, omega_minus, halo_enable)
    mirrored = model.sweep(mirror_lattice(lattice), planes, omega_plus, omega_minus, mirror_enable(halo_enable))
    slack = relaxation_slack(omega_minus)
    worst = 0
    for (x, y, z), record in result.items():
        image = mirrored[(model.TILE_SIZE - 1 - x, y, z)]
        if model.is_solid(record):
            assert image == model.solid_record()
            continue
        for i in range(model.DIRECTIONS):
            difference = image[MIRROR_X[i]] - record[i]
            worst = max(worst, abs(difference))
            if collision.VELOCITIES[i][0] == 0:
                assert difference == 0
            elif i % 2 == 1:
                assert 0 <= difference <= slack
            else:
                assert -slack <= difference <= 0
    print(f"rates {omega_plus:#06x} {omega_minus:#06x}: largest mirror difference {worst}, slack {slack}")


# Disabled sides

@pytest.mark.parametrize("side", [model.WEST, model.SOUTH, model.EAST, model.NORTH])
def test_disabled_side_equals_solid_ring(side):
    planes = 4
    lattice = random_lattice(61, planes, 0.0, 8000)
    disabled = model.sweep(lattice, planes, make_cases.OMEGA_PLUS, make_cases.OMEGA_MINUS,
                           model.ALL_SIDES & ~side)

    # Compare with the side's ring cells made solid
    walled = dict(lattice)
    for z in range(planes):
        for (x, y) in side_cells(side):
            walled[(x, y, z)] = model.solid_record()
    solid = model.sweep(walled, planes, make_cases.OMEGA_PLUS, make_cases.OMEGA_MINUS, model.ALL_SIDES)
    assert disabled == solid

    # Check that the disabled side's ring values have no effect
    changed = dict(lattice)
    for z in range(1, planes - 1):
        for (x, y) in side_cells(side):
            changed[(x, y, z)] = [0] * model.DIRECTIONS
    ignored = model.sweep(changed, planes, make_cases.OMEGA_PLUS, make_cases.OMEGA_MINUS, model.ALL_SIDES & ~side)
    assert ignored == disabled

    enabled = model.sweep(lattice, planes, make_cases.OMEGA_PLUS, make_cases.OMEGA_MINUS, model.ALL_SIDES)
    assert enabled != disabled
