Workload throughput: halo transmit queue
========================================

The workload run lost frames whenever the read-data register could not pass
the beats that a quarter needed for its next frame. A monitor in a local copy
of the testbench traced the register and the halo transmitters cycle by cycle.
At the first beat of every south edge row (quarter 0, local row 0) the s
transmitter held the register for about 23 cycles. It was waiting for the
plane's first relay value, which it must send before the first cell flit.
The n transmitter then held each beat of the north edge rows for two to four
cycles, one flit every two cycles for the beat's two cells. Each plane lost
about 40 frame cycles this way.

The row transmitters (s and n) now keep a queue of five edge cells. A beat
waits only until the queue has room for its cells, and the flits leave in the
same order, one every two cycles, under the same credits. The column
transmitters (w and e) still hold their beat until their single cell has gone
out. A queue of one cell on them changed nothing in this run, so they were
left as they were. No rule of the specification changed.

Monitor lines, steady window, before and after, with the record pack at six
beats (HEAD)::

   MON lost cycles window 342 q0 277 q1 84 q2 89 q3 134 halo 10
   MON window lost by room 208 0 0 0, by input 79 84 89 134
   MON window rblock q 1911 12 629 0 halo 551 (w 44 s 279 e 44 n 194)

   MON lost cycles window 218 q0 208 q1 0 q2 0 q3 0 halo 10
   MON window lost by room 208 0 0 0, by input 0 0 0 0
   MON window rblock q 2178 25 634 0 halo 142 (w 44 s 54 e 44 n 0)

With the queue no frame waits for input records. What is left is quarter 0's
write room (``lbm_record_pack``, two cycles in every slot) and the halo
prefetch (``halo_ready``). With the record pack at seven beats, as in the
working tree at the time of the run, the room losses go as well::

   MON lost cycles window 12 q0 0 q1 0 q2 0 q3 0 halo 12
   MON window lost by room 0 0 0 0, by input 0 0 0 0
   MON window rblock q 1998 23 601 0 halo 142 (w 44 s 54 e 44 n 0)

The read register still waits about 2000 cycles on quarter 0's full input
slots, but only while the next frame already has its records. A different
release rule in the record unpack therefore has nothing left to gain in this
run and was not built.

==================================  ==========  ==========
Figure (cells_per_kcycle)           Before      After
==================================  ==========  ==========
Record pack 6 beats (HEAD)          951.3       968.6
Record pack 7 beats (working tree)  978.3       998.1
==================================  ==========  ==========

A row queue of four cells (with a one-cell queue on the column sides) gave
995.3 with the seven-beat pack. Queues of two, three, five and six cells gave
964.5, 965.9, 968.6 and 968.6 with the six-beat pack and a two-cell queue on
the column sides, in builds of the checkout taken while other files were
changing.

Synthesis of ``lbm_halo_unit`` alone (yosys ``synth -flatten``, fakeram as a
black box) counts 2,869 flops before and 3,687 after, 818 more: two queues of
five 80-bit cells with their pointers and counts. The top was already over
its scan capacity, so these flops add to that problem.

All eleven bench runs pass with the queue on both record pack depths, and the
halo unit test passes its four runs. A copy of the transmitter that swapped
the two cells of a beat in the queue failed the workload run with wrong row
flits (24 failed checks), so the bench sees the queue's order.
