Idle power against the workload
===============================

The own idle-power check took full load as every net but the clocks
toggling in half the cycles with every clock gate open. On tile run 30's
final database the top's cells idled at 7.195 mW against 99.9 mW of that
load, 7.2%. Sign-off's power check gives the same cells 34.8 mW on the
workload run (runs/tile-grid.rst), against which the same idle power is
20.7%, and the quarters' cells were not counted at all. The quarter's own
run took its clock as running and read 34.7%, although an idle tile stops
that clock at its root gate.

The check now takes full load from the workload and judges idle over both
levels, as the specification's Floorplan and power section states it. The
verification document's Idle power share section describes the sources. No
level is routed on this machine, so every figure below is an estimate, and
its inputs are named.

Inputs
------

The quarter is the current flow's build of RTL e9b21c3 (the RTL of this
branch): its synthesized netlist, its placed database and its database
with the clock tree, with wires estimated from placement. The top is a
synthesis of the same RTL on this branch, read as a netlist without wires
or tree, with the quarters as black boxes. The workload run is
``test=workload`` over its steady window, 3,566.5 to 10,188.5 ns::

   activity: workload passed in 4 s, steady window 3566.5 to 10188.5 ns
   activity: counted 96821 bits to 3566.5 ns
   activity: counted 96821 bits to 10188.5 ns

That is the gate-level run of the quarter's synthesized netlist in
u_quarter0, whose bench passed with the same window as the RTL's. Its
build took 27 minutes on two CPUs.

Quarter
-------

On the database with the tree, at the typical corner:

========================================  ==========  ==========  ======
Full-load source                          Full load   Idle        Share
========================================  ==========  ==========  ======
Synthetic (every net in half the cycles,  111.8 mW    36.8 mW     32.9%
gates open, the quarter's clock running)
RTL register activity carried by OpenSTA  81.1 mW     0.198 mW    0.24%
Gate-level activity of the synthesized    31.3 mW     0.198 mW    0.63%
netlist
========================================  ==========  ==========  ======

Idle is now the quarter behind its shut root gate, so its cells draw
their leakage alone. The gate-level figure is near the 33.0 mW that
sign-off gave quarter run 16's cells. Carried from the registers alone,
OpenSTA's propagation on the synthesized netlist puts more than one
transition per cycle on 1,015 of 4,151 named combinational nets whose RTL
activity is known, and their sum is 18 times the RTL's, so that source
overstates full load 2.6 times and is kept only to try the script. On the placed database without the tree
the gate-level table gives 24.6 mW and 0.138 mW (0.56%).

The gate-level table lacks 10,113 of its 96,821 nets in the database,
because the floorplan removes synthesis' 9,426 buffers, so the check takes
a table whose nets are 85% present.

Both levels
-----------

The top's synthesized netlist was simulated at gate level in the same way
(15 minutes to build), and the tile's run took each quarter at the figures
of its database with the tree::

   NOTE idle_power_pct: idle 1.662 mW of the top's standard cells (clock 0.322, sequential 1.287, combinational 0.053)
   NOTE idle_power_pct: full load 6.913 mW of standard cells (clock 0.408, sequential 2.844, combinational 3.660), macros 1.240 mW
   NOTE idle_power_pct: the top's cells alone idle at 24.04% of their full load
   NOTE idle_power_pct: both levels idle at 2.454 mW of a full load of 132.055 mW
   FIGURE idle_power_pct 1.858 LIMIT 15 PASS at corner typ over the top and 4 quarters, ...

The top's netlist has no tree and no wires, which on tile run 30's routed
top made up most of its cells' 7.195 mW at idle and 34.8 mW at full load.
With those two figures, although that top predates the storage budget's
first step, and each quarter at 0.198 mW and 31.3 mW, both levels idle at
7.99 mW of 160.0 mW, 5.0%. Either way the share meets the
15% that the specification allows, because the quarters carry nearly all
of the full load and almost nothing at idle, while the top's cells alone
idle at 20.7% (tile run 30) to 24.0% (this netlist) of their full load.

What fails
----------

A power table with an unreadable line, a table of another netlist and a
tile run without the quarters' figures each stop the check with exit code
2; a table whose power is scaled by 0.001 gives 259.3% and exit code 1::

   FIGURE idle_power_pct NONE LIMIT 15 FAIL cannot measure: unread line in build/idle/bad/unread.tsv: _999999_	INVx1_ASAP7_75t_R	n/a
   FIGURE idle_power_pct 259.349 LIMIT 15 FAIL at corner typ, full load from sign-off's workload power in build/idle/bad/scaled.tsv; estimate: no clock tree, wires none (netlist only)
   FIGURE idle_power_pct NONE LIMIT 15 FAIL cannot measure: the design's cells draw 0.000 of the table's 64.562 mW, so build/idle/bad/other.tsv is of another netlist
   FIGURE idle_power_pct NONE LIMIT 15 FAIL cannot measure: MEASURE_QUARTER_IDLE_MW is not set

The sign-off path ran on a table in sign-off's layout written by OpenSTA,
not on a sign-off run, and ``make checks-quarter`` and ``make
checks-tile`` were not run, since no level is routed. The top was not
simulated with the quarters' netlists, and its idle and full load lack the
tree and the wires that dominate them on the routed top.
