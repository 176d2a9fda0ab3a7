Reference model and test cases
==============================

The reference model computes one sweep of the tile in Python, bit for bit as
the specification's Collision section defines it. You use it to produce the
expected destination lattice for a testbench run, and to check a proposed
change of the arithmetic before it reaches the RTL.

The model
---------

``model/lbm_model.py`` works on a lattice of 34 x 34 x Z records: the tile's
32 x 32 column and a one-cell ring of neighbor-tile cells around it. You pass
the lattice as a dictionary from ``(x, y, z)`` to a record, with x and y from
-1 to 32 and z from 0 to Z-1. A record is a list of 19 ints, d_0 first. Fluid
values are signed, from -32767 to 32767, and a solid record holds
``SOLID_CODE`` (0x8000) in all 19 places. ``sweep(lattice, planes, omega_plus,
omega_minus, halo_enable)`` returns the new column as a dictionary of the same
kind, without the ring.

For every fluid cell the model pulls each p_i from the cell at x - c_i, takes
the cell's own d_ī wherever the pulled value is the solid code, and calls
``collide`` from ``model/lbm_collision.py``. A solid cell stays solid. Sources
in plane -1 or Z read as solid, and so do all ring cells of a disabled side.
The ring corners belong to the west and east sides: cell (-1, -1) comes over
the west link, and it reads as solid when the west side is disabled, whatever
the south side does. The model rejects a lattice whose planes 0 and Z-1 hold a
fluid cell, a record that mixes the solid code with fluid values, and a plane
count below 3.

Case files
----------

``python3 model/make_cases.py`` writes every case into ``tests/cases`` (or
into the folder you give as its argument) and reports, for each case, how many
fluid cells it has and how many bounce-backs it exercises. The cases are
seeded, so the files come out the same on every run. Each case NAME has four
files, all readable by ``$readmemh``. Each starts with a comment line naming
the generator, and holds one value per line:

``NAME_in.hex``
    The source lattice, 32 x 32 x Z records in memory order (x, then y, then
    z). A record is 76 hex digits, 304 bits, with d_i at bits 16i+15 to 16i,
    so d_18 comes first on the line.

``NAME_ring.hex``
    The neighbor cells, 132 records per plane for z = 0 to Z-1: x = -1 for
    y = -1 to 32, then x = 32 for y = -1 to 32, then y = -1 for x = 0 to 31,
    then y = 32 for x = 0 to 31. The ring holds the neighbor's values even on a
    disabled side. Your bench must treat a disabled side as solid, as the model
    does.

``NAME_out.hex``
    The expected destination lattice, in the format of ``NAME_in.hex``.

``NAME_cfg.hex``
    Four 32-bit words: Z, omega_plus, omega_minus and the halo enable mask
    (bit 0 w, bit 1 s, bit 2 e, bit 3 n).

=========  ==  =============  ======  ===============================================
Case       Z   Rates          Sides   Contents
=========  ==  =============  ======  ===============================================
workload   8   6666 / 199A    all     Smooth flow near equilibrium, about 0.04 in x,
                                      fluid everywhere between the caps
solids     5   6666 / 199A    all     Walls on the quarter seams, split quarter
                                      corners, tile edges and corners, solid ring
                                      cells; every direction bounces back from every
                                      kind of source (own quarter, each seam, each
                                      side, each ring corner)
disabled   4   6666 / 199A    s, e    Flow near equilibrium, w and n disabled, a
                                      fluid ring on all four sides
small      4   4CCD / 3333    all     Random values from -3000 to 3000, about 10%
                                      solid cells in the column and the ring
columns    3   FFFF / 8001    w, e    Random values up to 5000, about 8% solid
                                      cells; rates of about 4 and 2 reach the rate
                                      multiplier's top partial products
rows       3   8001 / FFFF    s, n    As columns, with the rates swapped
=========  ==  =============  ======  ===============================================

The rates are Q2.14: 0x6666 and 0x199A are 1.6 and 0.4, and 0x4CCD and 0x3333
are 1.2 and 0.8. Both settings give the magic parameter
(1/wp - 1/2)(1/wm - 1/2) = 1/4. The rates of columns and rows lie outside
(0, 2) on purpose: they are arithmetic tests, not stable flows. The ring's planes 0 and Z-1 are solid in every
case, as the neighbors' caps would be.

Tests
-----

Run ``python3 -m pytest tests/model`` from the repository root. Besides checking
the committed case files against the model and regenerating them into a
scratch folder, the tests check properties that any correct sweep has:

* At zero rates the sweep only streams, and in a box closed by solid caps and
  disabled sides it permutes the values.
* In a closed box the total of all fluid values changes by at most 9 units
  per fluid cell and sweep. The 19 equilibria of a cell sum to rho exactly, so
  only the rounding of the 19 relaxation terms remains.
* A uniform fluid whose records hold the equilibrium of their density at zero
  velocity (ep in both members of each pair, e0 in the rest value) is a fixed
  point for every density.
* A single fluid cell between solids comes out with its values reversed at
  zero rates, and as the collision of the reversed record otherwise.
* Mirroring the lattice in x mirrors the result exactly when wm = 0. Otherwise
  a direction with cx nonzero may differ by up to ceil(2 wm / 2^15), because
  ``>>>`` rounds toward minus infinity and so em(-cu) is not -em(cu).
* A disabled side gives the same result as a solid ring on that side, and its
  ring values have no effect.

