Tile runs 27 and 28: the nets across the south quarters
=======================================================

Global routing of tile run 25 did not converge, because placement had left
3,307 repeaters of the north quarters' buses in the vertical channel beside
the south quarters, where only M6 runs horizontal and the quarters block
it. Tile runs 27 and 28 buffer those nets at the edges of the band that the
south quarters span, and keep the wire across from repair. Both take the
routed quarter's views of quarter run 16. Tile run 27 uses the RTL of
ffc01dc, tile run 28 that of 4936029, in which each halo macro's row reads
come from registers beside it. Timing is the flow's own at SS with
estimated parasitics, not sign-off.

Placement
---------

The hook ahead of placement repair (``tile_pre_resize.tcl``) removes every
buffer that global placement left over the south quarters or beside them,
then gives each net between the north side and the strip one buffer in the
horizontal channel below a north driver, or one per column at the strip's
top below north loads, with a second buffer in the horizontal channel when
the loads stand more than 150 um above the band. The side pins now stay
beside the strip, and the signal estimate takes the mean of M4 to M7, the
layers on which the top's long nets run::

   [LBM] cross nets: removed 1996 buffers between 80.352 and 261.252 um
   [LBM] cross nets: 1473 buffered from the north, 1484 columns from the strip (230 with a second buffer), 0 groups left to repair, 60 driven from inside the band

The vertical channel beside the south quarters is then empty. Tile run 27
places at -5.0 ps on 2 endpoints, against -70.1 ps on 78 in tile run 25.
Tile run 28 first also moved the north tx_ready pin register to the north
pin stage. Its output then missed by 88.6 ps on its way to the link logic
in the strip (163 endpoints), so the register stays in the strip. Placed
again, tile run 28 misses by 29.4 ps on 71 endpoints, from the halo unit's
sweep register to the far halo macro's address and write data::

   GROUP     7    -29.4 u_halo.sweep[] -> u_halo.u_halo_ram1.u_ram/addr_in[]
   GROUP    64    -28.8 u_halo.sweep[] -> u_halo.u_halo_ram1.u_ram/wd_in[]

Clock tree
----------

With branch buffers 120 um apart instead of 60, the far quarters' clock
pins see the clock 727 ps after the port (770 ps in tile run 25). The
register tree itself is 829 to 912 ps deep, and its arrivals spread 310 ps
(tile run 28) over 8,018 registers. The spread lies between clock-gate
groups, each of which is tight: most groups arrive between 1,000 and
1,075 ps, 38 small groups between 1,100 and 1,156 ps, and 134 registers at
864 ps behind a copy of the register tree's clock mux (clonenet_1_core_clk),
which is already in the placed database; where the copy comes from was not
traced. The tree builder's -balance_levels, tried in tile run 28, is
obsolete in this OpenROAD (CTS-0132) and changed nothing.

The first tree stage of tile run 27 stopped in setup repair::

   [ERROR ODB-0372] Attempt to disconnect iterm _44585_/B of dont_touch net lbm_cross_net_652

The resizer's pin swap disconnects pins of nets kept from repair, so it is
switched off (SKIP_PIN_SWAP). Hold repair then reached the resizer's buffer
limit in both runs (RSZ-0060).

=============================  ===========  ===========
Figure                         Run 27       Run 28
=============================  ===========  ===========
Placed WNS at SS (ps)          -5.0         -29.4
Placed endpoints               2            71
Setup WNS at SS after tree     -174.6       -113.4
Setup endpoints after tree     338          486
Hold WNS at FF after tree      -119.2       -96.8
Hold endpoints after tree      1,404        1,209
Hold cells (um2)               934          987
Cell area (um2)                9,352        9,278
=============================  ===========  ===========

The worst setup paths after the tree run from the AXI inputs to clock-gate
enables (axi_rvalid to two gates, -195 ps in tile run 27) and into the read
beat registers (406 endpoints at up to -48 ps), both counted from the port
budgets at the registers' mean arrival while the gates stand higher in the
tree. The hold cells are 10.6% of the cell area, over the specification's
10%.

Global routing
--------------

With the platform's adjustment of 25% on every layer, tile run 27's global
routing still overflowed after its extra iterations began, now vertically
over the inner halves of the south quarters, where the north quarters'
data buses fill the M7 tracks, and at the foot of the vertical channel,
beside the south quarters' crossbar pins. The overflow after five extra
iterations, summed from the congestion report:

==========================================  ==========  ==========
Setting                                     Run 27      Run 28
==========================================  ==========  ==========
Stock adjustment (25%)                      14,226      n/a
M7 at 5%, M5 at 15%                         8,066       11,681
Same, channel buffers spread outward        600         n/a
==========================================  ==========  ==========

M7 over the quarters carries only straight runs with no pin to reach, so
it now keeps 5% of its tracks back. The buffers of nets whose north end
stands in the vertical channel (the north quarters' crossbar pins and the
north pin stage) move into the outer 64 um of their side ahead of global
routing, where M7 is free over the south quarters, and their wires turn
along the horizontal channel and the strip.

With both changes, tile run 27's global routing converged after about 21
extra iterations (600 units of overflow after 5, 160 after 10, 15 after 15
and 3 after 20), in 80 minutes. The flow's repair on the global routes then
buffered long wires over the quarters, and its detailed placement, which
runs without the tile's displacement limits, could not place them::

   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 121 DPL-0036

The stage writes its database only at its end, so the routes were lost.
Repair after global routing is now skipped for the tile and left to the
repair stage on the routed database (``make eco-tile``), extra iterations
may end with overflow, which is then reported and handed to the detailed
router, and detailed routing stops after 24 iterations. Global routing of
tile run 27 was started again on these settings.

Seen and left alone
-------------------

- The halo macros' row-read registers (4936029) were taken back
  (614fb13), so that the RTL matches tile run 27, which goes on to
  detailed routing. They passed the halo unit bench with every macro access
  unchanged, the tile bench and the mutants.
- In ``lbm_write_merge.sv`` the grant copies are an unpacked array, which
  Yosys reads as a memory and whose keep attribute it drops: the netlist
  holds 4 grant flops where the RTL asks for 8 copies of 4. Declaring the
  copies as a packed vector would keep them; it is not done.
- The copy of the register tree's clock mux and the spread between clock
  gate groups were not traced further; hold repair after the tree still
  reaches the buffer limit.
