Rebuild on the mended RTL
=========================

Quarter run 23 and tile run 44 rebuild both levels from an empty build
folder on a replaced machine, with the committed flow and the RTL of
92ce964: every mend of the faults found at the tile's ports and the refused
first start after an error end (5ebd8f5). The quarter's RTL is unchanged
since d05d336, so quarter run 23 repeats quarter run 22 on the flow of
92ce964, whose flow files are those of d05d336.

Quarter run 23
--------------

``make synth-quarter floorplan-quarter place-quarter cts-quarter
grt-quarter`` ran on twelve threads pinned to twelve cores, on a copy of the
RTL (``make rtl-snapshot``). The stages took 8.9 minutes (synthesis), 4.5
(floorplan), 30.2 (placement), 16.7 (the tree and its repair) and 28.0
(global routing and its repair, beside the tile's view writing), 1 h 28 min
from start to global routing, against about 2 h 40 min on four threads.

Every figure that the flow printed up to global routing equals quarter run
22's (runs/quarter-late-inputs.rst): 88,259 cells and 16,142.6 um2 at
synthesis, 14,290 scan cells in 12 chains of at most 1,191, the macros in
the same places, setup -65.2 ps (TNS -204.1 ps) at placement, registers
spread 81.6 ps at SS after the tree, 103,169 instances and 14,534.3 um2
(SLVT 6.0%) after its repair, and at global routing setup -2.8 ps
(TNS -10.6 ps), hold -30.3 ps at FF on 108 endpoints and 1,041,134 um of
wire. The flow repeats exactly at a fixed thread count.

Detailed routing started from that global routing on the same twelve
threads (the flow's detailed route step alone), with the tile's flow on
the other three cores::

   [INFO DRT-0199]   Number of violations = 55035.     (pass 0, 53 min)
   [INFO DRT-0199]   Number of violations = 14418.     (pass 1, 77 min)
   [INFO DRT-0199]   Number of violations = 13110.     (pass 2, 61 min)
   [INFO DRT-0199]   Number of violations = 1071.      (pass 3, 38 min)
   [INFO DRT-0199]   Number of violations = 152.       (pass 4, 9 min)
   [INFO DRT-0199]   Number of violations = 14.        (pass 5)
   [INFO DRT-0199]   Number of violations = 8.         (passes 6 and 7)
   [INFO DRT-0199]   Number of violations = 4.         (pass 8, 9 min)

Pin access took 6.5 minutes. The first three counts equal quarter run
22's, whose passes took 56, 80 and 66 minutes beside a tile run that shared
two of its cores, so that sharing did not cause run 22's slow passes: an
early pass of this quarter takes about an hour on twelve threads, at up to
36.9 GB. Run 22 was stopped in its fourth pass; there the router's count
falls to about a thousand, as quarter run 19's did in its fourth (887), and
the router then needs minutes a pass.

The router's report after pass 5 (written every fifth pass) lists 14
violations: the four M4 spacings that every quarter run since run 13 has
kept, four spacings between signal wires and the VSS rails on M3, and six
between signal wires on M2, all in the logic. Each of the four lies at the foot of a line macro that stands
on another (rows 0 and 1 of each column, at y 133.2 and 91.2 um), between
the lower macro's M4 obstruction, which reaches its top edge, and the wire
to the upper macro's lowest pin, 0.048 um above that edge::

   violation type: Metal Spacing
   	srcs: inst:u_buffer.g_ram\[2\].u_line_ram.u_ram net:u_buffer.aligned_word\[464\]
   	bbox = (17.7760, 91.2000) - (17.8000, 91.2480) on Layer M4

The macro placement stacks the three macros of a column with no gap, so a
gap of a few M4 pitches between stacked macros is the change that these
four call for; no run has tried it. After pass 8 only those four were
left, as in quarter run 19 from its pass 9 on.

The run was stopped in pass 9 (of 24 allowed), 4 h 26 min after
detailed routing began, so that the work could land. The router saves no
database before its last pass, so the routed quarter's wire, extracted
timing and GDS were not reached, and nothing of it was signed off.

Tile run 44
-----------

Tile run 44 took the top's RTL of 92ce964 on views written from quarter run
23's tree database (``make views-quarter LBM_VIEW_SOURCE=4_cts``, one
session a corner, on the tree with placement estimates), with the committed
flow on three threads pinned to the three cores that the quarter left free
(``make synth-tile floorplan-tile place-tile cts-tile grt-tile``).
Synthesis took 3.3 minutes, floorplan and placement 29 minutes and the
tree 53 minutes.

Synthesis gave 47,271 cells (81,531 um2 with the quarters). The floorplan
made a die of 409.104 x 450.090 um with the quarters at x 5.616 and 210.480
um and y 80.064 and 268.368 um, and channels of 11.976 and 11.994 um, and the scan stitch made eight chains of at most
941 of the 7,524 scan cells, with one lockup latch. Placement ended at
setup -240.6 ps (TNS -24.5 ns) with ideal clocks.

The tree, with the quarters' clock muxes off the port's tree::

   cts: core_clk slow insertion least 874.0 mean 901.5 most 1010.8 ps, spread 136.9 ps over 7316 registers
   cts: core_clk fast insertion least 550.3 mean 574.4 most 628.5 ps, spread 78.2 ps over 7316 registers
   cts: clock buffers 1504, 350.97 um2
   cts before repair: slow setup WNS -234.0 ps TNS -20696.7 ps, hold WNS -129.7 ps TNS -121500.4 ps
   cts before repair: fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -76.2 ps TNS -109196.2 ps
   cts: added 15911 hold cells, 1159.91 um2
   cts: slow setup WNS -73.5 ps TNS -3861.1 ps, hold WNS -51.1 ps TNS -1639.1 ps
   cts: fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -38.6 ps TNS -3807.0 ps
   cts: 78213 instances, cell area 9622.7 um2, utilization 84.1%, SLVT 6.2%

After repair the quarters' registers sit within 11.0 ps of the top's mean
at SS; at FF quarter 0's sit 17.6 ps before it and the others within
4.4 ps. Quarter 0 takes 17 delay buffers ahead of its root gate, and the
others 7 or none, so the delay that balances it at SS is short at FF. The
hold repair needed 15,911 cells for 4,220 failing endpoints (12.1% of the
top's cell area, over the 10% aimed at), as tile run 42 did (15,915), while
the register spread (136.9 ps at SS) is 11 ps over tile run 42's and still
over the 100 ps aimed at. Tile run 43's first repair round had inserted
2,743, so the count grows over the rounds; which paths take the cells was
not read.

Where the hold cells go
~~~~~~~~~~~~~~~~~~~~~~~

A count of the hold cells in tile run 44's tree database by the pin that
each chain of them ends on (a scratch odb script, not committed): 15,911
cells in 8,254 chains, of one cell (4,004), two (1,617), three (2,223) or
more; 5,245 of the pins they end on are scan inputs (SI), 3,309 of them in
the halo unit, 1,137 in the stream unit and 589 in the crossbar, and 1,209
are data inputs. The flow times shift paths in its one SDC with scan_en
free, and a scan path from one register's output to the next one's scan
input has little hold slack with ideal clocks, so a margin of 20 ps gave
most scan paths a cell, as it did in the quarter before its margin became
8 ps.

Tile run 45 ran tile run 44's tree stage again on its placement with
HOLD_SLACK_MARGIN = 8 (two threads, the tree stage alone, 52 minutes). The
tree came out the same (the same insertion, spread and figures before
repair), and the repair::

   cts: added 10793 hold cells, 786.81 um2
   cts: slow setup WNS -72.9 ps TNS -804.9 ps, hold WNS -51.1 ps TNS -1640.9 ps
   cts: fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -38.6 ps TNS -4113.6 ps
   cts: 73095 instances, cell area 9249.6 um2, utilization 83.9%, SLVT 6.7%

That is 5,118 cells fewer, 8.5% of the top's cell area against 12.1%, with
the same worst hold misses (-51.1 ps at SS, -38.6 ps at FF) on 335
endpoints against 283, and a setup TNS of -0.80 ns against -3.86 ns. The
committed flow now takes 8 ps at the top too.

The misses left are read from tile run 45's database (OpenSTA in a scratch
script, propagated clocks on placement estimates, 400 worst paths a
corner). At FF, 64 are halo_n_rx_data into the north pin stage's input
registers, and nearly all others are scan paths between registers on
different branches of the tree: the worst, from a halo transmitter's
register to a relay queue's entry, launches at 534.1 ps on a branch behind
a root delay line and the register tree, and captures at 654.9 ps behind a
clock gate with five group delay buffers ahead of it, 121 ps later, after
which three hold cells leave it 38.6 ps short. The scan stitch orders each
chain by place before the tree is built, so neighbors in a chain often sit
on branches that the tree balances only coarsely against each other.
Keeping each chain's neighbors on one clock gate's branch where the order
allows is a change to the stitch that no run has tried.

Global routing of tile run 44
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing (one thread busy of three, 15 minutes of pin access first)
ran its extra iterations without clearing the overflow. The router's
congestion reports, written every fifth extra iteration, count::

   after extra iteration  5: 638 gcells over capacity, 712 units of overflow
   after extra iteration 10: 207 gcells, 227 units
   after extra iteration 15: 201 gcells, 212 units (197 horizontal, 4 vertical)
   after extra iteration 20: 361 gcells, 409 units (356 horizontal, 5 vertical)

Of the 201 gcells after the 15th, 128 lie between x 150 and 250 um and y 25 and 125 um:
in the strip below the south quarters, around the foot of the vertical
channel (x 198.5 to 210.5 um), and along the south quarters' bottom edges
next to it (y 80.064 um). The rest are spread over the strip and the
horizontal channel. After the 20th, 203 of the 361 lie in that area. The
run was stopped in its 24th extra iteration (of 30) to land, after 3 h 20
min of global routing, not converging.
