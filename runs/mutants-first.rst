First mutation checks
=====================

The first ``signoff run signoff/lbm_tile.toml --only mutants`` (commit
25d5c23) stopped before drawing a mutant, because with no mutant on the
bench failed on the RTL as Yosys reads it::

   error run: with no mutant on, run test=workload of lbm_tile_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL memory at 12018.3 ns:
   cell (0, 0, 1) d_0 is ff94, expected ff3d

Every run failed there while the same RTL passed in Verilator directly. 384
of 8192 workload records were wrong, exactly the tile rows y = 0 and y = 31.
Replacing single units by their Yosys-read netlist located the fault in the
halo unit, and a per-cycle trace of its crossbar output showed the south and
north row words missing. Yosys writes a variable part-select on the left of
an assignment (``halo_xb_data[128 * south_quarter + 64 +: 64] = ...``) as a
select with a negative base, which Verilator misreads; a Verilator lint of
the netlist flags exactly those four lines with SELRANGE. The four writes now
select the quarter by comparison with constant part-selects, the same logic
in both readings (commit 0b3ec48).

The second run (commit 0b3ec48, 1652 s on ten cores) drew its mutants::

   FAIL  mutants      1 of 2 items passed, 1652 s
         fail all: 76.667 % (at least 85), 23 of 30 caught

The control-logic draw passed. The seven survivors of the general draw are a
constant in the halo fetch, ``writes_done`` stuck at 1, the halo transmitter's
relay-low pop condition, one partial-product bit of one relaxation unit in
quarter 2, the first stage of the ring reset synchronizer, the reset value of
a quarter's ``ctl_idle`` and the core reset's force on the root gates. None of
them has a sharper test yet, so the check stands in the pending list with
this figure.

=======================  ===================  ===================
Figure                   25d5c23              0b3ec48
=======================  ===================  ===================
baseline on Yosys RTL    fails (all 11 runs)  passes
general draw             not drawn            23 of 30
control-logic draw       not drawn            passed
=======================  ===================  ===================
