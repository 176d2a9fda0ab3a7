Rebuild on the split frame handshake
====================================

The quarter's budgets for ctl_ready and ctl_go left the top 50 ps for the
frame handshake, a path that crosses from a north quarter to the launch gate
in the strip and back. They now give the quarter 250 ps at each end and the
top 500 ps (the specification's Port budgets section, 27e021a). Quarter run
19 took the quarter RTL of e9b21c3, which the later mends do not touch,
through placement, the tree and global routing on four threads with those
budgets. Tile run 39 placed the top of 029a994 (before the halo and ring
mends) on views written from quarter run 19's tree database, and tile run
40 the top of fbb0b8b (with the mends) on the same views.

Quarter run 19
--------------

Synthesis gave 95,746 cells and 14,289 flops (16,799 um2). The quarter
placed at -225.5 ps, TNS -345.0 ns, on the same path as quarter run 18: the
in_valid port through the unpack's beat select into the arrival quad,
thirteen cells after the port's 450 ps::

   450.00  450.00 ^ input external delay
    28.88  478.88 ^ in_valid (in)
   ...
    26.39 1162.19 ^ place15810/Y (BUFx6f_ASAP7_75t_L)
     3.83 1166.02 ^ u_unpack.arrival_word[50]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
  -225.47   slack (VIOLATED)

The tree and its repair left the same paths, and global routing converged
in its sixth extra iteration without overflow::

   [LBM] cts: slow setup WNS -180.4 ps TNS -489627.2 ps, hold WNS 0.0 ps TNS 0.0 ps
   [LBM] cts: added 8717 hold cells, 635.47 um2
   [LBM] cts: 111492 instances, cell area 15315.6 um2, utilization 56.6%, SLVT 11.8%
   [LBM] grt: slow setup WNS -186.6 ps TNS -532796.8 ps, hold WNS 0.0 ps TNS 0.0 ps
   [LBM] grt: fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -2.6 ps TNS -24.2 ps
   [INFO GRT-0018] Total wirelength: 1071764 um

The register arrivals spread 105.2 ps at SS after global routing. The
frame handshake's ends, read on the global-routing database with
propagated clocks, are uneven: ctl_ready leaves with 56.5 ps to spare, while
ctl_go misses by 60.7 ps into frame_out_real, through the input buffer, two
repair buffers and the enable's mux, with that register clocked 46 ps ahead
of the mean. The next quarter run should give ctl_ready 200 ps and ctl_go
300 ps, which keeps the top's 500 ps; the committed budgets are those that
run 19 was built with.

Detailed routing on four threads was stopped by the machine's memory at 80%
of its first iteration (32.2 GB, with a mutation run beside it). It ran
again from global routing on twelve threads and was ended by the machine's
stop in its ninth iteration, and a third start from the same global routing,
on twelve threads alone, ran its 24 iterations in 3 h 7 min (38.7 GB at
most)::

   [INFO DRT-0199]   Number of violations = 51735.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 12126.   (iteration 1)
   [INFO DRT-0199]   Number of violations = 10711.   (iteration 2)
   [INFO DRT-0199]   Number of violations = 887.     (iteration 3)
   [INFO DRT-0199]   Number of violations = 151.     (iteration 4)
   [INFO DRT-0199]   Number of violations = 58.      (iteration 5)
   [INFO DRT-0199]   Number of violations = 21.      (iteration 7)
   [INFO DRT-0199]   Number of violations = 4.       (iterations 9 to 24)
   Total wire length = 888033 um.
   Total number of vias = 1332563.

The four left are the M4 spacing violations that quarter runs 16 and 17
kept, between each of the four edge line macros and the wire to its topmost
data pin (``u_buffer.aligned_word[0]``, ``[192]``, ``[464]`` and
``[1104]``); there are no antenna violations. Fill, the flow's final report
(11 min) and the GDS followed. The final report, on the router's extracted
parasitics::

   [LBM] final: slow setup WNS -212.4 ps TNS -462977.5 ps, hold WNS -1.8 ps TNS -1.8 ps
   [LBM] final: fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -10.8 ps TNS -200.2 ps
   [LBM] final: core_clk slow insertion least 343.2 mean 387.6 most 437.0 ps, spread 93.8 ps over 14289 registers
   [LBM] final: 425572 instances, cell area 29966.4 um2, utilization 99.1%, SLVT 7.8%

Setup is missed on the input unpack as at global routing, 26 ps worse, with
a total of 463 ns over the quarter. The instance count and utilization
include the fill cells. The layout below is the routed quarter
(``openroad -python scripts/draw_layout.py`` on its 6_final.odb): line
macros green, flops red, other cells blue.

.. image:: lbm_quarter_run19_route.png

Sign-off of quarter run 19 (``make signoff-quarter``, eight jobs, 95
minutes, configuration of a952221) ends::

   SIGNOFF FAIL lbm_quarter (not signed off): 22 passed; failed: slack, clocks, record; open: size, rtl, routing, electrical

=====================  ====================================================
Check                  Quarter run 19
=====================  ====================================================
size                   86,312 cells against 78,000, buffers and ties aside
slack, setup           -213.2 ps at SS in func (5,278 endpoints), -49.4 ps
                       at TT, -83.2 ps at SS in shift, all from in_valid
slack, hold            -7.5 ps at FF on 39 endpoints, -3.5 ps at TT on one,
                       worst in_data[320] into u_unpack.waiting_data
electrical             29 slew pins over 0.32 ns at SS, worst 0.343 ns
clocks                 one clock pin's slew 66.5 ps at TT against 60;
                       port skew passes
rtl                    1,011 of 14,134 registers differ, 4 macro inputs
                       undecided
routing                the 4 M4 spacings at the edge line macros
record                 runs/signoff.csv held quarter run 16's figures
=====================  ====================================================

Lock, design, placement, structure, grid, macros, equiv, LVS, bench (14 of
14), coverage, crossings, parasitics, corners, power, gatesim (22 of 22),
DRC, mutants, IR, exceptions, constrained, sdc and goals pass. Slack and
clocks failed rather than stayed open because the pending list named only
the func setup at SS and hold at FF, and the port skew, which now passes;
its rows now give quarter run 19's figures for every mode and corner.

Tile runs 39 and 40
-------------------

=======================================  ==============  ==============
Figure                                   Tile run 39     Tile run 40
=======================================  ==============  ==============
Top RTL                                  029a994         fbb0b8b
Flops at synthesis                       n/a             7,523
Placed WNS at SS (ps)                    -360.5          -144.3
Placed TNS at SS (ns)                    -123.7          -48.7
Worst frame handshake slack (ps)         +47.7           +121.5
=======================================  ==============  ==============

With the new budgets the frame handshake meets timing at placement in both
runs (tile run 34 missed it by 305.7 ps on the old budgets), worst from
quarter 3's ctl_ready back to its own ctl_go. Run 39's worst path is the
write data copy into the AXI registers across the strip
(``u_stream.u_write.take_data[353]``, 240 ps of wire on one net), and run
40's the in_data bus into quarter 2. Both are ideal-clock figures on the
quarter's tree views, not routed ones. Tile run 40's synthesis holds 7,523
flops, 408 more than the top's synthesis at 49c2a8b: the spill queues of
four flits a side, the previous sweep's plane count and the status word's
handshake.

Tile run 40 then built its tree (``make cts-tile``, three threads, 47
minutes). The quarters' clock pins see the clock about 1,350 ps after the
port at SS, and with the 380 ps of insertion in the views the quarters'
registers are clocked at about 1,736 ps. The top's register tree, 1,020 ps
deep on its own, was delayed to meet them, but its registers still spread
over 1,024 ps::

   [LBM] balance at slow: register tree 1019.9 ps, target 1736.3 ps
   [LBM] cts: core_clk slow insertion least 1015.4 mean 1744.1 most 2039.5 ps, spread 1024.1 ps over 7315 registers
   [LBM] cts before repair: slow setup WNS -889.1 ps TNS -238961.7 ps, hold WNS -649.5 ps TNS -362280.6 ps
   [LBM] cts before repair: fast setup WNS -151.9 ps TNS -16199.1 ps, hold WNS -406.0 ps TNS -262633.9 ps
   [INFO RSZ-0032] Inserted 7694 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 51 instances:
   [ERROR DPL-0036] Detailed placement failed.

The worst setup paths after the setup repair end at the north pin stage's
registers (``u_north_stage.pin_tx_data``, -524 ps). The stage stopped when
detailed placement could not legalize 51 of the 7,694 hold buffers, so tile
run 40 has no tree database. Tile run 25 saw the quarters' pins at 770 to
800 ps; the cause is traced under tile run 41.

Sign-off's crossings check, run on tile run 40's placed database through a
scratch copy of the configuration whose ``files.odb`` names that database,
passes 9 of 9 items with the status word's toggle handshake and the links'
link-up registers (``--only crossings``, 117 s). It reads structure only, as
its note says, so the held word's stability rests on the handshake's design
and the ring unit bench.

Tile run 41
-----------

A trace of tile run 40's tree (the stage run again on its placement with a
probe after the tree) showed why the quarters' clock came late. The tree
builder took the four quarter clock muxes as sinks of the clock port's tree.
With the root gates detached they had no latency below them, so the builder
fed them from branch buffers near the middle of the strip, about 190 um from
the muxes beside the port, and quarter 1's mux shared a leaf net with the
clone of the core clock mux that placement's repair had made. The 26 delay
buffers that balance that clone's 134 sinks against the register tree
therefore sat ahead of quarter 1 too::

   clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)                     206.6
   delaybuf_90_core_clk ... delaybuf_115_core_clk           822.9
   clkbuf_1_1_1_clk/Y (BUFx12_ASAP7_75t_L)                  912.4
   u_clock_reset.g_quarter_clock[1].u_clock_mux/_4_/A1     1095.8
   u_quarter1/clk                                          1433.0

