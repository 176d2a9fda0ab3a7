First integrated testbench runs
===============================

The first build of the whole tile with the self-checking testbench
(Verilator 5.046, ``+test=workload``, commit 4e130a1 before the fix) ran a
full eight-plane sweep to completion and compared every written record with
the reference model. 191 of 8192 records differed, all in one column::

   BENCH FAIL memory at 12078.3 ns: cell (5, 0, 1) d_0 is ff2b, expected ff48
   BENCH FAIL memory at 12078.3 ns: window 0: 191 of 8192 records differ
   FIGURE cells_per_kcycle 946.8

A second run with every mismatch printed showed that only d_0 was wrong, and
only for x = 5 in planes 1 to 6. The rest distribution of cell 5 sits in bytes
190 and 191 of a west row segment, the last two bytes of write beat 2. The
record pack formed beat 2 when record 4 arrived, but the beat ends two bytes
into record 5 (beat b of a west segment is complete at record
floor((64 b + 63) / 38)). The table of completing records was corrected, and
the same runs then passed bit for bit.

=====================  ==============  =============
Run                    Before          After
=====================  ==============  =============
workload               191 records     BENCH PASS
solids                 not run         BENCH PASS
disabled               not run         BENCH PASS
=====================  ==============  =============

The halo neighbor models first sent a flit every cycle on all four sides. The
halo unit's two single-port macros can store one flit every two cycles per
side, and its receive queue overflowed ten cycles into the sweep (an assertion
in ``lbm_halo_rx_row``). The specification now limits a transmitter to one
flit every two cycles, the tile's transmitters leave that gap, and so do the
bench's neighbor models.
