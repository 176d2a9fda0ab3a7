Tile on the quarter's tree views: channels, open M6 and the first balanced tree
===============================================================================

Tile runs 14 and 15 placed the top on views of quarter run 13 (commit
c109fd2), judged global routing on the placed database in a session of its
own (``global_route -allow_congestion`` with 10 extra iterations, no repair),
and run 15 went on into the clock tree stage. Both ran on four threads.

Channels kept free
------------------

Tile run 11 put 4,884 cells in the vertical channel and 1,876 in the
horizontal one, and global routing turned the north quarters' buses along the
channels to reach them. The macro placement now lays soft placement blockages
over both channels, so that global placement leaves them to the routes, the
taps and late repair buffers. Snapping the east column down and the south row
up to the 48 nm grid also narrows both channels to 11.976 and 11.958 um
(12.024 and 12.006 um before), within the specification's 12 um.

Detailed placement of the tile now runs with a maximum displacement of
2000 x 400 sites (``DETAIL_PLACEMENT_ARGS``), which clears the DPL-0036 stop
of run 11 on a repair buffer left over a quarter. It took 21 minutes in
run 14 and 9 in run 15.

Run 14: placed views, blocked M6
--------------------------------

Run 14 placed the top of commit 6975c19 (the top RTL before e65148e) on the
placed views of quarter run 13 at WNS -613.5 ps and TNS -408.6 ns. Its global
routing ended with 656,007 units of overflow, 511,595 of them on M3::

   M6              851098        245835           28.88%             3 /  0 / 935
   M7              849859         94128           11.08%             0 /  5 / 9369
   Total          7399056       3363287           45.46%            22 / 26 / 656007

Over the south quarters every overflowing gcell had a capacity of 0, both
ways, and M7 carried only 11% of its resources. The router's capacity over a
quarter was almost nothing, for two reasons. The quarter's abstract
obstructed all of M6, although the quarter's M6 holds only its grid, which the
abstract also carries as supply pins. And with M6 obstructed, global routing
treats M7 as a transition layer above a macro and halves its capacity there,
before the layer adjustment. About 1,100 nets of each north quarter (in_data,
out_data and their controls) and the north link's flits must cross the south
quarters, which at half capacity left M7 no margin, and the gcell columns
under the top's M7 straps none at all.

Run 15: views with M6 open
--------------------------

The views now leave M6 open over the block (``LBM_VIEW_OPEN_LAYER``). The
view script removes the M6 obstruction from the abstract and fails if the
block's signals may route on M6. On the top of e65148e, with the clock tree
views of quarter run 13, global routing had four times the M7 resources and
a fifth of the overflow:

==========================  =====================  =====================
Figure                      Run 14                 Run 15
==========================  =====================  =====================
M7 resources                849,859                3,162,835
M6 resources                851,098                1,635,114
Total overflow              656,007                129,006
Overflow M6 / M7            935 / 9,369            51,309 / 20,587
Wirelength                  2,160,761 um           1,943,997 um
==========================  =====================  =====================

The overflow left lies over the south quarters (27,566 units horizontal and
13,290 vertical of the first 20,000 gcells reported) and in the vertical
channel (5,994). The nets named are the quarters' out_data (11,969 entries)
and the crossbar's quarter_xb_out and quarter_xb_in (about 6,000 each). The
router now runs the north quarters' write beats and edge words sideways on
M6 over the south quarters towards the write merge and the crossbar, instead
of down M7 and along the strip.

Placement of run 15 reports WNS -355.5 ps and TNS -177.9 ns on 1,173
endpoints. With ideal clocks at the top, the quarter's outputs arrive its
insertion delay late (292 ps at SS in the view), so the worst groups start at
the quarters::

   GROUP     1   -355.5 u_quarter3/in_ready -> axi_rready
   GROUP     1   -257.4 u_quarter3/ctl_ready -> u_quarter3/ctl_go
   GROUP   800   -210.7 u_quarter3/in_ready -> u_halo.g_tx[].u_tx.g_queue.queue[][]
   GROUP   128   -195.0 u_quarter3/in_ready -> u_halo.g_relay[].u_fifo.entry[][]
   GROUP    64    -79.8 u_sweep.halo_sweep_active -> u_halo.u_halo_ram1.u_ram/wd_in[]