The quarter balance then delayed the whole register tree to quarter 1,
behind 33 buffers, and left the clone's registers where they were, which
gave the 1,024 ps spread. The tile's tree hooks now detach each quarter
mux's input from the port as they detach the root gates, and hang it after
the tree on the port's first buffered net, beside the muxes
(``flow/scripts/tile_clock.tcl``, 2f279de). Tile run 41 is tile run 40's
placement with that tree stage (``make cts-tile``, three threads, 47
minutes, the same quarter views):

=======================================  ==============  ==============
Figure at SS unless named                Tile run 40     Tile run 41
=======================================  ==============  ==============
Quarter clock pins before balancing (ps) 465 to 1,355    177 to 507
Balance target (ps)                      1,736.3         907.6
Delay buffers ahead of the top's tree    33              0
Register spread, SS and FF (ps)          1,024.1, 581.0  117.4, 64.5
Setup and hold before repair (ps)        -889.1, -649.5  -246.3, -107.3
Setup after repair (ps)                  n/a             -91.7
Hold after repair, SS and FF (ps)        n/a             -27.5, -30.6
Hold cells after repair                  n/a             15,173, 1,106 um2
Stage result                             DPL-0036        tree database
=======================================  ==============  ==============

The quarters' registers are within 5 ps of the top's mean at SS after
balancing, and within 41 ps after repair, which moved the top's mean. The
spread is still over the 100 ps aimed at, and the hold cells are 11.5% of
the top's cell area (9,650.7 um2, utilization 84.2%, SLVT 7.4%), over the 10%
aimed at. Setup after repair ends on 224 endpoints and hold on 201.

