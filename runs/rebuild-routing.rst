Routing the rebuild
===================

Quarter run 23 kept the four M4 spacings of every routed quarter since run
13, and its detailed router spent 3 h 11 min in its first three passes.
Tile run 44's global routing did not converge. Quarter run 24 and tile runs
46 and 47 take the changes aimed at those causes, and tile run 48 builds the
top again on the latest RTL and flow.

Quarter run 24
--------------

Quarter run 24 took quarter run 23's synthesis (the RTL of 92ce964, which
the RTL of main still equals) and ran the flow's floorplan, placement, tree,
global and detailed routing stages on twelve threads pinned to twelve cores,
with two changes (a9ba6fe):

- The line macros of a column stand 0.24 um apart (five M4 pitches) instead
  of abutting, at y 133.2, 90.96 and 48.72 um. The floorplan check passes
  82 of 82 on run 24's placement, and fails on quarter run 23's (macros
  abutting).
- The pre-global-route hook keeps 0.45 of M2, 0.35 of M3, 0.2 of M4 and 0.1
  of M5 back, where the platform keeps 0.25 on every layer. In quarter run
  23, global routing used M2 to 54% and M5 to 26%, and 32,556 of the
  router's 55,035 violations after its first pass lay on M2 (16,107 of them
  end-of-line keep-outs).

The stages took 4 minutes (floorplan), 35 (placement), 18.5 (the tree and
its repair) and 31 (global routing and its repair). The figures against
quarter run 23:

=====================================  ==============  ==============
Figure                                 Run 23          Run 24
=====================================  ==============  ==============
Setup at placement (ps, TNS ns)        -65.2, -0.204   -99.6, -0.269
Register spread after the tree (SS)    81.6 ps         103.8 ps
Hold cells of the tree's repair        9,979           10,236
Setup after the tree (ps, TNS ns)      -17.5, -0.073   -11.8, -0.064
Extra global-route iterations          7               11
Overflow                               0               0
M2 / M3 / M4 / M5 demand (k)           391 / 526 /     323 / 483 /
                                       356 / 196       445 / 312
Wire at global routing (um)            1,041,134       1,105,672
Setup at global routing (ps, TNS ns)   -2.8, -0.011    -28.0, -0.054
Hold at FF at global routing (ps)      -30.3           -30.0
Instances, cell area (um2)             103,169,        104,604,
                                       14,568          14,677
=====================================  ==============  ==============

The hold figure at global routing is the hook's own margin of -30 ps, so
that detailed routing and the ECO on the routed database repair hold. Wire
grew by 6% as routes moved from M2 up to M4 and M5. Setup at placement and
the register spread came out worse than run 23's, although only the macro
rows moved and the lower macros by at most 0.48 um; the worst setup paths
and the tree's slowest branches were not traced.

The detailed router's first pass::

   [INFO DRT-0199]   Number of violations = 42452.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    619      0    681      0
   EOL                  0   2192      0    445      0    471      0     41
   Metal Spacing      109    968      0   2342      0   1367      0    371
   Recheck             36   5950      0   3941      0   1262      0    270
   Short                0   2779     88    770     25   1424     81    354
   eolKeepOut           0  12096      0   1471      0   2131      0    168
   [INFO DRT-0267] cpu time = 09:32:17, elapsed time = 00:51:11, memory = 31363.76 (MB), peak = 34056.87 (MB)

That is 42,452 violations against 55,035, and 23,985 on M2 against 32,556,
in 51 minutes against 53. The passes that followed, against run 23's:

======  ===============  ===============
Pass    Run 23           Run 24
======  ===============  ===============
0       55,035 (53 min)  42,452 (51 min)
1       14,418 (77 min)  9,281 (74 min)
2       13,110 (61 min)  7,160 (62 min)
3       1,071 (38 min)   392 (37 min)
4       152 (9 min)      74 (9 min)
5       14               43 (17 min)
======  ===============  ===============

Passes 0 to 4 took 3 h 53 min against 3 h 58 min, so keeping M2
back cut the violations of each early pass by a third or more but hardly
the time. The router's report after pass 5 lists 43 violations, and none
of them lies at a macro's foot: the stacked macros' M4 spacings are gone.
They cluster in the logic instead, 33 of them between x 103 and 105 um and
y 131 and 145 um (shorts on M2 and M3, and spacings to the VDD and VSS
rails on M3 and M4), and 6 around x 147.3 um, y 108 to 110 um, on M4 beside
the rails.

