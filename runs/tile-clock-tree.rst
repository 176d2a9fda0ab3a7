Tile clock tree and global routing, first pass
==============================================

Tile run 12 took the top of commit 36cd40a (RTL unchanged from the commit)
through synthesis, placement and the new clock tree stage, and started
global routing, on the placed views of the quarter that stood in
``build/flow_quarter/views`` (written from a placed quarter with ideal
clocks). It ran on four cores. Detailed routing, fill, the final report and
the GDS have not run: global routing did not converge.

Placement
---------

Synthesis took 3 minutes, the floorplan 2, global placement 21, resizing 4
and detailed placement 4. Detailed placement reports WNS -640 ps and TNS
-25.0 ns at the slow corner. The worst paths end at the quarters' ctl_go,
whose view asks for a setup time of 1,051 ps at SS (634 ps at FF); the
quarter's cfg_position and ctl_in_real views ask for 946, 821 and 818 ps.
Those arcs come from the quarter, not the top.

What the quarter views give the clock
-------------------------------------

The views carry, on clk, a clock tree path of 0 to 2,863 ps at SS and 0 to
1,505 ps at FF, and a pin capacitance of 1,797 fF: the placed quarter has no
tree, and its clock net of 16,000 flops stands unbuffered behind the pin.
The hooks take an insertion of 0 from such a view (its arcs count from the
pin). No gate drives that load: with the root gate beside the pin the
quarter's clock pin has a slew of 22 ns with ICGx1, 7.6 ns with ICGx3 and
3.7 ns with ICGx8DC, the strongest, and arrives 1.6 ns after the gate's
clock input. Every figure across the quarter boundary below follows from
that load and says nothing about the routed quarter.

Clock tree
----------

The tree builder with the stage's default arguments gives the top's 6,773
registers 698 to 898 ps at SS (mean 795) and 401 to 542 ps at FF. Its
latency balancer put 16 delay buffers ahead of the register tree to meet the
clock gates' branches, and 42 more (about 900 ps) ahead of the AND gate
that feeds the muxes of quarters 1 to 3, which ended the clock while their
gates were detached. The post-tree hook now removes every clock buffer whose
output reaches no sink; it removed 46 there. Quarter 0's mux is not a cell
of its own: synthesis merged it into the core clock mux, so its gate hangs
on the core clock mux's output.

Other settings of the tree builder, each built from the same placement in a
session of its own (slow corner, no repair):