Tile run 42
-----------

Tile run 42 synthesized the RTL of fbb0b8b again and placed it on views
written from the routed quarter run 19 (``make views-quarter``, one session
a corner), then built its tree with the flow of 2f279de (``make cts-tile``,
four threads, 41 minutes)::

   [LBM] cts unbalanced: u_quarter0 core_clk slow pin 175.8 ps, registers 543.3 ps (-282.5 against the top's mean), ...
   [LBM] balance at slow: register tree 893.3 ps, target 893.3 ps
   [LBM] cts: core_clk slow insertion least 862.8 mean 893.3 most 988.7 ps, spread 125.9 ps over 7315 registers
   [LBM] cts before repair: slow setup WNS -206.8 ps TNS -49372.6 ps, hold WNS -126.6 ps TNS -133465.4 ps
   [LBM] cts: added 15915 hold cells, 1160.20 um2
   [LBM] cts: slow setup WNS -59.8 ps TNS -5962.6 ps, hold WNS -96.7 ps TNS -6346.9 ps
   [LBM] cts: fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -59.1 ps TNS -7780.8 ps

The hold repair left more than in tile run 41 (-96.7 against -27.5 ps at
SS); the paths were not read. Tile run 41's global routing, on the earlier
views, was stopped by the machine's memory in its 24th extra iteration after
2 h 43 min, with overflow left, while the quarter's sign-off ran beside it.
Tile run 42's global routing was stopped in its eighth extra iteration, after 37
minutes and with overflow left, to give the test suite's mutation proofs the
machine's memory.

Tile run 43
-----------

Tile run 43 synthesized the RTL of 860cf43 (with the refused first start
after an error end) and placed it on views written from quarter run 22's
global-routing database, one session a corner, with the committed flow on
four threads. Synthesis, floorplan and placement took about 35 minutes.
The placement read 47,276 instances and 7,524 scan cells in eight chains of
up to 941, and with ideal clocks setup -211.9 ps (TNS -28.8 ns) on 413
endpoints: the worst from the sweep controller's abort register into the
halo transmitters' block counters (-205.3 ps), then registers into the
north pin stage's transmit data (-197.1 ps).

The tree balanced the quarters' registers to within about 9 ps of the
top's mean and spread the registers over 151.0 ps at SS and 118.0 ps at FF
(7,316 registers), with 1,677 clock buffers (391 um2). Before repair, setup
read -312.0 ps and hold -159.5 ps at SS and -128.3 ps at FF on 4,097
endpoints. The hold repair's first round inserted 2,743 buffers, against
15,915 in tile run 42's whole repair. The machine was replaced during the
repair, so the tree stage's final figures were not seen, and the run was
not routed.
