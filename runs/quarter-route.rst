Quarter run 13: the retimed lane through the tree and global routing
=====================================================================

Quarter run 13 took the RTL of commit c109fd2 (the collide lane's wide adds
split over two cycles) on the column floorplan through synthesis, placement,
the clock tree and global routing, on eight threads. Synthesis took 3.5
minutes, global placement 8.5 (with timing-driven net weights), the tree 7
and global routing with its repairs 16.

Synthesis and placement
-----------------------

Synthesis gives 90,111 cells and 16,709 um2, macros included, with 16,579
flops. The scan stitch makes 12 chains of up to 1,382 cells. Placement
reproduces the trial run of the same RTL exactly::

   [LBM] core 194.616 x 177.930 um (52.0%), die 0 0 196.776 180.090
   detailed place report_wns: wns max -18.20
   detailed place report_tns: tns max -32.12

The lane no longer limits timing. Against run 11 (RTL of b76780d, the same
floorplan) the placed WNS went from -33.7 to -18.2 ps and the TNS from -0.55
to -0.03 ns.

Clock tree
----------

From lbm_figures.rpt::

   cts: core_clk slow insertion least 332.5 mean 365.8 most 407.1 ps, spread 74.6 ps over 16579 registers
   cts: added 10517 hold cells, 766.69 um2
   cts: slow worst setup slack 0.4 ps, worst hold slack 7.3 ps
   cts: fast worst setup slack 207.8 ps, worst hold slack -12.1 ps
   cts: 108247 instances, cell area 15515.2 um2, utilization 57.0%, SLVT 4.5%

Setup and hold are met at SS. At FF, 14 endpoints miss hold by up to 12 ps.
The registers' clock arrivals spread over 74.6 ps at SS (100.4 ps in run 11).
Hold cells take 4.9% of the cell area.

Global routing
--------------

Global routing has no overflow (1,085,228 um of wire). The first pass
repaired setup from -112.4 ps, read on global-route parasitics, to +0.4 ps
in 850 iterations. Its hold repair then found 2,633 endpoints within the
8 ps margin, resized one cell per iteration, and after 1 h 45 min stood at
-10.5 ps. It was stopped. The stage now leaves hold to the tree's repair and
to the routed block (``LBM_ROUTE_HOLD_MARGIN`` = -30 ps) and finished in
16 minutes::

   grt: slow worst setup slack -18.3 ps, worst hold slack -1.1 ps
   grt: fast worst setup slack 162.4 ps, worst hold slack -30.1 ps
   grt: core_clk slow insertion least 345.5 mean 388.0 most 453.4 ps, spread 107.9 ps over 16579 registers
   grt: 108302 instances, cell area 15525.6 um2, utilization 57.0%, SLVT 4.9%

Of 1,755 endpoints that miss hold on global-route parasitics, 1,488 are
scan inputs (SI), the worst from u_buffer.staged[8][14] to
u_buffer.pull_word[0][306]. A trial of the tree stage with an ordinary hold
margin of 25 ps (on a copy of the placed database, four threads) inserted
19,549 hold buffers, stopped at the buffer limit (RSZ-0060) and left that
same scan input 17 ps short. A larger margin does not reach these paths.

A trial on the global-route database, in a session of its own, put one
BUFx2 ahead of each of the 1,488 scan inputs that missed hold
(``insert_buffer -load_pins``), legalized and rerouted the changed nets
incrementally. On global-route parasitics the misses fell from 1,755 to 345
and the worst from -30.1 to -20.1 ps, with setup unchanged at -18.3 ps.

The global-route stage now ends with that step, in two passes
(``LBM_SCAN_HOLD_BUFFER``, BUFx2 in RVT). Quarter run 14 ran the stage again
from run 13's tree database, on four threads, in 35 minutes::

   grt: scan hold pass 1: buffered 1488 scan inputs
   grt: scan hold pass 2: buffered 30 scan inputs
   grt: added 1518 lbm_scan_hold cells, 110.66 um2
   grt: fast worst setup slack 162.4 ps, worst hold slack -20.1 ps
   grt: min violations 218

The hold misses at FF fell from 963 endpoints (TNS -8.3 ns) to 218
(TNS -1.6 ns), and setup at SS stayed at -18.3 ps. The misses left are mostly
functional D inputs. Run 14 was not routed in detail.

=============================  ==========  ==========  ==========
Figure                         Placement   Tree        Global route
=============================  ==========  ==========  ==========
Setup WNS at SS (ps)           -18.2       +0.4        -18.3
Hold WNS at FF (ps)            n/a         -12.1       -30.1
Register clock spread (ps)     n/a         74.6        107.9
Cell area (um2)                14,104      15,515      15,526
=============================  ==========  ==========  ==========

These are the flow's own figures with estimated parasitics, not sign-off.

Detailed routing
----------------

Detailed routing started from this database on eight threads at 22:20 and
held 35 to 36 GB of memory. It converges slowly::

   [INFO DRT-0199]   Number of violations = 52409.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 11889.   (iteration 1)
   [INFO DRT-0199]   Number of violations = 10391.   (iteration 2)
   [INFO DRT-0199]   Number of violations = 606.     (iteration 3)
   [INFO DRT-0199]   Number of violations = 50.      (iteration 4)
   [INFO DRT-0199]   Number of violations = 4.       (iteration 7)

