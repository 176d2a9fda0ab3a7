Quarter clock tree and global routing, first pass
=================================================

The stages after placement were brought up on the placed quarter of run 5
(commit e20174d, WNS -285 ps after placement), in a build of its own, with
the hooks of this commit: the line macros' clock pins leave the tree builder
and are hung one buffer above their nearest register leaf afterwards, the
tree's own repair is skipped and the post-tree hook reads the SDC again with
the tree built and repairs setup and hold at both corners. The hooks log
their figures in lbm_figures.rpt::

   cts: core_clk slow insertion least 330.8 mean 373.2 most 426.7 ps, spread 95.9 ps over 15979 registers
   cts: core_clk fast insertion least 200.7 mean 226.4 most 257.6 ps, spread 56.9 ps over 15979 registers
   cts: u_buffer.g_ram\[0\].u_line_ram.u_ram clk at slow 421.3 ps (+48.1 against the mean), fast 257.4 ps (+31.0 against the mean)
   cts: clock buffers 2297, 535.87 um2
   cts before repair: slow setup WNS -292.4 ps TNS -102700.5 ps, hold WNS -79.7 ps TNS -37391.8 ps
   cts before repair: fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -51.8 ps TNS -56543.0 ps
   cts: added 16454 hold cells, 1199.50 um2
   cts: slow setup WNS -85.1 ps TNS -23152.6 ps, hold WNS -57.2 ps TNS -7124.7 ps
   cts: fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -40.7 ps TNS -11393.4 ps
   cts: 117116 instances, cell area 15680.4 um2, utilization 58.5%, SLVT 5.5%

The register arrivals spread over 96 ps at SS, within the 100 ps target but
with no margin, and the macros are clocked 23 to 48 ps after the registers'
mean. Hold repair added 16,454 cells, 7.7% of the cell area (limit 10%), and
still left hold misses of 57 ps at SS and 41 ps at FF; setup repair took the
slow corner from -292 to -85 ps.

Global routing (signals on M2 to M5) found overflow on its first pass and
was still in its extra iterations for removing overflow (25 of 30 written as
congestion reports, the last of 26,916 lines) when this record was written;
the reports name vertical congestion over the plane buffer's aligned pull
words. Detailed routing, fill, the final report and the GDS have not run.
The quarter at 58.5% utilization after the tree, with the 512-bit read and
write buses and the 1,216-bit pull and staging registers on four signal
layers, is likely to need a lower utilization or a wider die; that was not
tried.

The make targets cts-quarter, grt-quarter, route-quarter and finish-quarter
run these stages; views-quarter takes the routed database once it exists.
