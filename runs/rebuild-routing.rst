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