The first three iterations took about 35 minutes each, the later ones a few
minutes. It stood at 4 violations in its eighth iteration, 2 h 20 min after
the start, when this record was written, and had not finished, so there is
no routed database, GDS, extraction or sign-off run of the quarter. Detailed
routing of the quarter needs about two and a half hours on eight threads. The quarter RTL has
also changed since (the F2 fix empties the collide lane at a sweep's start),
so the next routed quarter is a new run.

The router did finish, after 9,424 seconds, but the session ended while the
stage was writing its database, so no routed database was kept. Its log
shows the four violations left from the seventh iteration to the last::

   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0267] cpu time = 16:44:58, elapsed time = 02:31:35, memory = 32465.68 (MB), peak = 37247.26 (MB)
   [INFO ANT-0002] Found 0 net violations.

All four are M4 metal spacing between a line macro and the wire to its
topmost data pin, at the two west macros (x = 17.78 um) and the two east
ones (x = 178.96 um), at y = 95.0 and 137.0 um. The macros' LEF blocks M4
over the whole macro, and the router could not move the wire off it in 57
more iterations. The fakeram has no layout of its own, so the GDS holds only
the wire there.

Quarter run 16: the F2 fix through global routing
-------------------------------------------------

Quarter run 16 took the RTL of commit c8ab886 (the collide lane's valid
pipeline cleared at a sweep's start) through the same flow on eight threads.
Synthesis took 3.7 minutes, global placement 11, the tree 6.4 and global
routing with the scan-input buffers 15.7. Synthesis gives 92,139 cells and
16,831 um2 with 16,580 flops, and the chains stay at up to 1,382 cells.

From lbm_figures.rpt::

   detailed place report_wns: wns max -52.61
   detailed place report_tns: tns max -95.38
   cts: added 10836 hold cells, 789.94 um2
   cts: slow worst setup slack 2.1 ps, worst hold slack 15.4 ps
   cts: fast worst setup slack 224.6 ps, worst hold slack -1.5 ps
   grt: scan hold pass 1: buffered 704 scan inputs
   grt: slow worst setup slack 0.8 ps, worst hold slack 4.5 ps
   grt: fast worst setup slack 191.6 ps, worst hold slack -8.1 ps
   grt: min violations 46
   grt: core_clk slow insertion least 330.9 mean 385.7 most 433.7 ps, spread 102.7 ps over 16580 registers
   grt: 111354 instances, cell area 15709.7 um2, utilization 57.1%, SLVT 5.5%

Placement reads worse than run 13 (-52.6 against -18.2 ps), but the
tree's repair meets setup at SS, and after global routing setup is met and
46 endpoints miss hold at FF by up to 8.1 ps (run 14: 218 by up to 20.1 ps).
The worst placed path runs from u_unpack.slot_data[0][259] to
u_unpack.slot_data[0][1227], two registers of the record unpack; it was not
read further, since the tree's repair meets it.

=============================  ==========  ==========  ==========
Figure                         Placement   Tree        Global route
=============================  ==========  ==========  ==========
Setup WNS at SS (ps)           -52.6       +2.1        +0.8
Hold WNS at FF (ps)            n/a         -1.5        -8.1
Register clock spread (ps)     n/a         80.4        102.7
Cell area (um2)                n/a         15,652      15,710
=============================  ==========  ==========  ==========

Detailed routing and GDS
------------------------

Detailed routing of run 16 started from that database on eight threads and
took 9,849 seconds (peak 37.3 GB). It came down as in run 13 and kept the
same four violations from its seventh iteration on::

   Number of violations: 48720, 10115, 8485, 485, 68, 42, 42, 4, 4, ... 4
   [INFO ANT-0002] Found 0 net violations.
   violation type: Metal Spacing
     srcs: inst:u_buffer.g_ram\[2\].u_line_ram.u_ram net:u_buffer.aligned_word\[464\]
     bbox = (17.7760, 95.8080) - (17.8000, 95.8560) on Layer M4

They are the four of run 13, at the topmost data pins of the four line macros
beside the quarter's east and west edges. Fill, extraction and the GDS merge
took 11 minutes (``6_final.gds``, the fakeram cells empty, as the kit ships
them). The flow's final report, on the extracted parasitics of one corner
read once for both::

   final: slow worst setup slack -61.6 ps, worst hold slack 10.1 ps
   final: fast worst setup slack 165.8 ps, worst hold slack -8.4 ps
   final: max violations 192
   final: min violations 115
   final: core_clk slow insertion least 296.1 mean 347.8 most 405.6 ps, spread 109.5 ps over 16580 registers

Setup at SS fell from +0.8 ps on global-route parasitics to -61.6 ps on the
extracted ones (TNS -2.8 ns on 192 endpoints), and hold at FF stays within
8.4 ps (115 endpoints). Its instance count and utilization line counts the
fill cells. No repair ran after routing: a scripted ECO on the routed
database is the next step for both.

=============================  ============  =============  ==========
Figure                         Global route  Final report   Change
=============================  ============  =============  ==========
Setup WNS at SS (ps)           +0.8          -61.6          -62.4
Hold WNS at FF (ps)            -8.1          -8.4           -0.3
Register clock spread (ps)     102.7         109.5          +6.8
Router violations              n/a           4              n/a
=============================  ============  =============  ==========

