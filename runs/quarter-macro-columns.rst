Quarter macros in two columns
=============================

The first clock tree and global routing of the quarter (run 5's placement,
quarter-clock-tree.rst) overflowed and did not converge. To find where, the
placement of flow run 4 (commit bd40691, 89,280 cells, 15,464 flops, macros
in facing pairs along the north edge) was routed globally on its own, with
the flow's layer adjustment of 0.25 on M2 to M5 and ten extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              730165        472351           64.69%             6 /  0 / 1521
   M3             1033218        692127           66.99%             0 /  9 / 232
   M4              793071        358003           45.14%             5 /  1 / 944
   M5              761931        214078           28.10%             1 /  2 / 46
   Total          3318385       1736559           52.33%            12 / 12 / 2743

Of the 2,743 overflowing units, 2,344 lay in cells of the routing grid with
no capacity, all over the two back-to-back macros at x = 112 to 145 um.
About 35 nets crossed them horizontally, 58 grid cells each, which is the
width of the two macros. They joined logic in neighboring channels: a
buffer at x = 95 um driving a gate at x = 163 um, a macro address at
x = 175 um driven from x = 109 um. The channels between the pairs were
open only to the south, so every such net had to run 40 um down and back
round the macros, and the router put them over the macros instead.

Fix
---

The six macros now stand in two columns of three, flush with the core's
west and east edges from the north edge down, MY in the west column and R0
in the east, so that all pins face one open logic area 158 um wide. The
crossbar pins move down the east edge below the east column. The floorplan
check holds the macros to their side edges and to the north edge, and
fails on the earlier pairs.

Run 10 took the same run-4 netlist (the synthesis results in the build were
still run 4's) through the new floorplan, placement, the clock tree with
its repairs and global routing on eight threads::

   cts: added 10036 hold cells, 731.62 um2
   cts: slow setup WNS -235.9 ps TNS -230635.4 ps, hold WNS -41.6 ps TNS -3240.2 ps
   cts after repair: core_clk slow insertion least 312.4 mean 360.7 most 402.9 ps, spread 90.5 ps over 15464 registers
   cts: 110996 instances, cell area 15241.6 um2, utilization 58.3%, SLVT 6.3%

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              726943        369999           50.90%             0 /  0 /  0
   M3             1032393        540531           52.36%             0 /  0 /  0
   M4              792065        330690           41.75%             0 /  0 /  0
   M5              761682        171417           22.51%             0 /  0 /  0
   Total          3313083       1412637           42.64%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:05:25

Global routing converged without overflow in five minutes, after the clock
tree and 10,036 hold cells, where the pairs overflowed by 2,743 units before
any tree. Wire length fell from 1,224,125 to 1,010,772 um. The run was
stopped during the hold repair that follows global routing, since its
netlist is run 4's, whose setup misses (-483 ps at placement, from the
``ctl_go`` and ``cfg_position`` inputs) were removed by later RTL. Its timing
says nothing of the current RTL. Run 11 takes the current RTL through the
same floorplan.

==========================  ==============  ==============
Figure (run-4 netlist)      Pairs           Columns (run 10)
==========================  ==============  ==============
Stage routed                placement       clock tree
Instances                   about 94,000    110,996
Global route overflow       2,743           0
Wire length (um)            1,224,125       1,010,772
M2 / M3 usage               64.7% / 67.0%   50.9% / 52.4%
==========================  ==============  ==============

Run 11
------

Run 11 placed the current quarter RTL (commit b76780d's quarter, the same
netlist as run 9: 90,319 cells, 16,109 flops) on the column floorplan, on
eight threads::

   [LBM] stitched 16109 cells into 12 chains of at most 1343, 0 lockup latches
   Design area 17941 um^2 52% utilization.
   detailed place report_tns
   tns max -551.14
   detailed place report_wns
   wns max -33.68

The worst path now runs from the unpack's quad index to a line macro in the
east column (-33.7 ps); the lane's resolving adds, which failed by up to
104 ps in run 9, pass. The columns shorten the paths between the pull words
and the lane, which the pairs had spread along the north edge.

==================  ==============  ==============
Figure              Run 9 (pairs)   Run 11 (columns)
==================  ==============  ==============
WNS (ps)            -104.2          -33.7
TNS (ns)            -2.0            -0.55
==================  ==============  ==============

The clock tree of run 11, with the tree's repairs at both corners, gave::

   cts: core_clk slow insertion least 325.2 mean 369.1 most 425.7 ps, spread 100.4 ps over 16109 registers
   cts: core_clk fast insertion least 197.7 mean 222.0 most 253.1 ps, spread 55.3 ps over 16109 registers
   cts before repair: slow setup WNS -91.8 ps TNS -10782.2 ps, hold WNS -60.0 ps TNS -36394.0 ps
   cts before repair: fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -46.9 ps TNS -53535.4 ps
   cts: added 10701 hold cells, 780.10 um2
   cts: slow setup WNS -0.7 ps TNS -0.7 ps, hold WNS 0.0 ps TNS 0.0 ps
   cts: fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -10.0 ps TNS -392.4 ps
   cts: 109401 instances, cell area 15417.9 um2, utilization 57.2%, SLVT 4.9%

Setup is met within a picosecond at SS after the tree, and 123 endpoints
miss hold by up to 10 ps at FF. The registers' clock arrivals spread over
100.4 ps at SS, 0.4 ps over the 100 ps target, and the line macros are
clocked 24 to 63 ps after the registers' mean. The hold cells are 5.1% of
the cell area. These are the flow's own figures with estimated wires, not
sign-off.

Global routing of run 11, after the tree and its hold cells::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              749603        410584           54.77%             0 /  0 /  0
   M3             1065159        547063           51.36%             0 /  0 /  0
   M4              817596        389929           47.69%             0 /  0 /  0
   M5              785859        176818           22.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1083248 um
   [INFO GRT-0303] Global routing runtime = 00:06:13

It has no overflow. The repairs that follow global routing were still
running when this record was written, and detailed routing, fill, the GDS
and sign-off have not run.