======================================  ========  =========  =======  =============
Arguments added                         Least     Mean       Most     Delay buffers
======================================  ========  =========  =======  =============
none (the stage's setting)              698       795        898      150
-no_insertion_delay                     426       562        780      0
-balance_levels                         771       843        922      150
-no_insertion_delay -balance_levels     426       562        780      0
======================================  ========  =========  =======  =============

The spread comes from the gated branches: the crossbar's registers, behind
the crossbar root gate and a second gate, are the earliest (2,167 ps after
balancing), and the register tree's north pin stage the latest (2,368 ps).
A trim that delayed each early branch at every net of the tree to its
latest sibling (209 buffers in two passes) raised the mean by 200 ps and
left the spread as it was; it was dropped.

Run 12 then built each quarter's branch: the gate beside the quarter's clock
pin, and from the quarter's clock mux a chain of BUFx12 every 60 um on a path
around the macros (2 buffers over 164 um for quarter 0, 6 over 392 um for
quarter 1, 9 over 580 um for quarters 2 and 3). Before balancing, the
quarters' pins arrived 2,060 to 2,264 ps at SS, 1,168 to 1,372 ps after the
register tree's mean of 891 ps. Balancing put 66 delay buffers ahead of the
register tree and 14, 7, 1 and 1 ahead of the four gates. From
lbm_figures.rpt, after repair::

   cts: core_clk slow insertion least 2223.6 mean 2320.7 most 2546.8 ps, spread 323.1 ps over 6773 registers
   cts: core_clk fast insertion least 1316.4 mean 1371.4 most 1458.5 ps, spread 142.0 ps over 6773 registers
   cts after repair: u_quarter0 core_clk slow pin 2179.1 ps, registers 2179.1 ps (-84.6 against the top's mean), fast pin 1228.9 ps, registers 1228.9 ps (-125.7 against the top's mean)
   cts after repair: u_quarter3 core_clk slow pin 2154.5 ps, registers 2154.5 ps (-109.2 against the top's mean), fast pin 1219.4 ps, registers 1219.4 ps (-135.1 against the top's mean)
   cts: u_halo.u_halo_ram1.u_ram clk at slow 2445.9 ps (+125.3 against the mean), fast 1472.6 ps (+101.3 against the mean)
   cts: ring_clk slow insertion least 209.0 mean 210.8 most 229.6 ps, spread 20.6 ps over 210 registers
   cts: ring_clk fast insertion least 108.6 mean 109.8 most 120.7 ps, spread 12.1 ps over 210 registers
   cts: clock buffers 1168, 272.59 um2

The latest core_clk sink at SS is the scan lockup latch (2,495 ps); the
registers alone spread about 200 ps. report_clock_skew gives 1,902 ps of
setup skew at SS, since it counts the quarters' pins with the views'
2.9 ns of clock tree path. In test mode, with the scan clocks on their
ports, scan_clk0 reaches the top's registers at a mean of 2,283 ps (SS) and
scan_clk0 to scan_clk3 reach their quarters' pins at 2,258, 2,077, 2,060 and
2,059 ps.

Two earlier passes of the stage stopped in the hook: with ICGx1 gates the
quarters' pins arrived 12 to 13 ns late, and the register tree's first delay
buffer, which relieved the weak core clock mux of the root wire, measured no
delay. The first complete pass then stopped after 70 minutes in hold
repair::

   [INFO RSZ-0046] Found 8278 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11460 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With the tree 2.3 ns deep, the 5% derates part early and late arrivals by
about 230 ps, and port paths with a short data path miss hold by up to 304 ps
(halo_w_rx_data to u_halo.rx_data_pin); the quarters' pins arrive 104 to
135 ps before the top's mean at FF, where the pin's load and the buffers
scale apart. The stage was run again with HOLD_SLACK_MARGIN=-2000 on the command
line, so that hold repair had nothing to do, in 42 minutes:

======================  ===================  ===================
Figure (ps)             Before repair        After repair
======================  ===================  ===================
slow setup WNS / TNS    -2,353 / -892,160    -1,546 / -486,381
slow hold WNS / TNS     -308 / -260,975      -304 / -249,553
fast setup WNS / TNS    -1,200 / -11,721     -583 / -8,457
fast hold WNS / TNS     -198 / -201,754      -197 / -208,813
setup endpoints         3,135                3,430
hold endpoints          4,394                4,187
======================  ===================  ===================

Setup repair added 54 rebuffer and 16 clone cells and no hold cells (none
asked for); the cell area is 7,325 um2 in 57,285 instances. The worst setup
endpoint is the test enable of quarter 3's gate, from the core reset
synchronizer on the register tree: the gate's clock input arrives 1.6 ns
before the quarter's pin, ahead of the pin's load.

Global routing
--------------

Global routing (signals on M2 to M7) spent 8 minutes in pin access and then
did not converge: the overflow summed over the first 20,000 congested
gcells fell only from 53,310 after 5 extra iterations to 49,315 after 10,
and the run was stopped in iteration 13 of 30 after an hour. Of the
overflow after 5 iterations, 48,600 lies over the south quarters, 1,450 over
the north quarters, 2,400 in the vertical channel and 675 in the horizontal
channel; the strip has 123. Over the quarters M2 to M6 are blocked and M7
runs vertical, so the quarters have no horizontal capacity at all, and
17,797 of the 17,857 gcells reported over the south quarters have a
capacity of 0. The nets named are
the quarters' out_data, the crossbar's quarter_xb_in and quarter_xb_out, and
placement's repeaters on them. Each quarter has 1,354 signal pins, and the
north quarters' pins face the 12 um horizontal channel. Placement put 4,884
cells (1,639 of them buffers) in the vertical channel and 1,876 (1,037
buffers) in the horizontal channel, so the north quarters' buses turn along
the channels to reach them instead of running straight down M7 over the
south quarters to the strip.

The hooks after global routing and the final report's figures were run in
a session of their own on the clock tree database with placement
parasitics; the final report's parasitics reading has not run.

Open
----

* The quarter views: a placed view's clock pin carries the whole unbuffered
  clock net. The top's branches and balance mean nothing until the views
  come from a quarter with a tree (its 4_cts or its routed database).
* Global routing of the tile: keeping placement out of the channels, so that
  the buses from the north quarters drop on M7 over the south quarters and
  are buffered in the strip, has not been tried; a wider horizontal channel
  or the north quarters' data pins on another edge would change the
  floorplan of the specification.
* The tree's own spread of about 200 ps at SS between gated and ungated
  registers, against 96 ps in the quarter.
* Detailed routing, fill, the final report and the GDS of the tile.
