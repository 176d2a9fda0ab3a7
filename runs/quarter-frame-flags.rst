Quarter placement with registered frame flags and write beats
==============================================================

Quarter run 5 (commit e20174d) missed setup by 285 ps after detailed
placement. Its paths, grouped by start and end register, were::

   VIOL 277 -138 _160837_/QN -> out_data
   VIOL 235 -102 _160839_/QN -> out_data
   VIOL  64 -285 ctl_in_real -> u_buffer.g_ram[1].u_line_ram
   VIOL  73 -224 ctl_in_real -> u_buffer.g_ram[4].u_line_ram
   VIOL   7  -32 u_lane.g_unit[3].u_relax.product_sum_q -> u_lane.g_unit[3].u_relax.minus_q

(count of endpoints, worst slack in ps). The worst path started at the
``cfg_position[0]`` input, went through eight placement buffers, and ended at
a line macro's write data; ``ctl_in_real`` took the same route. The second
group ran from the write queue's head pointer through a 7:1 multiplexer of
512 bits to the ``out_data`` port.

Fix (commits cabf1a7 and 9de0d9e): the quarter takes ``ctl_in_real`` and
``ctl_out_real`` with ``ctl_go``, one cycle before the frame, and holds them
until the next go; ``cfg_position`` is registered; the write queue shifts
towards entry 0, so ``out_data`` leaves a register. Reading the queue for
this change showed that its room rule (two beats queued, five still to form)
could overflow by one beat when a west quarter starts quads 2 and 3 under a
long write stall. The room now counts the beats of the two quads in flight
(two or three each). A flat reserve of six beats cost the workload 30 cells
per 1000 cycles (968.6); the exact reserve keeps 998.1.

Run 6, quarter flow on commit cabf1a7, six threads::

   [LBM] scan swap: 15972 flops to scan flops, 0 flops behind a scan mux, 65 clock gates on scan_en
   [LBM] core 194.184 x 177.930 um (52.0%), die 0 0 196.344 180.090
   [LBM] SLVT cells 9559 of 93854 (10.2%), target 22.0%
   detailed place report_tns
   tns max -5027.40
   detailed place report_wns
   wns max -65.26

The remaining paths::

   VIOL 192 -53 east -> u_pack.queue_data
   VIOL  74 -65 u_pack.form_beat -> u_pack.queue_data
   VIOL  56 -15 east -> u_buffer.pull_word
   VIOL   8 -30 east -> u_buffer.g_ram[4].u_line_ram
   VIOL   9 -22 u_lane.u_equilibrium.cu_carry_q[0] -> u_lane.u_equilibrium.cu_term

The registered position bit fans out to the whole quarter through five
buffers (about 400 ps) before it reaches the beat assembly, the edge tests
and the line addresses. Commit dc49aa6 takes it off those paths: the quad
counters start at minus the quarter's offset instead of subtracting it every
cycle, the edge flags are registered one cycle into the frame (the first edge
access is in cycle 3), and the beat assembly takes a one-hot select decoded a
cycle ahead. Run 7 places that commit.

=====================  ==========  ==========
Figure                 Run 5       Run 6
=====================  ==========  ==========
WNS (ps)               -285.4      -65.3
TNS (ns)               -93.5       -5.0
Cells at synthesis     91,838      93,830
Flops                  15,979      15,972
Cell area (um2)        16,398      16,707
=====================  ==========  ==========

Step times at six threads: synthesis 8 min, floorplan 4 min, global
placement 18 min, resizing 6 min, detailed placement 7 min.

Runs 7 and 8
------------

Run 7 placed commit dc49aa6::

   detailed place report_tns
   tns max -7852.86
   detailed place report_wns
   wns max -70.77

   VIOL 392 -69 out_ready -> u_pack.queue_data
   VIOL   4 -71 u_lane.u_equilibrium.usq_q -> u_lane.u_equilibrium.usq_axis
   VIOL   5 -64 u_lane.stage_q -> u_lane.g_unit[0].u_relax.partial_q

The position bit had left the failing paths. ``out_ready`` now carried the
pop of the shifting write queue into 3,584 flops with 550 ps of the cycle
spent outside the quarter; the top's write path now raises ``out_ready``
from a register (commit 5621bb8), so the quarter budgets it at 450 ps like
its other registered inputs. The lane's worst paths were a three-input add
of 46 bits (5461 usq, after the 2731 product was resolved) and the
relaxation units' operand selects, decoded from the stage register through
a NAND gate and three buffers. Commit 8b59221 forms the axis product in
carry-save form beside the diagonal one and decodes the selects a cycle
ahead.

Run 8 placed commit 8b59221::

   detailed place report_tns
   tns max -1600.55
   detailed place report_wns
   wns max -97.63

   VIOL 4 -98 u_lane.g_unit[2].u_relax.product_sum_q -> u_lane.g_unit[2].u_relax.plus_q
   VIOL 6 -74 frame_go -> u_buffer.g_ram[0].u_line_ram
   VIOL 5 -56 u_lane.g_unit[4].u_relax.product_sum_q -> u_lane.g_unit[4].u_relax.minus_q

TNS fell to a fifth, and the endpoints that fail are a few dozen. The worst
is the relaxation unit's last add: the rate product in carry-save form plus
the resolved product of the other pair member, 36 bits in one cycle; its
slack varies by 60 ps between runs 6 to 8 with the placement. The second
group runs from the registered go through the cycle multiplexer to the line
macros. Commit b76780d (run 9) loads the cycle counter with ``ctl_go``, a
cycle ahead. The relaxation add is left to the timing repair after the
clock tree; moving it would lengthen the lane by a cycle.

=====================  ==========  ==========
Figure                 Run 7       Run 8
=====================  ==========  ==========
WNS (ps)               -70.8       -97.6
TNS (ns)               -7.9        -1.6
Cells at synthesis     90,462      89,353
Flops                  16,024      16,108
Cell area (um2)        16,563      16,518
SLVT share             9.2%        10.1%
=====================  ==========  ==========

Run 9
-----

Run 9 placed commit b76780d::

   detailed place report_tns
   tns max -2009.39
   detailed place report_wns
   wns max -104.17

   VIOL 15 -104 u_lane.u_equilibrium.cu_carry_q[0] -> u_lane.u_equilibrium.cu_term
   VIOL  5  -81 u_lane.u_equilibrium.usq_carry_q -> u_lane.u_equilibrium.usq_q
   VIOL  2  -31 u_lane.g_unit[4].u_relax.product_carry_q -> u_lane.g_unit[4].u_relax.minus_q

The macro schedule has left the list; 67 endpoints fail, all but a few in
the lane's resolving adds (carry-save to binary, 30 to 46 bits in a cycle),
whose slack moves by 60 to 100 ps between placements while the cells stay
mostly RVT (SLVT 10.0% of 90,346). The placement target of about -50 ps is
not met. These adds are left to the timing repair after the clock tree,
which may swap them to SLVT within the 25% cap; if it cannot, each needs
its carry-save stage split over two cycles, which lengthens the lane.

Cells at synthesis 90,319, flops 16,109, cell area 16,581 um2.