Detailed routing was still in its seventh pass (pass 6) when the work was
landed, about 4 h 25 min after it began (pin access took 7 minutes). The router writes no database before its last
pass, so run 24 has no routed database, extraction, GDS or sign-off, and
how many of the 43 the later passes clear is not known.

Tile runs 46 and 47
-------------------

Tile run 44's global routing (with 15,911 hold cells from a hold margin of
20 ps) had 212 units of overflow after 15 extra iterations and 409 after
20. Tile run 46 ran global routing alone on tile run 45's tree database (a
hold margin of 8 ps, 10,793 hold cells), on three threads: 577 units after
5 extra iterations, 206 after 10 and 367 after 15, where it was stopped.
Fewer hold cells did not make it converge.

Its overflow was horizontal. Of the 577 units after the fifth iteration,
the largest groups lay in gcells with 3 tracks over the south quarters
beside the vertical channel (x 150 to 250 um, y 100 to 125 um, 129 units),
where M6 is the only horizontal layer open to the top, in like gcells over
the north quarters (y 275 to 300 um, 61 units), and in gcells of about 21
tracks across the strip below (x 100 to 350 um). Tile run 47 ran the same
global routing on a copy of the same database with 0.15 of M4 and 0.1 of M6
kept back, where the platform keeps 0.25, on two threads:

=========================  ==========  ==========
After extra iteration      Run 46      Run 47
=========================  ==========  ==========
5                          577         192
10                         206         11
15                         367         3
16                         stopped     0
=========================  ==========  ==========

Run 47 converged in 1 h 14 min after 41 minutes of pin access, with
2,471,238 um of wire and every layer under 52% of its capacity. The tile's
configuration takes those two settings (8c6196e).

Its timing on global-route parasitics is far from met::

   grt: slow setup WNS -1081.7 ps TNS -280282.4 ps, hold WNS -108.5 ps TNS -2196.7 ps
   grt: fast setup WNS -680.3 ps TNS -55311.0 ps, hold WNS -140.2 ps TNS -7605.3 ps
   grt: core_clk slow insertion least 895.1 mean 929.8 most 1065.9 ps, spread 170.7 ps over 7316 registers

The tree stage had read -72.9 ps on placement estimates. The worst path
(OpenSTA in a scratch script on run 47's global routing, propagated clocks,
global-route parasitics) leaves quarter 3's crossbar output through a band
cross buffer whose net carries 102.9 fF, and the wire from that buffer to
the crossbar's AND gate takes 1,280 ps::

     1    1.1   16.6  576.7 1197.2 v u_quarter3/xb_out_data[127] (lbm_quarter)
     1   41.6  120.2   37.0 1234.3 v place24979/Y (BUFx3_ASAP7_75t_L)
     3  102.9   47.5  256.1 1490.3 v lbm_cross_buffer_3069/Y (BUFx6f_ASAP7_75t_L)
     2    1.4  104.9 1280.2 2770.5 v _80526_/Y (AND2x2_ASAP7_75t_R)
                            -1081.7   slack (VIOLATED)

Of the 2,000 worst endpoints (all under -200 ps), the largest groups are
the quarters' crossbar outputs into the crossbar's merge registers, the
crossbar's registers into the quarters' crossbar inputs, and the stream
unit's input registers into the quarters' data inputs (395). This is the
miss that tile run 30 showed at sign-off (-1,998.4 ps): the band's cross
nets are routed as long wires on the router's choice of layers. The flow
leaves repair after global routing to the ECO on the routed top, and the
layers that these nets take in run 47 were not read.

Tile run 48
-----------

