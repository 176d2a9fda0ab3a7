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
