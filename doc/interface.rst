Ammanford-LBM interface
=======================

This document lists every port of the tile and of the quarter partition, the
ring registers, and the outcome wherever two requests can meet on one address
or resource. The behaviour behind them is in the specification.

Tile ports
----------

Every name starts with the prefix of its interface. Directions are seen from
the tile. AXI4 signals that are absent take their AXI4 defaults: one ID (0),
single-beat transfers (ARLEN and AWLEN 0, WLAST high), 64-byte size, INCR
bursts, normal non-secure data access.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  ====  =====  ======================================================
Port               Dir   Width  Description
=================  ====  =====  ======================================================
clk                in    1      Core clock, 1.0 GHz (SDC core_clk)
rst_n              in    1      Core reset, asynchronous, active low
ring_clk           in    1      Ring clock, 100 MHz (SDC ring_clk)
ring_rst_n         in    1      Ring reset, asynchronous, active low
scan_clk0..3       in    1      Scan phases, 200 MHz, rising at 0, 1.25, 2.5, 3.75 ns
test_mode          in    1      1 in shift and capture
scan_en            in    4      Scan enable, bit k for phase k
scan_in            in    56     Chain inputs, 0-7 top, 8 + 12 k + j quarter k chain j
scan_out           out   56     Chain outputs, same numbering, 0 while test_mode is 0
=================  ====  =====  ======================================================

AXI4 master
~~~~~~~~~~~

=================  ====  =====  ======================================================
Port               Dir   Width  Description
=================  ====  =====  ======================================================
axi_araddr         out   40     Read address, 64-byte aligned
axi_arvalid        out   1
axi_arready        in    1
axi_rdata          in    512
axi_rresp          in    2      Not OKAY ends the sweep with the error status
axi_rvalid         in    1
axi_rready         out   1      From a register, low while a second beat waits
axi_awaddr         out   40     Write address, 64-byte aligned
axi_awvalid        out   1
axi_awready        in    1
axi_wdata          out   512
axi_wstrb          out   64     All ones, or one half for a seam half beat
axi_wvalid         out   1
axi_wready         in    1
axi_bresp          in    2      Not OKAY ends the sweep with the error status
axi_bvalid         in    1
axi_bready         out   1
=================  ====  =====  ======================================================

Halo links
~~~~~~~~~~

Each side s in n, e, s, w has these ports. tx_ready is wired to the
neighbor's rx_ready, tx_credit to its rx_credit, and the data the same way.

=====================  ====  =====  =================================================
Port                   Dir   Width  Description
=====================  ====  =====  =================================================
halo_s_tx_valid        out   1      A flit is on tx_data this cycle
halo_s_tx_data         out   64     Flit, element e in bits 16e+15 to 16e
halo_s_tx_credit       in    2      Credit pulses, bit 0 cell pool, bit 1 quad pool
halo_s_tx_ready        in    1      The neighbor's receiver is ready
halo_s_rx_valid        in    1
halo_s_rx_data         in    64
halo_s_rx_credit       out   2      Credit pulses returned to the neighbor
halo_s_rx_ready        out   1      This receiver is ready, stores empty at its rise
=====================  ====  =====  =================================================

Register ring
~~~~~~~~~~~~~

=================  ====  =====  ======================================================
Port               Dir   Width  Description
=================  ====  =====  ======================================================
ring_in_valid      in    1      Header and data words on consecutive cycles
ring_in_data       in    32
ring_out_valid     out   1      Packet passed on, two ring cycles later
ring_out_data      out   32
=================  ====  =====  ======================================================

Ring registers
--------------

Registers are 32 bits wide and indexed by bits 7 to 0 of the header. A ring
reset returns each to its default. Writes to read-only registers and accesses
to unused indices are ignored, and a read of an unused index returns 0. Bits
outside the fields are ignored on write and read as 0.

=====  ===========  ======  ========  ==============================================
Index  Name         Access  Default   Fields
=====  ===========  ======  ========  ==============================================
0      ID           RO      4C424D31  Constant "LBM1"
1      CONTROL      RW      0         bit 0 start
2      STATUS       RO      0         bit 0 busy, bit 1 done, bit 2 error,
                                      bits 7-4 link up (bit 4 w, 5 s, 6 e, 7 n)
3      PLANES       RW      0         bits 11-0 plane count Z, at least 3
4      SRC_LO       RW      0         source lattice base, bits 31-6 (5-0 ignored)
5      SRC_HI       RW      0         source lattice base, bits 39-32 in bits 7-0
6      DST_LO       RW      0         destination lattice base, bits 31-6
7      DST_HI       RW      0         destination lattice base, bits 39-32
8      OMEGA        RW      0         bits 15-0 omega_plus, bits 31-16 omega_minus,
                                      unsigned Q2.14
9      HALO_ENABLE  RW      0         bit 0 w, bit 1 s, bit 2 e, bit 3 n
=====  ===========  ======  ========  ==============================================

