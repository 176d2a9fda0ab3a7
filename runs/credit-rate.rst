Throughput with neighbors that send as soon as credits allow
=============================================================

The Link state section says that a single tile runs at full rate against
neighbors that send as soon as credits allow. The workload run's 995.7 came
from a window over eight planes that includes the first and last ones, which
lose fewer cycles. A second sweep in the workload run now takes the stated
condition on the ``rate`` case (18 planes, 5% solid cells): every neighbor
starts its sequence before the tile, sends whenever it holds a credit, and
returns each credit in the cycle after the tile's flit, with a read latency
of 200 cycles and write responses after 60. It counts the cycles from the
last write of plane 2 to that of plane 14.

Cause
-----

Every plane took 1,030 cycles, 994.2 cells per 1000 cycles, whatever the
read latency (2 to 200), the credit delay (0 to 4 cycles) or whether the
neighbors started before the tile or at its first read. A monitor in a local
copy of the bench, reading the sweep controller, the quarters' unpack, the
stream unit's head and the halo transmitters, put the six lost cycles of
each plane at two frames::

   MON lost f384 plane6 halo1 ready0000 Q0(qa0 room1) ... head[q1 b2 r95] s[st1 qc4] hc: tx0/9/0/0
   MON lost f384 plane6 halo1 ready0111 Q3(qa0 room1) q3[f0 u2 n3] head[q1 b3 r95]
   MON lost f395 plane6 halo0 ready1111 HALO rowok11 colok11 bl0000

In frame 64p the quarters waited five cycles for their first quad of row 0.
The s transmitter held the head beat for nine cycles of the frame before,
because its four-cell queue was full while it waited for the plane's relay
low. That value comes with the west neighbor's first cell flit of block p,
and the west neighbor, with its 40-flit pool in use, sent that flit in the
cycle after a credit. The credit followed a free two cycles earlier, and the
west prefetch freed its cell flits only when its stage was full, although
the flits it releases are read by items 1 and 6 of the ten. The trace of
plane 6 (core cycles)::

   7196  west prefetch reads item 0 for the next column target
   7202  item 6 read, the last that needs the flits to be released
   7208  limit moves (stage full at 7207), credit pulse at 7210
   7211  west sends the flit of (-1, 0, 6)
   7213  relay low in the s queue, s sends it at 7214
   7216  head beat leaves after nine cycles
   7222  frame starts, five cycles late

In frame 64p + 11 a north flit that had waited a cycle for a macro's write
port left the spill queue non-empty in cycle 14, so halo_ready was low in the
decision cycle.

Fix
---

The west and east prefetch moves its cell limit once item 6 is done, and a
freed flit's credit can take its turn in the cycle of the free instead of
the one after. The relay then reaches the s transmitter before its queue
fills, and no frame of planes 2 to 14 waits. Nothing in the quarter changed.
Other variants, each selected by a plusarg in a local copy of the RTL:

=====================================================  ==========
Variant, rate sweep                                    Throughput
=====================================================  ==========
Before                                                 994.2
Spill checked after the cycle's write (halo_ready)     995.1
Credit in the cycle of the free                        996.1
Cell limit after item 6                                995.1
Credit at the free and limit after item 6 (taken)      1000.0
Five-cell row queues (about 160 more flops)            999.0
Spill check, credit and limit together                 997.1
=====================================================  ==========

The two taken changes need no storage. The committed RTL also lets a freed
quad flit's credit go out at the free, with cell credits first. All twelve
runs pass on it, the workload's first sweep reads 1000.0 (995.7 before),
and the halo unit bench passes its five runs. In the local copy the rate
sweep read 1000.0 also with credit delays of 1 and 4 cycles, read latencies
of 2, 20 and 100 cycles, write responses after 4 cycles and neighbors that
start at the tile's first read.

Sign-off's bench on the committed RTL (``signoff run signoff/lbm_tile.toml
--only lock,design,bench``)::

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        20 of 20 items passed, 146 s
   figures: bench_cells_per_kcycle=1000 ... bench_credit_cells_per_kcycle=1000

The twelve runs simulated for 34.9 s together, 5.2 s of them in
``workload`` (about 2 s with one sweep), against sign-off's 40 s.

Margin
------

The bench's neighbor sends in the cycle after it sees a credit. A neighbor
tile of this design takes two cycles more, through its credit pin register
and its credit count, and the north link's pin stage adds two. A local copy
of the neighbor model that counts each credit some cycles late gives, in
cycles a plane over planes 2 to 14:

========================================  =======  =======  =======  =======
Credit counted late by                    0        2        4        6
========================================  =======  =======  =======  =======
Before                                    1030.0   1030.9   1033.8   n/a
Committed (credit at the free, limit)     1024.0   1029.0   1028.9   1031.9
Committed and five-cell row queues        1024.0   1028.0   1025.9   1026.9
Five-cell row queues alone                1025.0   1025.9   1027.8   1029.8
========================================  =======  =======  =======  =======

At 1,029 cycles a plane the rate is 995.1, so against a neighbor tile the
committed design meets 995 with almost nothing to spare, and the fifth row
cell would keep about 2 cells per 1000 cycles in hand.

Not checked
-----------

Timing of the credit path: a free now reaches the rx_credit register
through the receiver's limit comparison in the same cycle. No synthesis,
placement, coverage, mutation or gate-level run has been made on the changed
RTL. A real neighbor tile takes a few cycles more than the bench's model from
credit to flit, so the rate against an array of tiles has not been measured.
