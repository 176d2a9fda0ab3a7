Flow bring-up through global placement
======================================

Runs of ``make synth-* floorplan-* place-*`` on both levels, four threads
each, pinned with taskset. Databases, logs and reports stay in
``build/flow_quarter`` and ``build/flow_tile``; earlier runs are kept in
``build/archive``. Timing figures are the flow's own reports (slow corner,
flow mode of the SDC, estimated parasitics), not sign-off.

Stand-in runs
-------------

Before the quarter RTL existed, the scripts were developed on a stand-in
quarter in the build folder: the agreed ports, six ``lbm_sram_256x64``, a
four-beat input buffer and sixteen unpipelined 16 x 16 multiply lanes. Its
timing is not representative (one multiply and add per cycle).

Quarter stand-in, run 1 (no clock gates)

* Synthesis: 47,549 standard cells, 3,718 flops, 6,012 um2 with buffers,
  5,661 um2 logic only, SLVT 26.2%.
* Floorplan: die 150.984 x 137.970 um, 52.3% utilization by the checker.
* Global placement: routability mode ran 2,442 iterations, final weighted
  congestion 1.49; timing-driven resizing added 14% area.
* Detailed placement: WNS -583 ps, TNS -246 ns (the stand-in's multiplies).
* ``check_floorplan.py --level quarter``: first run failed 14 items, all in
  the checker itself: a flop whose output also drives a data port counted as
  a scan end, and via landing pads on M3 counted as straps. Fixed both; 91
  of 91 items passed.

Quarter stand-in, run 2 (fine-grained clock gates, SLVT cap)

* Synthesis: 43,792 cells, 3,718 flops, 6 clock gates, 5,678 um2, SLVT
  28.1%.
* Floorplan: ``[LBM] swapped 467 SLVT cells to LVT; SLVT now 27.0%`` and
  ``not enough SLVT cells with 50 ps of slack to reach the target``: the
  stand-in misses timing, so few SLVT cells have slack. After placement the
  share was 17.4% (the timing-driven resizer changes cells too).
* Detailed placement: WNS -612 ps, TNS -254 ns. Checker: 91 of 91 passed.

Tile on the real top RTL with a ports-only quarter, run 1

* Synthesis failed first in ``synth_odb`` with ``STA-0171 ... syntax
  error``: the stand-in quarter's generate loop variables came out as
  parameters on the black-box instances. A ports-only stub fixed it. The
  real ``lbm_quarter`` has no module-level generate loop.
* Synthesis: 43,405 cells, 7,701 flops, 109 clock gates (104 fine-grained,
  5 root gates), 5,609 um2 with buffers, 5,072 um2 logic only.
* Placement stopped at the stitch: ``7697 scan cells need chains of 963,
  over the limit of 700``. The top has 7,701 flops (u_halo 3,707, u_stream
  2,071, u_crossbar 1,550, u_ring 208, u_sweep 161, resets 4); eight chains
  of 700 hold 5,600. The run was finished with ``LBM_SCAN_MAX_LENGTH=1000``
  to exercise the rest of the flow.
* Floorplan: die 325.296 x 358.020 um (1.1006), strip 59.3 um tall, 78 bump
  pins. The vertical channel came out 11.880 um; the column grid was fixed
  so that both channels are 12.024 and 12.030 um in run 2.
* Detailed placement: WNS -575 ps, TNS -153 ns. Checker: the chain length
  items and four reset synchronizer flops failed; the scan mux name lookup
  was fixed in ``lbm_flow.tcl`` for run 2.

Real RTL runs
-------------

The RTL was changing under the runs, and the flow resynthesizes whenever a
source is newer than its netlist (one quarter run synthesized three times).
``make rtl-snapshot`` now copies ``rtl/`` to ``build/rtl_snapshot`` with the
commit and ``git status`` in ``SOURCE``; the runs below read that copy.

Quarter, run 4

* Synthesis: 89,280 standard cells, 15,464 flops (u_buffer 5,106, u_pack
  4,317, u_lane 3,460, u_unpack 2,569), 64 clock gates, 12,008 um2 with
  buffers, 11,165 um2 logic only, SLVT 9.5%. The specification plans 52,000
  cells.
* Floorplan: die 193.320 x 176.850 um at 52.0% (the first estimate was 133
  x 122 um), channels of 30.3 um between the facing macro pairs.
* Stitch: ``15464 scan cells need chains of 1289, over the limit of 1200``
  with the override sized for an earlier netlist; twelve chains of 700 hold
  8,400. The run continued with ``LBM_SCAN_MAX_LENGTH=1400``: twelve chains
  of 1,285 to 1,289 cells, no lockup latch (one clock root).
* Global placement: 27 minutes, routability inflation +24%, timing-driven
  resizing +4.5%, final weighted congestion 1.36.
* Detailed placement: utilization 54.6% (98,870 cells), SLVT 3.5%, WNS
  -618.5 ps, TNS -1,576 ns.
* Diagnosis: the first 4,000 violating endpoints all start at input ports:
  2,556 at cfg_position into u_pack.queue_data and the rest at ctl_go into
  the plane buffer's pull words, line-macro write data, held arrival words
  and the lane's pulled values. The worst path is ctl_go, an input buffer
  and a fan-out tree of 60 loads, then six gates into ``wd_in[52]`` of line
  macro 1 (1,538 ps against 920).
* Fix on the constraint side: cfg_position is tied at the top, so the SDC
  now has a false path from it. Re-timed on the same placement: WNS -619 ps,
  TNS -625 ns, 3,623 violating endpoints: ctl_go (about 2,900 endpoints),
  lane pipeline stages inside u_lane (about 250) and out_data from two
  registers (about 500). ctl_go needs a register at the quarter edge in the
  RTL; the flow cannot recover 600 ps on it.
* ``check_floorplan.py --level quarter``: 80 passed, 12 failed, the twelve
  chain lengths.

Tile, run 2 (real top RTL, stand-in quarter views)

* Synthesis: 42,690 cells, 7,701 flops, 109 clock gates, 5,546 um2 with
  buffers, 5,072 um2 logic only, SLVT 13.3%.
* Floorplan: channels 12.024 and 12.030 um after the column grid fix.
* Stitch: eight chains of 960 to 963 cells; chain 7 runs from the core
  clock root into the ring clock root through one lockup latch.
* Detailed placement: WNS -617 ps, TNS -158 ns. The worst path runs from
  u_sweep's ctl_in_real register through the stand-in quarter's
  combinational in_ready into in_valid of quarter 2, a path of the stand-in
  view only.
* ``check_floorplan.py --level tile``: 84 passed, 8 failed, the eight chain
  lengths.
* ``signoff run signoff/lbm_tile.toml --early .../3_place.odb``: lock,
  placement (taps), exceptions, constrained and sdc passed in all three
  modes (sdc 37 of 37), verdict PARTIAL as an early run gives.

Quarter constraints against sign-off

* ``signoff run`` with ``signoff/lbm_quarter.toml`` as it stands fails sdc
  in every mode: ``no [[timing.port]] gives input_ns`` and the like, since
  the quarter's limits lock no port budget. With the budgets of the SDC
  added as [[timing.port]] entries (a copy of the configuration in the
  build folder), the early run on the real quarter's floorplan passed lock,
  placement, exceptions, constrained and sdc (29 of 29).

Floorplan check on a planted fault
----------------------------------

``build/scratch/plant_faults.tcl`` copied the stand-in quarter's placed
database with line macro 1 turned MX, ``xb_in_data[5]`` moved to the north
edge and the scan input of one flop cut. ``check_floorplan.py --level
quarter`` on it exited 1 with 8 failures, among them::

  FAIL  g_line\[1\].u_sram.u_ram is MX: only R0 and MY keep the pins on a side edge
  FAIL  ports on their edges (1 wrong: ['xb_in_data[5] on north, not east'])
  FAIL  chain 11 walks cleanly (0 scan loads after 294 steps: )
  FAIL  every scan cell is in a chain (308 left out: ...)

The same check on the clean database passed all 91 items.

Tile, run 3 (real top RTL, views of quarter run 4)

* Quarter views written from the quarter's ``3_place`` in one session per
  corner (slow, typ, fast): LEF 193.320 x 176.850 um, obstructions M1 to
  M6, supply pins on M6.
* Floorplan: die 409.968 x 451.170 um (1.1005), strip 74.67 um tall under
  the quarters, channels 12.024 and 12.030 um, 128 bump pins (64 a rail).
* Detailed placement: SLVT 5.2%, WNS -491 ps, TNS -56 ns. The worst path
  is u_sweep's ctl_go register into ctl_go of quarter 2, whose view asks
  for about 1,060 ps of setup: the quarter's unregistered ctl_go fan-out
  seen from the top. The RTL now registers the frame start at the quarter's
  edge; these runs read the snapshot from before that change.
* ``check_floorplan.py --level tile``: 84 passed, 8 failed, the eight chain
  lengths (after raising the checker's search depth for buffered scan
  outputs from 4 to 8 cells, which had left two outputs unfound).