The write merge, the crossbar merge and the crossbar gate enable of run 11
are gone from the list.

Clock tree of run 15
--------------------

With a built tree in the views (clock pin 16 fF, clock tree path 292 ps at
SS), the balance works. From lbm_figures.rpt::

   cts: u_quarter0 core_clk slow pin 610.9 ps, registers 947.0 ps (+4.5 against the top's mean)
   cts: u_quarter3 core_clk slow pin 609.7 ps, registers 945.8 ps (+3.4 against the top's mean)
   cts: core_clk slow insertion least 876.1 mean 942.4 most 1026.1 ps, spread 149.9 ps over 6805 registers
   cts before repair: slow setup WNS -862.6 ps TNS -359471.1 ps, hold WNS -159.5 ps TNS -87551.1 ps

Setup repair reached -381.6 ps. Hold repair then found 7,145 endpoints and
stopped at the buffer limit, and the stage wrote no database::

   [INFO RSZ-0032] Inserted 11885 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The stage was run again with ``HOLD_SLACK_MARGIN=-2000`` on the command line,
so that hold repair had nothing to do (14 minutes), and its database was read
in a session of its own with the SDC read again on the built tree (slow
corner, placement parasitics). Setup: 1,559 endpoints; hold: 3,295::

   SETUP     3   -381.7 u_sweep.quarter_clock_enable[] -> u_clock_reset.g_quarter_clock[].u_clock_gate.u_icg
   SETUP     1   -211.9 u_quarter2/in_ready -> axi_rready
   SETUP     1   -203.0 u_quarter2/ctl_ready -> u_quarter3/ctl_go
   SETUP     1   -190.6 axi_awready -> (write grant logic)
   SETUP     1   -188.5 u_halo.tx_ready_pin[] -> u_quarter3/in_valid
   SETUP     3   -167.6 u_clock_reset.u_core_reset_sync.sync_rst_n -> u_clock_reset.g_quarter_clock[].u_clock_gate.u_icg
   SETUP   800   -157.2 u_quarter2/in_ready -> u_halo.g_tx[].u_tx.g_queue.queue[][]
   HOLD     64   -168.8 halo_s_rx_data[] -> u_halo.rx_data_pin[]
   HOLD    128   -114.8 u_halo.g_tx[].u_tx.tx_data[] -> u_north_stage.pin_tx_data[]
   HOLD     64   -109.1 halo_w_rx_data[] -> u_halo.rx_data_pin[]

The root gates sit beside the quarters' clock pins, 330 ps ahead of the top's
registers, so their enables and the reset force (both from registers on the
top's tree, in the strip) lose that much of the cycle. The quarters' in_ready
and ctl_ready still reach RREADY, the halo queues and ctl_go in one cycle
across the tile, and the AXI ready inputs reach the new write grant. The
top's register tree is 737 ps deep at SS before balancing (942 ps after), so
the 5% derates alone part early and late arrivals by about 90 ps, and the
port registers' hold misses follow.

Open
----

* The root gates' enable and force: the gate's clock leads the top's
  registers by the quarter's insertion. Registers of their own for each
  gate, clocked from the quarter's branch ahead of the gate, would launch
  with the gate's clock.
* The quarters' in_ready and ctl_ready, used in the same cycle across the
  tile, and the AXI ready inputs into the write grant.
* The depth of the top's tree (737 ps at SS before balancing).
* The hold repair of the tile's tree, which has not completed.
* The north quarters' buses over the south quarters: they need to run down
  M7 to the strip rather than along M6.
* Placement timing from the quarters' outputs (in_ready to RREADY and the
  halo queues, ctl_ready to ctl_go) read with ideal clocks is pessimistic by
  the quarter's insertion; it is judged again after the tree.
