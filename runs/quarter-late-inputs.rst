Late inputs into wide registers
===============================

Quarter run 19 missed setup by 213.2 ps at SS in sign-off, on 5,278
endpoints that all started at in_valid. Three quarter runs since then each
took one cause out of the quarter's RTL and were judged after the clock tree
and its repair. All three use the frame handshake split of 200 ps for
ctl_ready and 300 ps for ctl_go (0c8f0c3), eight threads for quarter run 20
and four for the others, and the committed flow otherwise.

Causes
------

In_valid enabled about 2,200 flops of the unpack, the waiting beat
registers and the open quad's fields, and its buffer tree took thirteen
cells after the port's 450 ps. The waiting beat register of the next
position now loads in_data in every cycle unless it holds the oldest of two
waiting beats that stays, and the open quad's fields load in every cycle
while the quad is open (quarter run 20, RTL of 0c8f0c3). With that gone,
quarter run 20 placed with 3,460 of its 3,480 failing endpoints behind
out_ready::

   Startpoint: out_ready (input port clocked by core_clk)
   Endpoint: u_pack.queue_data[2][4]$_DFFE_PP_
   ...
                                   1032.92   data arrival time
                                    941.48   data required time

The pack's pop decided the write entry and whether the tail was free, and
those selects fanned out to every byte of the seven queue entries. They are
now formed from registers for a pop and for none, and pop picks between
the two results at each entry's input (quarter run 21, RTL of df982bc).

After the tree, quarter run 20 also showed in_data and the unpack's beat
registers reaching the arrival quad through a chain of eight muxes, one for
each half and quad that can fill a field, which the loop in the RTL had
written in order::

   Startpoint: in_data[190] (input port clocked by core_clk)
   Endpoint: u_unpack.arrival_word[62]$_DFFE_PP_
        2    1.5   14.4   30.7  995.4 v input173/Y (BUFx12f_ASAP7_75t_SL)
   ...
        1    0.5   19.8   56.9 1161.2 v _123654_/Y (OA211x2_ASAP7_75t_R)
        1    0.4   17.4   28.0 1189.1 v _123655_/Y (AO221x1_ASAP7_75t_SL)
        1    0.6   21.8   35.4 1224.5 v _123656_/Y (OA211x2_ASAP7_75t_SL)
        1    0.6   18.8   29.1 1253.6 v _123657_/Y (AO221x1_ASAP7_75t_SL)
        1    0.7   20.5   56.8 1310.4 v _123659_/Y (OA211x2_ASAP7_75t_R)
        1    0.6   18.7   29.0 1339.5 v _123660_/Y (AO221x1_ASAP7_75t_SL)
        1    6.6   33.3   29.2 1368.7 v _123661_/Y (OA21x2_ASAP7_75t_SL)
                               -28.6   slack (VIOLATED)

At most one pick matches, so the picks are now masked and ORed, and the
unpack's waiting flag is a register loaded from the next state, which takes
the count's comparison off the select of the 512-bit unpack data (quarter
run 22, RTL of d05d336).

The quarter unit bench, the sign-off benches of both levels and the
four-state reset simulation pass on each of the three RTL versions. The
pack's change was meant to keep the queue's behavior in every cycle; a
Yosys equivalence run of the old and new module did not finish in 20
minutes, so that rests on the benches alone.

Results
-------

Figures are the flow's own at SS with estimated parasitics, hold at the
worse corner. The port slacks come from a scratch OpenSTA script on each
stage's database with propagated clocks and that stage's wire estimates,
not from the flow.

==================================  ============  ============  ============
Figure                              Run 20        Run 21        Run 22
==================================  ============  ============  ============
Cells at synthesis                  92,339        92,094        88,259
Cell area at synthesis (um2)        16,598        16,580        16,143
Setup at placement (ps)             -92.3         -47.7         -65.2
TNS at placement (ns)               -134.3        -0.76         -0.20
Failing endpoints at placement      3,480         26            7
Setup before the tree's repair      -181.4        -134.7        -179.3
Setup after the tree (ps)           -28.6         -2.6          -17.5
TNS after the tree (ns)             -7.33         -0.004        -0.073
Hold after the tree (ps)            -12.2         7.8           7.6
Register spread after the tree      95.2          103.0         81.6
Hold cells (um2)                    711.6         803.1         727.5
Cell area after the tree (um2)      15,230        15,106        14,534
SLVT share after the tree           13.5%         13.3%         6.0%
ctl_go, ctl_ready after the tree    -11.4, -17.6  2.5, 4.2      0.7, 3.0
Setup at global routing (ps)        not run       -0.7          -2.8
Hold at global routing (ps)         not run       -11.6         -30.3
Register spread at global routing   not run       118.2         108.5
ctl_go, ctl_ready at global route   not run       10.5, 10.8    20.0, 5.9
==================================  ============  ============  ============