STATUS shows busy, done, error and link up as they stood in one core cycle.
The word crosses to the ring clock under a toggle handshake. The core side
loads the whole word and inverts a toggle. The ring side takes the word two
ring edges after the synchronized toggle changes and returns the toggle as the
acknowledge, and only then does the core side load the next word. A word
reaches the ring side at most three ring cycles after it was loaded, and the
next load follows at most three core cycles after that. A change that just
misses a load therefore shows in STATUS at most six ring cycles and three core
cycles later, so STATUS lags the core by up to seven ring cycles. A ring reset
clears STATUS, and the ring side discards the first word after it, so STATUS
reads 0 for up to seven ring cycles after the reset ends. Busy is never set
together with done.

Quarter ports
-------------

The quarter's clk is driven by the top's clock mux and root gate, and its
rst_n is already synchronized to it.

=================  ====  =====  =========================================================
Port               Dir   Width  Description
=================  ====  =====  =========================================================
clk                in    1      core_clk in func, scan_clk in the test modes
rst_n              in    1      Synchronous reset, active low
scan_en            in    1
scan_in            in    12
scan_out           out   12     Tied low in the RTL, driven by the inserted chains
in_valid           in    1      Registered. A read beat for this quarter is on in_data,
                                and the top has judged that the quarter has room
in_ready           out   1      Registered. A beat that arrives two cycles later finds room,
                                if none arrives in between. The top registers it first
in_data            in    512    Shared by all quarters
out_valid          out   1      A write beat is on out_data
out_ready          in    1      Registered, two cycles after the top copied the beat
out_data           out   512
out_half           out   1      Seam half beat (west: bytes 0-31, east: bytes 32-63)
xb_out_valid       out   1      Cycles 2 to 10 of a frame
xb_out_data        out   128    Aligned words of pair k in cycle k+1, direction 2k-1 low
xb_in_valid        in    2      Bit 0 direction 2k-1, bit 1 direction 2k
xb_in_data         in    128    Replacement words of pair k in cycle k+3
cfg_position       in    2      bit 0 east, bit 1 north, tied at the top
cfg_omega_plus     in    16     Static during a sweep
cfg_omega_minus    in    16     Static during a sweep
ctl_start          in    1      Pulse: a sweep starts, counters clear
ctl_go             in    1      Pulse one cycle before cycle 0 of a frame (registered inside)
ctl_in_real        in    1      The next frame's arrival quad is real
ctl_out_real       in    1      The next frame's compute quad is real
ctl_ready          out   1      The next frame can start (records and output room)
ctl_idle           out   1      No write beat is pending or in the lane
=================  ====  =====  =========================================================

Where requests meet
-------------------

=============================================  ==========================================================
Case                                           Outcome
=============================================  ==========================================================
Read and write of one address in a sweep       Cannot happen, the sweep reads only the source lattice and
                                               writes only the destination. If the host gives equal bases
                                               the result is undefined.
Order of reads and writes                      Free. Reads return in order (one ARID), and write responses
                                               are only counted.
Seam beat written by both sides                Two writes of one address with disjoint strobes, in either
                                               order.
Ring write during a sweep                      Stored, and the running sweep keeps the configuration that
                                               it captured when it was accepted. The host writes the
                                               configuration only while start is cleared.
Ring read during a sweep                       Returns the register. STATUS shows busy.
Start set while a sweep runs                   Held as a pending request, accepted when the sweep ends,
                                               with the configuration at that moment. Done stays low for
                                               the old sweep. If the old sweep ends in error, the request
                                               is withdrawn, STATUS shows done and error until start
                                               falls, and the next start rise is refused as after any
                                               error end.
Sweep ends in error                            STATUS.error is set with done. A request pending at the
                                               end is withdrawn, and the first start rise in the end's
                                               cycle or later runs nothing and sets done again, whatever
                                               the order of the end and the host's writes of start.
                                               Error stays set after start falls, until the next request
                                               is accepted. A core reset clears it, a ring reset does
                                               not.
Start cleared before a request is accepted     The request is withdrawn.
Start set during a core reset                  Starts no sweep. Clear start and set it again after the
                                               reset. A start that rises less than two core cycles before
                                               rst_n rises may start one.
Enabled side down when a sweep starts          The sweep stops at once and ends with STATUS.error set
                                               before any write, when the reads already issued have
                                               returned. The tile then drops rx_ready on every side for
                                               32 cycles.
Ring reset during a sweep                      Registers and start return to defaults. The sweep
                                               completes with its captured configuration, and its done is
                                               not shown if start has risen again meanwhile.
Core reset during a sweep                      The sweep is aborted with no done. The AXI slave must be
                                               reset with the tile.
Link drop during a sweep                       On a side that is enabled or was up at the sweep's start,
                                               the sweep ends with STATUS.error set, and the tile drops
                                               rx_ready on every side for 32 cycles. On another side it
                                               has no effect.
Credits at link-up                             Counted from zero, the full pool returned once per rise.
Flit received while the link is down           Ignored.
Side disabled while its link is up             The side still sends the sweep's flits. Its receiver
                                               discards the neighbor's flits of the sweep and returns
                                               their credits.
Enable changed between sweeps                  Allowed at either end in any order. Each end sends one
                                               flit sequence per sweep on an up link, and the receiver
                                               counts them, so no flit is taken for the wrong sweep.
Sweeps on two tiles whose link is up           Must be the same sweeps. A tile that sweeps alone needs
                                               its neighbors' links down.
=============================================  ==========================================================
