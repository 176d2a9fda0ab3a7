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