Quarter run 20's failing endpoints after the tree came from out_ready
(416, worst -19.4 ps), in_data (396, -28.6 ps), the plane buffer's cycle
count into the line macros (44, -25.6 ps), the unpack's beat registers
(16), ctl_go (4) and ctl_start (2). Quarter run 21's six came from the
cycle count (-0.7 ps) and in_data (-2.6 ps). Its global routing converged
in its sixth extra iteration without overflow (1,149,598 um), and the stage
took 60 minutes on four threads, most of it in repair.

At placement, quarter run 22's worst path was in_valid into the new
waiting flag register (-65.2 ps), which the tree's repair closed. Its 38
failing endpoints after the tree came from in_data (-4.6 ps) and ctl_start
(-17.5 ps, into a clock gate's enable). Its global routing converged in its
seventh extra iteration without overflow (1,041,134 um), with setup 2.8 ps
short (TNS -10.6 ps) and hold 30.3 ps short at FF on 108 endpoints, where
the flow leaves hold to the routed block. Its registers spread 108.5 ps at
SS and 94.4 ps at FF.

The layout of quarter run 21 at global routing (``openroad -python
scripts/draw_layout.py`` on its 5_1_grt.odb): line macros green, flops red,
other cells blue.

.. image:: lbm_quarter_run21_grt.png

Quarter run 22, detailed routing
--------------------------------

Quarter run 22's detailed routing started from its saved global routing
(the flow's detailed route step alone, twelve threads, the committed flow of
d05d336, whose later commits change no flow file). Pin access took 6
minutes. The router's violations fell less than in earlier quarters after
the first pass::

   [INFO DRT-0199]   Number of violations = 55035.     (pass 0, 56 min)
   [INFO DRT-0199]   Number of violations = 14418.     (pass 1, 80 min)
   [INFO DRT-0199]   Number of violations = 13110.     (pass 2, 66 min)

==============  ======  ======  ======  ======  ======  ======
After pass 2    M1      M2      M3      M4      M5      Vias
==============  ======  ======  ======  ======  ======  ======
eolKeepOut      0       4,032   944     1,204   63      0
Metal spacing   58      323     1,525   407     32      0
EOL             0       956     287     250     15      0
Short           0       873     467     516     11      42
Cut spacing     0       0       0       0       0       477
Recheck         10      331     249     37      1       0
==============  ======  ======  ======  ======  ======  ======

The run was stopped 8 minutes into pass 3 (13,110 violations at 20%),
after 3 h 39 min, because at about an hour a pass it could not reach its
24th pass before the work had to land. The router saves nothing between
passes, so no routed database or violation map exists. Its wire then
measured 860,482 um with 1,264,195 vias, at a peak of 36.5 GB. A count of
cell area and pins in 5 um bins of the global-routing databases of runs 21
and 22 (a scratch OpenROAD script, not committed) shows the same mean cell
density (0.53 and 0.53 of the free area), the same pin density (13.4 and
13.1 pins per um2) and the same peaks (0.91 and 0.89), so it names no
crowded region that run 22 has and run 21 lacks. The router's own report
of where the violations lie is needed: the next routing of the quarter
should write it every few passes (detailed_route's DRC report per
iteration step).

Not done
--------

None of the three runs was routed in detail or signed off, so their setup
and hold figures are the flow's estimates. Quarter run 22's detailed
routing was stopped in its fourth pass with 13,110 violations left. The register spread of runs 21 and 22 at
global routing is over the 100 ps target. The hold misses of the
routed quarter at FF (quarter run 19) were not addressed, and the plane
buffer's cycle count into the line macros stays within a few picoseconds
of its limit.