Tile run 48 is the top with the RTL of e875fe3 (the refusal armed at every
error end) and the committed flow of 8c6196e, on views written from quarter
run 24's tree database (``make views-quarter LBM_VIEW_SOURCE=4_cts``, then
``make synth-tile floorplan-tile place-tile cts-tile grt-tile``, three
threads on the three cores that the quarter left free). Synthesis gave
47,386 cells, the scan stitch eight chains of at most 941 of the 7,524
scan cells with one lockup latch, and placement -197.6 ps (TNS -18.7 ns)
against tile run 44's -240.6 ps. The tree::

   cts: core_clk slow insertion least 899.7 mean 931.1 most 1026.1 ps, spread 126.4 ps over 7316 registers
   cts: core_clk fast insertion least 567.0 mean 591.9 most 648.2 ps, spread 81.2 ps over 7316 registers
   cts before repair: slow setup WNS -237.4 ps TNS -17308.5 ps, hold WNS -152.6 ps TNS -155641.1 ps
   cts: added 11721 hold cells, 854.46 um2
   cts: slow setup WNS -90.7 ps TNS -999.0 ps, hold WNS -71.3 ps TNS -5111.8 ps
   cts: fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -61.0 ps TNS -7539.4 ps
   cts: 73969 instances, cell area 9306.0 um2, utilization 84.0%, SLVT 7.0%

The hold cells take 9.2% of the top's cell area. The register spread and
the hold left after repair are worse than tile run 45's (-51.1 ps at SS,
-38.6 ps at FF), and were not traced.

Quarter run 25 and tile runs 49 and 50
--------------------------------------

The build folder of the runs above did not survive into the next session,
so both levels were built again from main at 93e96b3 on an empty build
folder. Quarter run 25 is the committed quarter flow (``make rtl-snapshot``,
then the flow's synth, floorplan, place, cts, grt and route targets with
LBM_RTL at the snapshot, twelve threads on twelve cores up to global
routing and fifteen on all fifteen cores for detailed routing). Tile run 49
is the committed top flow on three threads on the other three cores: its
floorplan and placement on views written from quarter run 25's placed
database, its tree on views written from quarter run 25's tree database
(``write_views.tcl``, one corner a session). Tile run 50 is tile run 49's
tree routed globally with the crossings pinned (below).

Quarter run 25 repeats quarter run 24 exactly: every figure that both logs
give is equal, from the tree (spread 103.8 ps at SS over 14,290 registers,
10,236 hold cells, 104,144 instances and 14,635.0 um2) to global routing
(setup -28.0 ps, TNS -54.4 ps at SS, hold -30.0 ps at FF) and the detailed
router's first three passes (42,452, 9,281 and 7,160 violations). The
stages took 8.6 minutes (synthesis), 1.9 (floorplan), 21.0 (placement),
15.9 (the tree and its repair) and 26.8 (global routing). On fifteen
threads the router's passes took:

======  ===============  ==========================
Pass    Run 24 (12)      Run 25 (15)
======  ===============  ==========================
0       42,452 (51 min)  42,452 (40 min 29 s)
1       9,281 (74 min)   9,281 (57 min 55 s)
2       7,160 (62 min)   7,160 (56 min 45 s)
======  ===============  ==========================

Passes 1 and 2 of run 25 shared three of the fifteen cores with tile run
50's global routing (threads pinned to cores 12 to 14 in both).

The router's fourth to sixth passes left 392 (30 min 27 s), 74 (6 min
30 s) and 43 (15 min 4 s) violations, as in run 24. The sixth pass used
about 1.4 threads on average (21 min of processor time in 15 min), so a
few workers around the remaining violations set the pace of each later
pass.

Tile run 49
-----------

Tile run 49 synthesized in 3 minutes; placement's hook took out 3,548
band buffers and gave 1,462 nets from the north a buffer and 1,510 columns
from the strip one (368 with a second buffer), and placement's repair put
1,774 buffers on 852 nets. The tree (53.8 minutes on three threads)::

   cts: core_clk slow insertion least 859.8 mean 892.3 most 1001.3 ps, spread 141.5 ps over 7316 registers
   cts: core_clk fast insertion least 549.3 mean 570.1 most 628.7 ps, spread 79.4 ps over 7316 registers
   cts before repair: slow setup WNS -253.5 ps TNS -15687.2 ps, hold WNS -137.5 ps TNS -128406.7 ps
   cts: added 10998 hold cells, 801.75 um2
   cts: slow setup WNS -68.2 ps TNS -459.7 ps, hold WNS -49.4 ps TNS -3418.7 ps
   cts: fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -49.7 ps TNS -5205.5 ps
   cts: 73202 instances, cell area 9272.2 um2, utilization 84.0%, SLVT 7.3%

