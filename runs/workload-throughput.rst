Workload throughput
===================

The workload run measures cells retired per 1000 core cycles in the window in
which every quarter writes. The specification's goal is 995. The first passing
run gave 946.8, with frames starting on 577 cycles later than they could have.

A monitor in a local copy of the testbench counted, for each cycle in which
the sweep controller could have started a frame but did not, which unit was
not ready, and in the steady window why the read-data register did not move::

   DBG lost cycles total 577 q0 457 q1 84 q2 112 q3 199 halo 88
   DBG q0 room 112 input 237
   DBG window rblock q 1978 13 624 0 halo 559 rempty 0 wblock 0

The memory always had read data waiting (``rempty 0``), so read latency was
not the limit. The read-data register is shared by the four quarters and
drains in order. It waited 1978 cycles on quarter 0's full input slots and
559 cycles on the halo transmitters, which hold the beat while they send the
extra flits of an edge record. Quarter 0 then lacked the records of its next
quad on 237 decisions, and its write queue was too full on 112.

The plane buffer now takes the arrival quad into a register at the start of
the frame, which frees the input slots for the next quad a frame earlier.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
cells_per_kcycle             946.8       951.3
read register blocked, q0    1978        1903
read register blocked, halo  559         559
===========================  ==========  ==========

The goal is still missed. The remaining causes are the halo transmitters'
hold on the read-data register (no transmit queue) and the input slots, which
free at most one quad per frame. Both are open.
