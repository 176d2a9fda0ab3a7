Tile runs 16 to 20: registered handshakes and the north pin stage
==================================================================

Tile runs 16 to 20 placed the top on the tree views of quarter run 13 (M6
open, as in tile run 15), on four threads, to remove the paths that crossed
the tile in one cycle. Timing is the flow's own, at SS with placement
parasitics, not sign-off.

Quarter timing with ideal clocks
--------------------------------

The record of tile run 15 read the placed paths from the quarters as late by
the quarters' insertion delay. That reading was wrong. With ideal clocks,
OpenSTA takes the view's clock tree path off both ends of a quarter: the
quarter's in_ready leaves 213 ps after the clock in tile run 16, where the
view's arc gives 560 ps, and a quarter input is required the same amount
earlier::

   0.0    0.0 ^ u_quarter3/clk (lbm_quarter)
   213.2  213.2 ^ u_quarter3/in_ready (lbm_quarter)
   ...
   970.0 ^ u_quarter3/clk (lbm_quarter)
  -291.7  678.3   macro clock tree delay

The placed figures of runs 14 and 15 are therefore real paths, not an
artefact of ideal clocks. Tile run 16 (RTL of c8ab886) gave the top an ideal
latency equal to the quarters' insertion to test the opposite reading, which
counted the insertion twice and moved every port path by 336 ps. That
scheme was dropped, and run 16 was read again without the latency::

   GROUP    32   -371.2 u_north_stage.pin_tx_data[] -> halo_n_tx_data[]
   GROUP     1   -344.5 u_quarter3/in_ready -> axi_rready
   GROUP     1   -326.1 u_quarter3/ctl_ready -> u_quarter3/ctl_go
   GROUP   800   -291.7 u_quarter3/in_ready -> u_halo.g_tx[].u_tx.g_queue.queue[][]
   GROUP     4   -279.5 u_quarter3/in_ready -> u_halo.g_tx[].u_tx.ready_q

Registered handshakes
---------------------

Commit c6d302a takes the quarters' in_ready and the AXI ready inputs off the
long paths. RREADY and in_valid come from flops, the stream unit holds a
second read beat and hands each beat to its quarter a cycle later, the halo
transmitters' ready is an AND of registers, the relay FIFO registers its
push, and the write merge has a skid register so that its grant sees no AXI
ready. The bench passes all 12 runs with the same throughput (999.3 cells
per 1000 cycles), and the top gains about 1,180 flops. Tile run 18 placed it
at WNS -266.7 ps and TNS -19.1 ns on 300 endpoints::

   GROUP     1   -266.7 u_quarter3/ctl_ready -> u_quarter2/ctl_go
   GROUP    62   -224.7 u_stream.u_write.grant[] -> u_stream.u_write.axi_wdata[]
   GROUP    49   -173.8 u_stream.u_write.grant[] -> u_stream.u_write.skid_data[]
   GROUP    64   -161.0 halo_n_rx_data[] -> u_north_stage.unit_rx_data[]

The grant register drove 2,048 select gates through five buffers (392 ps)
before the data reached the select. The launch condition formed the
quarters' ready flags in the first of three AND levels. Commit 07fb1bf keeps
a grant copy for each 64-bit slice of the select and meets the quarters'
flags only in the last gate of the launch condition.

North pin stage
---------------

The pin stage of the north halo port stays beside the halo unit in the
strip, 400 um from the north pins. The floorplan now keeps the north pins
within 40 um of the vertical channel, and a hook after global placement
(``tile_post_global_place.tcl``) moves the stage's 134 cells to the
channel's north end. In tile run 19 the timing-driven global placement had
already buffered the stage's nets for the old position, and the moved
cells kept those buffers, so that each north input ran down to the strip and
back (-599.7 ps). The hook now removes the buffers on the stage's data nets
(261 in run 20), and the resizer buffers them again.

The hook also searches again after each buffer removal, since a dropped
buffer can hide a QN inverter behind it (two bits of run 21 kept theirs in
the strip). Tile run 22 placed the stage cleanly::

   [LBM] north stage: 335 cells moved to the channel between 202.392 and 214.368 um, below 453.306 um
   [LBM] north stage: round 1 removes 554 buffers on its data nets
   GROUP    12   -242.5 u_halo.enable[] -> u_halo.g_tx[].u_tx.block[]
   GROUP     1   -229.6 u_quarter2/ctl_ready -> u_quarter3/ctl_go

Halo transmitters and the frame handshake
-----------------------------------------

The transmitters' longest path started at the captured side enables, whose
inverted bits served every transmitter as the relay sources' solid flags,
and ran through the emit logic into the 12-bit block counters. Commit
ffc01dc gives each transmitter its own registered copy of the two flags,
loaded in the same cycle as the enables. Tile run 23 placed it at WNS
-209.1 ps and TNS -1.2 ns on 62 endpoints::

   GROUP     1   -209.1 u_quarter2/ctl_ready -> u_quarter3/ctl_go
   GROUP     1   -157.0 u_quarter2/ctl_ready -> u_quarter2/ctl_go
   GROUP     1   -139.5 halo_n_tx_ready -> u_halo.tx_ready_pin[]
   GROUP     1    -52.3 u_quarter2/ctl_ready -> u_quarter1/ctl_go

The north ready levels pass the pin stage without a register, so their
registers in the halo unit sit in the strip. Tile run 24 moved those two
registers with the stage, found by connection from the ports. That was
wrong: the link's rx_ready register feeds the link-up logic of every
transmitter, relay FIFO and credit counter, and the run placed at WNS
-386.7 ps and TNS -235 ns on 1,335 endpoints::

   GROUP     8   -386.7 u_halo.g_link[].u_link.rx_ready -> u_halo.g_tx[].u_tx.pending[]
   GROUP   800   -281.4 u_halo.g_link[].u_link.rx_ready -> u_halo.g_tx[].u_tx.g_queue.queue[][]

The move was taken out again, so the flow is that of tile run 23. The north
tx_ready input needs a register of its own at the pin, with the link-up
logic taking its delay into account.

The frame handshake is what is left. A north quarter's ctl_ready leaves its
south edge 263 ps after the clock (with 25 fF of wire), reaches the launch
gate in the strip, and the launch returns to every quarter's ctl_go, which
must arrive 290 ps before the next clock edge (the view's clock tree path
less its setup). About 450 ps of the path is wire between the quarters' pins and
the strip. Closing it needs the quarters' ctl pins at their corners beside
the vertical channel, or a launch decided a cycle ahead, both changes of
the quarter.

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         Run 16      Run 18      Run 22      Run 23      Run 24
=============================  ==========  ==========  ==========  ==========  ==========
RTL                            c8ab886     c6d302a     07fb1bf     ffc01dc     ffc01dc
Placed WNS at SS (ps)          -371.2      -266.7      -242.5      -209.1      -386.7
Placed TNS at SS (ns)          n/a         -19.1       -9.5        -1.2        -235.4
Violating endpoints            1,303       300         127         62          1,335
=============================  ==========  ==========  ==========  ==========  ==========

The figure of run 16 is read without the ideal latency it was placed with.
The top's tree was not built again in these runs, so the enable and test
nets of the root gates, which the tree stage now buffers, are not yet
measured.