The hold cells take 8.6% of the top's cell area. Against tile run 48
(tree views throughout) the spread is 15 ps wider and the hold left after
repair 22 ps smaller at SS; the placement differs, since the views under
it were the placed quarter's.

The kept wires across the band
------------------------------

Placement's hook keeps each net from a cross buffer to its loads from
repair (``lbm_cross_net_*``, dont_touch), because a buffer on it would
land in the vertical channel again. A net from the north has its buffer
in the horizontal channel below its driver, so the kept net runs across
the band and then on along the strip to every load. Read on tile run 49's
placed database (OpenROAD, a scratch script, the Manhattan distance from
the buffer's output to its farthest load):

==================  =========
Reach (um)          Kept nets
==================  =========
under 100           1
100 to 200          1,932
200 to 300          1,019
300 to 400          377
400 to 500          11
==================  =========

1,407 of the 3,340 kept nets reach more than 200 um with no repeater. On
M2 (46 ohm and 0.18 fF a um in the platform's layer values) 400 um of
wire alone takes about 680 ps at SS by the Elmore estimate, on M7 about
150 ps: tile run 47's worst wire (102.9 fF, 1,280 ps) is of this kind.

The hook ahead of global routing now takes ``LBM_CROSS_PIN=all``: every
crossing with a single buffer whose farthest load lies more than
``LBM_CROSS_PIN_REACH`` (40) um from the point straight across the band
gets a second buffer there, at the band's other edge. The kept wire then
spans only the band, and the wire on to the loads is repaired on placement
estimates before detailed placement. The committed default stays 0.

Run on tile run 49's tree database in a scratch session (the hook, then
OpenSTA at SS on placement estimates with propagated clocks):

=============================  ==============  ==============
Figure                         Pin off         Pin all
=============================  ==============  ==============
Crossings pinned               0               1,254
Repair buffers                 0               792 on 539 nets
Detours over 100 / 200 um      562 / 524       0 / 0
Kept cross nets                2,972           n/a
Setup WNS (ps)                 -427.3          -240.1
Setup TNS (ns)                 -23.85          -10.54
=============================  ==============  ==============

Legalization after the repair moved no cell more than 85.2 um. The worst
path left crosses the band twice, from the crossbar's beyond_north
register through two crossings, an AO32 on the band's other side and two
more crossings into merged[215]; a quarter's crossbar output into
merged[269] misses by 92.2 ps, with 680.7 ps from the quarter's clock pin
to its output in the quarter's view.

Tile run 50 (LBM_CROSS_PIN=all at global routing, three threads) pinned
the same 1,254 crossings and converged in its 26th extra iteration (323,
75, 17 and 4 units of overflow after 5, 10, 15 and 20; 2 h 20 min of
routing after 23.5 minutes of pin access), with 2,608,948 um of wire. On
its parasitics::

   grt: slow setup WNS -806.2 ps TNS -316389.6 ps, hold WNS -138.4 ps TNS -18183.1 ps
   grt: fast setup WNS -376.1 ps TNS -10702.3 ps, hold WNS -130.6 ps TNS -47819.9 ps
   grt: core_clk slow insertion least 912.8 mean 1004.7 most 1162.3 ps, spread 249.5 ps over 7316 registers

The worst setup is 275 ps better than tile run 47's and the total worse.
The worst path (OpenSTA on global-route parasitics, SS) now loses its time
on the kept wire across the band itself: 59.6 fF after
lbm_cross_buffer_825 and 420.8 ps to the pinned buffer at the other edge,
where a straight span over a south quarter on M7 would carry about 27 fF.
So the router did not take the short way across; which layers it took was
not read. The next step is to give the pinned spans the clock type, as
the planned crossings had (``lbm::hold_cross_spans``), so that they keep
to M4 to M7; it has not been run.

Quarter run 25: detailed routing
--------------------------------

The router went on from its sixth pass to 29, 29, 2, 2, 1, 1 and 0
violations in passes 6 to 12, and ended with none after 4 h 30 min
(peak 38.7 GB), with 909,018 um of wire and 1,243,670 vias. The stacked
macros' M4 spacings, which every earlier routed quarter kept, are gone.
Fill cells followed (5_route.odb). The final report, the GDS and sign-off
did not run in the session.
