Ammanford-LBM specification
===========================

Ammanford-LBM is one tile of a lattice-Boltzmann CFD accelerator. It advances a
32 x 32 x Z column of a D3Q19 lattice by one timestep per sweep. It reads
post-collision distributions of timestep t from one lattice of a ping-pong pair
over AXI4, streams them by pulling each distribution from the neighbor cell it
comes from, applies the incompressible two-rate (TRT) collision and writes the
post-collision values of timestep t+1 to the other lattice. Sixteen tiles run
side by side, one per HBM3E channel pair, and exchange the values that cross
their boundaries over four credit-based halo links. All tiles share one 1.0 GHz
core clock, so the links are synchronous.

The tile retires one cell per core cycle in steady state (76 GB/s of record
traffic). It is built as two levels. The quarter partition ``lbm_quarter`` is
hardened once and placed four times. The top level ``lbm_tile`` holds the
stream unit, the halo unit, the bank crossbar, the register ring, the sweep
controller and the clock, reset and test logic.

This document is the reference for the RTL, the reference model and the
testbench. Port and register tables are in the interface document.

Lattice and data format
-----------------------

Velocity table
~~~~~~~~~~~~~~

Distribution i has the velocity c_i in the table below. Odd and even indices
form the opposite pairs (1, 2), (3, 4) up to (17, 18), and the opposite of i is
written ī. The linear offset is lin_i = 256 cz + 16 cy + cx. It is the stream
distance between a cell and the cell it pulls from, as explained under stream
order.

===  ============  ======  =====  ===  ============  ======  =====
i    c_i           weight  lin_i  i    c_i           weight  lin_i
===  ============  ======  =====  ===  ============  ======  =====
0    (0, 0, 0)     1/3     0
1    (1, 0, 0)     1/18    1      2    (-1, 0, 0)    1/18    -1
3    (0, 1, 0)     1/18    16     4    (0, -1, 0)    1/18    -16
5    (0, 0, 1)     1/18    256    6    (0, 0, -1)    1/18    -256
7    (1, 1, 0)     1/36    17     8    (-1, -1, 0)   1/36    -17
9    (1, -1, 0)    1/36    -15    10   (-1, 1, 0)    1/36    15
11   (1, 0, 1)     1/36    257    12   (-1, 0, -1)   1/36    -257
13   (1, 0, -1)    1/36    -255   14   (-1, 0, 1)    1/36    255
15   (0, 1, 1)     1/36    272    16   (0, -1, -1)   1/36    -272
17   (0, 1, -1)    1/36    -240   18   (0, -1, 1)    1/36    240
===  ============  ======  =====  ===  ============  ======  =====

Records
~~~~~~~

A cell record is 19 distributions of 16 bits, 38 bytes, with distribution i at
bytes 2i and 2i+1, little-endian. A distribution is stored as its signed
deviation from its weight, d_i = f_i - w_i, in units of 2^-16. Fluid values lie
in -32767 to 32767. The code 0x8000 (the solid code) marks a solid cell, and a
solid record holds the solid code in all 19 places. A record is solid exactly
when d_0 is the solid code.

Memory holds records in x, then y, then z order. The record of cell (x, y, z)
of a lattice with base address B is at byte address
B + 38 (1024 z + 32 y + x). One tile row of 32 records is 1216 bytes, exactly 19
beats of 64 bytes, so every row starts on a beat boundary when B is 64-byte
aligned. Beat 9 of a row (bytes 576 to 639) holds the end of record x = 15 and
the start of record x = 16 and is called the seam beat. Its lower 32 bytes
belong to the west half of the row and its upper 32 bytes to the east half.

Solid caps
~~~~~~~~~~

Planes 0 and Z-1 of every column are solid in memory. The host lays them down
with the geometry. The tile relies on them: cells of planes 0 and Z-1 are
passed through and the values they would pull from beyond the column are never
used. Z is at least 3.

Collision
---------

The tile computes, for every cell x of the column, the new record from the old
lattice. A solid cell gets the solid code in all 19 places. A fluid cell first
pulls

    p_i = d_i^old(x - c_i) for i = 1 to 18, and p_0 = d_0^old(x).

Where the source x - c_i is solid (p_i is the solid code), halfway bounce-back
replaces the pulled value by the cell's own opposite value, p_i = d_ī^old(x).
A source outside the tile comes from the neighbor tile over the halo link of
that side. A disabled link side reads as solid.

The collision uses only integer operations. All products are exact, ``>>>`` is
an arithmetic right shift (rounding toward minus infinity) and sat16 clamps to
-32767 to 32767.

=====================  ===================================================================
Quantity               Definition
=====================  ===================================================================
rho                    sum of p_0 .. p_18 (21-bit signed)
jx, jy, jz             sum of cx_i p_i, and likewise for y and z (20-bit signed)
ux, uy, uz             sat16(jx), sat16(jy), sat16(jz)
usq                    ux^2 + uy^2 + uz^2 (33-bit unsigned)
cu (pair k)            cx ux + cy uy + cz uz, with c of the odd member i = 2k-1 (18-bit signed)
cusq (pair k)          cu^2 (35-bit unsigned)
ep, axis pairs 1-3     ((rho 3641) >>> 16) + (cusq >>> 18) - ((usq 5461) >>> 32)
em, axis pairs 1-3     (cu 10923) >>> 16
ep, diagonal pairs     ((rho 1820) >>> 16) + (cusq >>> 19) - ((usq 2731) >>> 32)
em, diagonal pairs     (cu 5461) >>> 16
e0, rest               rho - 2 (ep_1 + ep_2 + ... + ep_9), with ep_k the ep of pair k
=====================  ===================================================================

The constants are 2^16/18, 2^16/12, 2^16/6, 2^16/36, 2^16/24 and 2^16/12,
rounded to the nearest integer. The rest equilibrium takes what the pairs leave
of rho, so that the 19 equilibria sum to rho exactly and a cell without
saturation changes its mass only by the rounding of its relaxation terms, at
most 9 units. For pair k with members i (odd) and ī, with rates wp = omega_plus
and wm = omega_minus as unsigned Q2.14 numbers:

    np = p_i + p_ī - 2 ep,     nm = p_i - p_ī - 2 em

    d_i^new = sat16(p_i - ((wp np + wm nm + 2^14) >>> 15))

    d_ī^new = sat16(p_ī - ((wp np - wm nm + 2^14) >>> 15))

    d_0^new = sat16(p_0 - ((wp (2 p_0 - 2 e0) + 2^14) >>> 15))

The symmetric and antisymmetric parts relax with 1/tau+ = wp/2^14 and
1/tau- = wm/2^14. A stable setting has both rates in (0, 2). The result is
never the solid code, so a fluid cell stays fluid.

The bit-exact reference model (``model/lbm_model.py``) implements this section
on a 34 x 34 x Z lattice: the tile's 32 x 32 column and a one-cell ring of
neighbor-tile cells around it. It writes the bench's input and expected output
files into ``tests/cases``.

Stream order and quarters
-------------------------

Quarter k (``u_quarter0`` to ``u_quarter3``) holds x = 16 (k mod 2) to
16 (k mod 2) + 15 and y = 16 (k div 2) to 16 (k div 2) + 15. Quarters 0 and 1
are the south pair. A quarter names its cells by local coordinates (lx, ly)
and its own linear index n = 256 z + 16 ly + lx.

All four quarters run in lockstep on one timeline, the stream time G, counted
in cells. Quarter k takes in the record with local index n at G = n + o_k, with
the quarter offsets o = (0, 16, 256, 272). Substituting the local coordinates
gives the same G = 256 z + 16 y + x for every cell of the tile in tile
coordinates. The pull distance is therefore lin_i for every pair of cells in the
tile, inside a quarter or across a seam. For example cell (16, 0, z) of quarter
1 and cell (15, 0, z) of quarter 0 are taken in one cell apart. Each quarter
takes in one cell every four core cycles, so the tile takes in one cell per
cycle.

The north pair works on rows 16 to 31 of plane z-1 while the south pair works on
rows 0 to 15 of plane z. Quarter k's local index is below 0 for the first o_k
cells of a sweep and reaches 256 Z o_k cells before the end. Cells outside
0 to 256 Z - 1 are dummy cells. They are read as solid, need no memory traffic
and write nothing.

Frames
~~~~~~

Four cells adjacent in x form a quad. The quarter works in frames of 16 core
cycles, one quad per frame. Frame F takes in quad F - o_k/4 of quarter k
(the arrival quad) and computes quad F - 70 - o_k/4 (the compute quad). The
compute latency is L = 280 cells, because the latest source, (x, y+1, z+1)
with lin = -272, is taken in 272 cells after cell x, and two more quads of
margin keep the line schedule simple. The lane takes a quad's cells in the
frame after its compute frame, so a sweep of Z planes runs 64 Z + 139 frames.

Plane buffer
------------

Delay lines
~~~~~~~~~~~

Each quarter keeps one delay line per direction in six fakeram_256x64 macros
(1536 words). A 64-bit word holds one direction of one quad, element e in bits
16e+15 to 16e. Line i is written with the arrival quad and read L + lin_i cells
later for the compute quad. When lin_i is not a multiple of 4 (cx is not 0), the
values for a compute quad straddle two line words: the word pulled in this
frame and the word pulled in the frame before. The quarter reads each pulled
word a second time at the end of its frame, and the two reads form the next
frame's aligned word, whose element e is the source of cell e of the compute
quad.

Line depths are in words. A line needs one word more than the age, in frames,
of the oldest word it reads. The pull word is 70 + floor(lin_i / 4) frames old,
and the second read takes the same word in the same frame, so it needs no
further word. The lines that take own reads and bounce-back writes need at
least 72. The depths run from 3 words (line 16) to 139 (line 15), 1344 words in
all, as the table under Access schedule gives. The five long lines (5, 11, 14,
15, 18) take 131 to 139 words each, so six macros hold at most one of them and
one medium line each, and line 8 is split over two macros (its slots from 50
on lie in the second). The edge copies take 64 of the remaining 192 words.

Access schedule
~~~~~~~~~~~~~~~

Every macro has 16 single-port accesses per frame. In each frame the quarter
makes these accesses, at fixed cycles that do not depend on the data:

===============================  =========  ===================================
Access                           Per frame  Lines
===============================  =========  ===================================
Arrival write                    19         every line
Pull read                        19         every line
Repeat read                      10         1, 2, 7 to 14
Own read                         8          3, 5, 7, 10, 11, 14, 15, 18
Bounce-back write                8          3, 5, 7, 10, 11, 14, 15, 18
Edge copy write and read         up to 5    edge copy store
===============================  =========  ===================================

The 69 accesses fit in the 96. Each line takes its accesses in the frame
cycles below, in the macro given (macro m is ``g_ram[m]``):

====  =====  =====  =====  ====  ======  ===  ===========
Line  Macro  Depth  Write  Pull  Repeat  Own  Bounce-back
====  =====  =====  =====  ====  ======  ===  ===========
0     4      71     1      9
1     3      71     2      0     13
2     5      70     2      0     14
3     0      75     2      1             12   10
4     5      67     7      1
5     2      135    0      2             10   8
6     1      7      3      2
7     2      75     1      3     13      11   9
8     5, 0   66     5      3     15
9     5      67     6      4     13
10    1      74     1      4     14      11   9
11    1      135    0      5     13      10   8
12    2      6      4      5     14
13    4      7      2      6     13
14    3      134    1      6     14      9    8
15    0      139    0      7             11   9
16    3      3      3      7
17    0      11     4      8
18    4      131    0      8             11   10
====  =====  =====  =====  ====  ======  ===  ===========

Pair k is pulled in cycle k-1, so its aligned words leave on xb_out_data in
cycle k+1. The x edge copies take cycle 4 of macro 3 and the y edge copies
cycles 3, 4, 5 and 7 of macro 4. Line 8 does not fit whole beside the others,
so its slots from 50 on lie in macro 0, and both macros reserve its access
cycles. Counted that way, macros 0 to 5 use 13, 12, 12, 11, 13 and 11 cycles
of their 16. The bounce-back writes are enabled only when the quad holds a
solid cell, and each comes before the own read of the same line, because it
writes back the word that the previous frame's own read took.

The quarter stages the compute quad for the lane at the end of cycle 14. The
repeat reads come in cycles 13 (cx = 1), 14 (cx = -1) and 15 (line 8, which
shares macro 5 with line 2), and read the slot that the line pulled earlier
in the same frame, with the pull's slot pointer, which advances at the end of
the frame. Each repeat read's data are taken at the end of the cycle after
the read (cycle 14 or 15, or for line 8 the cycle after the frame), before
the macro is read again, and the part that the next frame needs goes into
that line's pull word:
element 3 as element 0 for cx = 1, and elements 1 to 3 as elements 0 to 2 for
cx = -1. The next frame's pull read supplies the rest of the aligned word.
Line 1's repeat read is in cycle 13 because the staging also takes its output
(see Bounce-back).

A line's write pointer advances one slot per frame. A word written in frame F
is pulled and read again in frame F + 70 + floor(lin_i / 4), taken by the own
read in frame F + 70 and rewritten by the bounce-back write in frame F + 71.
Since every depth exceeds the age of the oldest word read, no read of a line
addresses the slot that the line writes in the same frame.

The arrival writes and the edge copy writes read the arrival quad, which the
input unpack refills with the next quad from cycle 5 (see Record pack and
unpack). Three words are read later than cycle 5: line 9 in cycle 6, line 4
in cycle 7 and the fourth y edge copy write in cycle 7 (line 16, or line 17
on the north edge). The plane buffer copies these three words when the frame
starts and writes them from the copy.

Crossbar
~~~~~~~~

Element e of quarter q's aligned word for direction i always holds the value of
the cell of quarter q whose stream time is G_e - lin_i, where G_e is the stream
time of cell e of the compute quad. For an element whose source lies in its own
quarter, that is the value the cell needs. At a quarter edge the value belongs
to the neighbor quarter on the far side. The crossbar therefore only swaps
elements between quarters at the same position of the same frame.

For the compute quad at local position (lx, ly) of quarter q and direction i,
the source of element e is at local (lx + e - cx, ly - cy). Where it lies
outside 0 to 15, the source quarter is the neighbor in that direction (a
diagonal neighbor when both are outside). If that quarter is in the tile, the
crossbar delivers its aligned element e. Otherwise the halo unit delivers the
value from the link of the side that the source lies beyond. A source beyond
the west or east edge comes from that link, corners included.

Each quarter sends its aligned words on xb_out_data, two words per cycle in
cycles 2 to 10 of the frame: pair k (directions 2k-1 and 2k) in cycle k+1. The
crossbar returns the replacement words on xb_in_data in cycles 4 to 12, pair k
in cycle k+3, with xb_in_valid[1] and [0] set where the word for direction 2k
or 2k-1 holds at least one replaced element. The quarter takes only the
elements that its own position marks as edge elements, and the other elements
of xb_in_data carry no defined value. The latency from the macro read to the
lane is at most five cycles.

The crossbar merges pair k in cycle k+1, straight from xb_out_data and the halo
unit, into five 16-bit registers per quarter and passes them through a second
set of registers to xb_in_data. The merge enable, and which quarter edges the
next cycle's sources cross, are decoded a cycle ahead from the frame cycle and
the compute position and registered. Register e drives element e of direction 2k-1
and element e-1 of direction 2k. The odd member of every pair has cx of 0 or 1,
so at an x edge it replaces only element 0 and the even member only element 3,
and the two members replace whole words only at opposite y edges. The two
elements of a register are therefore never both replaced in one frame.

Bounce-back
~~~~~~~~~~~

Bounce-back is handled in four ways, each exact:

* Directions with lin_i <= 0 (2, 4, 6, 8, 9, 12, 13, 16, 17). Line ī still
  holds the cell's own d_ī when the cell is computed. The quarter reads it (the
  own read, or for line 1 the repeat read in cycle 13, whose output the
  staging takes in cycle 14) and substitutes it wherever p_i is the solid code.
* Direction 1. The own d_2 is the line 2 word that the repeat read of the
  frame before took. The quarter keeps it as its own d_2 word and
  substitutes it where p_1 is the solid code.
* Directions 3, 5, 7, 10, 11, 14, 15, 18 with a source inside the tile. When a
  solid cell s is computed, its pull of ī returns d_ī of the cell x = s + c_i,
  which is exactly the value x needs. The quarter writes it into line i at s
  (merged with the own read of that word) one frame after the pull. Line i is
  read for x at least two frames later, so x pulls the bounced value and needs
  no substitution.
* The same directions with a source beyond the tile edge. The neighbor's value
  arrives unchanged, and where it is the solid code the quarter substitutes the
  cell's own d_ī from its edge copy store. A quarter on the west edge keeps
  d_8 and d_12 of its lx = 0 cells, on the east edge d_9 and d_13 of its
  lx = 15 cells, on the south edge d_4, d_8, d_9 and d_16 of its ly = 0 cells,
  and on the north edge d_17 of its ly = 15 cells, from arrival until the cell
  is computed, in 32 words for the x edge and 32 for the y edge.

Dummy cells are treated as solid. Their bounce-back writes land only in words
that solid cells read.

Collide lane
------------

The lane takes the 19 pulled values of a cell, applies the substitutions, and
computes the moments, the equilibria and the relaxation. It has N = 5
relaxation units, each of which takes one pair per two cycles and produces its
two new distributions in one cycle, so a cell takes four cycles and a quad one
frame. The lane's outputs are packed into 512-bit write beats inside the
quarter. A sweep's start empties the lane, so that cells left by a sweep that
ended in error never leave it.

Record pack and unpack
~~~~~~~~~~~~~~~~~~~~~~

A quarter's 16-cell row segment is 608 bytes, 9.5 beats. The west quarters
(cfg_position[0] = 0) take beats 0 to 9 of a row and use the lower half of beat
9. The east quarters take beats 9 to 18 and use the upper half of beat 9. On
write, a west quarter ends each segment with a half beat whose data is in bytes
0 to 31, and an east quarter begins each segment with a half beat whose data is
in bytes 32 to 63. out_half marks the half beat, and the top sets the strobes of
the other half low.

A quad's four records span three or four beats of its segment, and the beats
that end quads 0, 1 and 2 also begin the next quad:

=====  ==========  ==========
Quad   West beats  East beats
=====  ==========  ==========
0      0 to 2      0 to 2
1      2 to 4      2 to 5
2      4 to 7      5 to 7
3      7 to 9      7 to 9
=====  ==========  ==========

The quarter unpacks the 16-bit values of each arriving beat straight into the
arrival quad, the 19 line words that the next real frame writes to the line
macros (see Plane buffer). Value i of segment record r lies at byte
38 r + 2 i of the segment (plus 32 in an east quarter), so each value of the
arrival quad has a fixed beat and byte for each quad of the segment. The
arrival quad is open while it collects a quad, full once it holds all four
records, and held from the start of the real frame that takes it until the
end of the frame's cycle 4. The unpack writes the next quad into it from
cycle 5 on.

Beats that the arrival quad cannot take at once wait, in arrival order, in
two waiting beat registers. A beat waits when it arrives while the arrival
quad is full or held, or while an older beat waits, and a shared last beat
stays after its first part has been unpacked, because the rest of it belongs
to the next quad. In each cycle in which the arrival quad is open, the
oldest waiting beat is unpacked, or the arriving beat when none waits. A beat
leaves its register when its last part has been unpacked. In_valid arrives
late in the cycle and enables none of the wide registers: the waiting beat
register of the next position loads in_data in every cycle unless it holds
the oldest of two waiting beats that stays, and the fields of the position
being unpacked load in every cycle in which the quad is open. A value loaded
without a beat is overwritten by that beat before it is read, because the
positions advance only with beats. The quarter raises
quad_available when the arrival quad is full and lowers it when the quad
opens again, and ctl_ready follows it one cycle later as before. Quad_done,
the go of a real frame, marks the quad as held. A sweep's start empties the
arrival quad and the waiting beats.

The quarter raises in_ready in cycle c when a beat that arrives in cycle c+2
will find a register, given that none arrives in cycles c and c+1 (see
Stream unit). In_ready leaves a register, which the quarter loads from the
state that the unpack enters. It is high in cycle c when one of these holds:

* fewer than two beats wait, or
* the oldest waiting beat is unpacked in cycle c, or
* the arrival quad opens by cycle c+2 (cycles 3 and 4 of a real frame). The
  oldest waiting beat is then unpacked by cycle c+2, and the new beat takes
  its register in the same cycle.

In_ready is therefore low only while two beats wait and the arrival quad
takes neither of them, which ends in cycle 3 of the frame that takes the full
quad. A beat arrives only after in_ready was high, so the quarter takes every
beat that the top hands over. An assertion checks in simulation that no beat
finds both registers occupied.

Two waiting beats are the fewest that keep the read order moving. The read
order hands beat b of a slot to all four quarters before beat b+1 to any,
and quad 1 ends one beat later in the east quarters than in the west ones. A
west quarter that holds a full quad 1 has to take beat 5 as well, beside the
shared beat 4, before the east quarters can complete their quad 1 and the
next frame can start. With one waiting beat the read order would stop at the
west quarters' beat 5 and no frame would start.

Two are also enough for full rate. When the arrival quad opens in cycle 5, it
has the shared beat and one more beat of the next quad waiting, so at most
two beats of a four-beat quad (west quad 2, east quad 1) are still to come.
The read order brings them to the four quarters in two rounds of four beats,
in cycles 5 to 12, so the quad is full for quad_available in cycle 13 and
ctl_ready in cycle 14, when the sweep controller decides the next frame (its
last cycle). This is why the arrival quad opens in cycle 5 rather than after
its last read in cycle 7: from cycle 8, only five cycles would remain for the
eight beats, and the frame after each four-beat quad would wait. The
quarter's lookahead is thus the arrival quad plus two beats. It takes beats
up to two beyond a full quad, and the next quad's beats again from cycle 5 of
the frame that writes the full one.

The quarter packs each record straight into the write beat that it forms.
Byte j of record r of a segment goes to byte (38 r + j + 32 e) mod 64 of
the segment's beat (38 r + j + 32 e) div 64, with e = 1 in an east quarter
and 0 in a west quarter. The beat being formed lies in the queue entry behind
the queued beats. In the cycle in which a record leaves the lane, its bytes up
to the end of that beat are written into this entry, and the bytes past the
end (at most 36) go to the spill register. In the next cycle the spill
register is written into the following entry, which then holds the next beat
being formed. A segment's first record and each spill write zeros into the
rest of their entry, so the unused half of a half beat is zero.

A beat counts as formed, and is added to the queue count, in the cycle after
the record that completes it. The half beat that ends a west segment counts
one cycle later, in the cycle after its spill has been written. The lane
delivers at most one record in four cycles, so no record arrives in the two
cycles in which that half beat is written and counted.

=================  =======  ====================================================
Register           Bits     Content
=================  =======  ====================================================
Queue entries      7 x 512  The formed beats, head first, then the beat being
                            formed
Spill              448      Bytes 0 to 55 of the beat behind the queued ones
                            while it has no entry: the last record's bytes
                            past the end of its beat, or the beat being formed
                            while seven beats are queued
Record select      32       The next record's index and the quarter's side,
                            one-hot, which set the record's byte offset
=================  =======  ====================================================

The queue shifts towards its head on each pop, the beat being formed included,
so out_data leaves a register. A quad's four records complete two or three
beats: quads 0 to 3 of a west segment complete 2, 2, 3 and 3 (the last
counting the half beat), those of an east segment 2, 3, 2 and 3. When the next
frame is allowed to start, the quad fed to the lane in the current frame and
the quad pulled in it have formed none of their beats, and the quad fed in the
frame before has formed all of its beats, since the lane gives a cell's record
15 cycles after the cell is fed. The room of cycle 13
decides the next frame, because ctl_ready follows it in cycle 14. In cycle 13
of a frame that follows the one before without a wait, the half beat that ends
the quad fed in the frame before (quad 3 of a west segment) has been written
but is counted only in the next cycle. A quarter therefore reports room only
while the queued beats, a half beat being written and the beats of the two
quads together fit the seven entries. A flat reserve of six beats met the same
worst case but cost the workload 30 cells per 1000 cycles.

The room rule reserves each beat with the quad that completes it. The last
records of a reserved quad can therefore start the next quad's first beat
while seven beats are queued, before that beat is reserved. That beat waits
in the spill register, which takes its further records (at most 56 bytes in
all, at the end of quad 0 of an east segment), and moves to the last entry
with the next pop. No record completes it while it waits, because the next
quad is fed only after the queue has room for that quad's beats.

Stream unit
-----------

The stream unit issues single-beat AXI reads (64 bytes) in slot order. A slot
is 16 cells of stream time. In slot S quarter k reads its row segment with
local row S - o_k/16 if that row is real (0 to 16 Z - 1). Within a slot, the
reads go round-robin over the quarters by beat index: quarter 0 beat 0,
quarter 1 beat 0, quarter 2 beat 0, quarter 3 beat 0, quarter 0 beat 1 and so
on. A quarter with no real row in the slot is skipped. Every segment is 10
beats, the seam beat being read once for each side.

At most 128 reads are outstanding. The read path holds up to two beats in
registers on the ungated core clock, and drives RREADY, in_valid and in_data
from registers.

================  ====  ==========================================================
Register          Bits  Content
================  ====  ==========================================================
Head beat         512   The next beat in read order, which the halo unit reads
Input data        512   The beat that left the head in the previous cycle, or a
                        second beat that arrived while the head waited
RREADY            1     High while the input data register holds no waiting beat
in_valid          4     The beat on in_data is for this quarter
Quarter room      4     The quarter can take a beat in the next cycle
================  ====  ==========================================================

The head beat leaves when its quarter has room and every halo transmitter is
ready. The halo unit takes the edge records of the head beat as it leaves, and
the quarter receives the beat in the next cycle on the shared in_data bus with
its in_valid. A beat therefore reaches its quarter two cycles after its R
handshake. RREADY is low only while a second beat waits, so the tile takes one
beat per cycle as long as the head leaves in every cycle, and it hides a read
latency of up to 200 core cycles at full rate.

The quarters' in_ready outputs load only the room flags. A quarter has room
for a beat that leaves in cycle t if its in_ready was high in cycle t-1 and it
receives no beat in cycles t-1 and t, so every beat that the top hands over is
taken. A quarter can therefore receive at most one beat in three cycles. The
read order takes the quarters in turn, so this limit holds back only slots
with one or two real quarters.

The halo transmitters decide one cycle ahead whether they have room for a
beat, and hold the decision in a register. In each cycle they judge the beat
that the head register will hold in the next cycle, which is the next beat in
read order if the current one leaves and the current one otherwise, against
the queue count after this cycle's push and pop. A side that sends nothing is
always ready, and its register says so as well, because a side becomes active
only in the cycle after a sweep start. The head beat's departure therefore
waits on registers alone. A row transmitter (s and n) queues up to four edge
cells, so a beat with edge cells leaves as soon as they fit. A column
transmitter (w and e) drives its one edge cell from the head beat register in
the cycle after it decides to send it, and the beat can leave at the end of
that cycle, its second at the head at the earliest.

Writes are single beats with AWADDR and WDATA offered together. The west
quarters' beats are merged under quarter 0 and the east quarters' under quarter
1, and the two sides alternate when both have a beat. In every cycle the grant
register picks a beat for the next cycle, among those that are not granted
now, were not copied in the previous cycle and are not being released. The
grant selects the beat's data, address and strobes, so the wide select starts
at a register. The granted beat is copied into the AXI write registers if both
channels are free in that cycle (each valid low or its ready high) and the
outstanding count allows another write. A copy sets the copy flag, and the
flag with the previous grant raises that quarter's out_ready in the next cycle,
two cycles after the copy. A grant that is not copied lapses, and its quarter
keeps the beat and offers it again. The grant, the alternation and out_ready
therefore depend on registers alone. AWREADY and WREADY reach only the AXI
write registers and the copy flag, and each reaches the wide address or data
enable through one gate. A free AXI write register follows the granted beat
while its valid is low, and the valids rise only with both channels free. A
quarter is taken at most every fourth cycle, and the other quarters fill the
cycles between. The alternation between sides, and between north and south
within a side, counts grants. Each accepted write gets its B response. At most
128 writes are outstanding. The order of reads and writes between the two
lattices is free, because a sweep reads only the source lattice and writes
only the destination lattice.

A request that has started (ARVALID or AWVALID or WVALID high) keeps its valid
and payload until the handshake, also when the tile stalls. A stall stops only
new requests. A response with RRESP or BRESP other than OKAY ends the sweep with
the error status after all outstanding transactions are complete.

Halo links
----------

Each side (n, e, s, w) has a transmitter (tx) toward the neighbor and a receiver
(rx) from it. A flit is 64 bits. Each link has two credit pools: the cell pool
(bit 0 of the credit signals) and the quad pool (bit 1). A credit pulse returns
one flit of its pool.

=====  ==================  ==================
Side   Cell pool (flits)   Quad pool (flits)
=====  ==================  ==================
n, s   72                  24
e, w   40                  24
=====  ==================  ==================

Flits
~~~~~

The transmitter of a side sends the values of the tile's edge cells on that side
for the five directions that point across it. The cell flit of an edge cell
holds the four values with cz <= 0, and after every fourth edge cell a quad flit
holds the value with cz = 1 of those four cells, element e for the e-th cell.

=====  ========================  =========================  ===============
Side   Edge cells                Cell flit elements 0 to 3  Quad flit
=====  ========================  =========================  ===============
w      x = 0, by y               12, 2, 8, 10               14
e      x = 31, by y              13, 1, 9, 7                11
s      y = 0, by x               16, 4, 8, 9                18
n      y = 31, by x              17, 3, 10, 7               15
=====  ========================  =========================  ===============

Corner values travel through one tile. A relay flit is a cell flit of the
virtual edge cell at position -1 (relay low) or 32 (relay high) along the edge.
Relay low carries element 3 and relay high element 2, and their other elements
are zero. The relayed value is the one that the tile received for that cell
from the adjoining side: for the w side, relay low is cell (0, -1) and relay
high cell (0, 32), taken from the s and n receivers.

Order
~~~~~

For each plane p in 0 to Z-1, a side sends 32 cell flits, 8 quad flits and 2
relay flits. Flits go out in the order of the stream time of their edge cell,
and each quad flit right after the cell flit of its fourth cell. Relay low of
plane p goes right before the first cell flit of plane p, and relay high of
plane p right after the quad flit of its last four cells.

A column has two edge cells at each of its stream times, one in each of its
quarters, and sends them in quarter order: quarter 0 and then quarter 2 on the
w side, quarter 1 and then quarter 3 on the e side. The south quarter's cell
is in plane p and the north quarter's in plane p-1, so a column's stream
interleaves two planes. On the w side the flits of plane p's stream times run
relay low of p, (0, 0, p), (0, 16, p-1), (0, 1, p), (0, 17, p-1) and so on to
(0, 15, p), the quad flit of plane p, (0, 31, p-1), the quad flit of plane p-1
and relay high of p-1. Plane -1 and plane Z have no cells, so the column's
first stream times carry only plane 0 and its last only plane Z-1.

A transmitter sends at most one flit every two cycles. It waits for the credit
of the pool of its next flit, and for a relay value that has not yet arrived.
A relay value can be sent from the cycle after its receiver takes the flit
that carries it, the cycle in which its relay queue writes it.

Transmitter
~~~~~~~~~~~

A transmitter decides in one cycle to send a flit and drives tx_valid and
tx_data in the next cycle. It has no flit register: tx_data is selected from
the registers that hold the flit's values, and those are released at the end
of the cycle in which the flit is on the pins. The gap after every flit keeps
them in place for that cycle. On the n side the flit then passes the pin
stage's register (see Link state).

A row transmitter (s, n) queues up to four edge cells, taken as their beats
leave the stream unit's head register. A cell whose values span two beats
completes in the second, and the values it has in the first wait in a
register until then. A beat with edge cells leaves only when its cells fit
the queue after this cycle's send, decided a cycle ahead as the Stream unit
section gives. The stream unit reads a row's two halves in consecutive slots,
and each half's 21 flits take the transmitter about as long as the slot's
reads. The queue fills mostly at the start of a row, while the transmitter
waits for the plane's relay low. A neighbor that sends as soon as credits
allow has its pool in use, so it sends that relay only against a credit that
the tile returns for a freed flit (see Receiver and Link state). The queue's
depth and the timing of those credits set how long the head beat then waits.
With four cells, no frame of either workload sweep waits for the head beat.

A column transmitter (w, e) queues no cell. It decides to send its edge cell
in a cycle in which the stream unit offers the beat (beat_valid), and in the
next cycle it drives the cell flit from the stream unit's head beat register.
Its ready register rises at the end of the decision cycle, so the beat stays
in the head register while the flit is on the pins and leaves at the end of
that cycle at the earliest. A beat with a column edge cell therefore holds the
head for at least two cycles.

Each transmitter keeps the cz = 1 values of the cells sent since its last quad
flit, and a column transmitter keeps two such sets, because its stream
interleaves the rows of two planes.

=====================  ===========  ==================================================
Register               Bits         Content
=====================  ===========  ==================================================
Cell queue (s, n)      4 x 80       Edge cells, five values each
Open cell (s, n)       64           The values in this beat of a cell that completes
                                    in the next beat
Quad values            64 or 128    The cz = 1 values of the cells since the last quad
                                    flit
=====================  ===========  ==================================================

A transmitter whose link is down sends nothing and holds its cell queue, its
column sent flag and its place in the flit order at the start. It stays so
after its link comes up during a sweep, until the next sweep starts. A sweep
that ends in error takes every link down (see Link state), so the next sweep
starts every transmitter from its first flit with an empty queue. The quad
values and the open cell are not cleared, because every quad flit follows the
four cell flits that load its values and every open cell is loaded by the beat
in which it opens.

Relays
~~~~~~

Each side has two relay queues, one for relay low and one for relay high,
which the receivers of the two adjoining sides fill. A row receiver passes on
a value from its first and last cell flit of each plane, and a column receiver
from its first cell flit (y = 0) and last cell flit (y = 31) of each stream
block.

======  ==========  ==========  =====
Queue   Receiver    Cell flit   Depth
======  ==========  ==========  =====
w low   s           first       3
w high  n           first       3
e low   s           last        3
e high  n           last        3
s low   w           first       2
s high  e           first       2
n low   w           last        2
n high  e           last        2
======  ==========  ==========  =====

Each queue keeps its values in arrival order, which is plane order, and the
transmitter takes relay low and relay high of each plane from their own
queues. A receiver holds the value of the flit it took in a relay input
register of its own, and the queue takes it from there a cycle later, so two
receivers that take relay flits in one cycle both keep their values.

======================  ===========  ==================================================
Register                Bits         Content
======================  ===========  ==================================================
Relay queues (w, e)     4 x 3 x 16   Relay low and relay high values of the w and e
                                     sides
Relay queues (s, n)     4 x 2 x 16   Relay low and relay high values of the s and n
                                     sides
Relay input             4 x 16       Each receiver's relay value one cycle after its
                                     flit
======================  ===========  ==================================================

A relay queue keeps every value that its receiver passes on, because a
neighbor that starts its sweep first sends from its full pool before this
tile's transmitter sends its first flit. The 72 flits of a row side's cell
pool hold the first cell flits of three planes and the 40 of a column side
those of two blocks, so the queues of the w and e sides hold three values and
those of the s and n sides two. A single value per queue would need the
receiver to stop taking flits, which the credit protocol does not allow.

A receiver passes on the values of the flits that it stores, which are those
of the running sweep while its side is enabled and those of the next sweep. A
disabled side's receiver stores no flit of the running sweep and so passes on
no value, and the transmitters send solid in its place without taking from the
queue. A queue drops the running sweep's values while its transmitter does not
send. A queue is emptied while its receiver's link is down, and at a sweep
start if its transmitter's link is down or the new sweep disables its
receiver's side. A sweep that ends in error takes every link down, so none of
its values is left for the next sweep.

Receiver
~~~~~~~~

The receiver keeps each pool in its own circular store and frees a flit once
the halo unit has read it for the last target that uses it. A row receiver
frees the flits whose last row target is in the running frame after that
frame's row reads. A column receiver frees a cell flit as soon as the
prefetch has read it for its last column target, before the rest of that
target's values, and a quad flit once the prefetch stage is full. The halo
unit serves every tile-edge source of the crossbar from these stores, one
frame ahead. Sources in plane -1 or Z, and every source of a disabled side,
read as solid. If a needed flit has not arrived, the next frame waits.

A flit waits behind the pin register in a spill queue of four flits until the
store's write ports are free. A column receiver writes each flit to its store
as it arrives.

A row receiver builds the store words of a group of four cells from the cell
flits as they are taken. A word holds one element of four consecutive cells.
For elements 0 and 1 these are the group's own four cells. The element 3 word
starts one cell earlier, with the cell before the group (relay low for the
first group), and the element 2 word one cell later, ending with the first
cell of the next group (the last group's word is written with its quad flit,
with a zero in that place). The receiver writes a word whole in the cycle in
which it takes the flit that completes it, and that flit waits in the spill
queue until the store's write port is free. After the first, second, third and
fourth cell flit of a group, 4, 8, 8 and 4 values therefore wait for their
words, however the flits are timed. The receiver keeps them in eight 16-bit
registers, each of which takes a new value in the cycle that writes its old
one out.

The stores of all four sides lie in the two halo macros, m0 and m1, whose
single ports also serve the row reads and the halo fetch. The w receiver
writes to m0 and the e receiver to m1. The s receiver writes its in-plane
words to m1 and its next-plane and quad words to m0, the n receiver the other
way round, and a flit that completes words in both macros is taken only when
both ports are free. In each cycle the ports that the row reads leave go to
the spill queues with the most flits waiting (s, n, w, e among equals), and
the halo fetch takes what is left.

The spill queues are sized for neighbors that send one flit every two cycles,
the most that the link allows, on all four sides at once. A plane's flits then
take 84 cycles and need these writes on each port:

=====  ===========  ===============  =========================  ======
Port   Column side  In-plane words   Next-plane and quad words  Writes
=====  ===========  ===============  =========================  ======
m0     w, 42        n, 24            s, 16                      82
m1     e, 42        s, 24            n, 16                      82
=====  ===========  ===============  =========================  ======

Outside the row reads, and between sweeps, the ports therefore keep up. The
row reads of a frame hold both ports in frame cycles 2, 4, 5, 8 and 9, and a
frame starts only if every spill queue was empty two cycles before its go.
In the 12 cycles from then to cycle 9 each side brings at most six flits,
which need up to 13 writes on one port against the 7 cycles that the reads
leave. The flits left over are written after cycle 9, and the next frame
starts only when the queues are empty again. A search of every arrival
pattern at this rate, from every place in the flit order, with every frame
timing and either, both or no row read, finds at most four flits waiting in
any spill queue.

Link state
~~~~~~~~~~

A side's link is up while its rx_ready output and tx_ready input are both high.
Its receiver raises rx_ready only with empty stores. At every rise of link-up
the transmitter's credits restart from zero and the receiver returns the full
credit count of each pool, one pulse per cycle on each credit bit. A receiver
starts to return its pools within 170 cycles of the rise, the w and e sides
first and the s and n sides 80 cycles later. The bound holds while no other
side rises twice in that time, because the return grant serves the w and e
pair ahead of the s and n pair and spaces its grants by 80 cycles. While the
link is down the transmitter sends nothing and the receiver ignores rx_valid.

Credits of freed flits go out at most every second cycle, on one of the two
bits at a time and cell credits first, and a credit can go out in the cycle
after its flit is freed.

The north pins are a quarter's height away from the halo unit in the strip, so
the north link's flits and credits pass one more register on the way, in both
directions. Its ready levels do not, so a link drop has the same timing on
every side; a flit or credit that arrives after a drop is ignored, as above.

A sweep needs every enabled side to be up when it starts. A side that goes down
during a sweep ends it with the error status if the side is enabled or its link
was up when the sweep started. When a sweep ends with the error status, the
tile lowers rx_ready on all four sides for 32 cycles and empties its stores and
queues, so that every neighbor that is sweeping sees its link drop and ends its own sweep
in error. A neighbor that is reset does the same by its reset.

Tiles may run at different stream times. For a single tile with neighbors that
send as soon as credits allow, the pool sizes above let the tile run at full
rate. How far apart tiles in an array may drift before a link throttles both
ends has not been derived for the full array.

Disabled sides
~~~~~~~~~~~~~~

A side's enable decides only whether the tile reads the side as solid. Every
side whose link is up when a sweep starts sends the sweep's whole flit sequence,
enabled or not, with the relay values of a disabled adjoining side sent as
solid. A side whose link comes up during a sweep sends from the next sweep on,
and one whose link drops sends nothing more in that sweep. The receiver of a
disabled side takes the neighbor's flits of the sweep in order, stores none of
them and returns their credits. Flits that arrive for the next sweep are
stored, because that sweep's enables are not known yet; if the next sweep
starts with the side disabled, they are dropped and their credits returned.

The receiver counts the neighbor's flit sequences from the rise of link-up. The
first sequence belongs to the first sweep that the tile starts after the rise,
and each later sequence to the sweep after. Both ends of an up link send one
sequence per sweep, so this count stays in step with the tile's sweeps however
the enables change at either end, and a side that is enabled again needs no
new start: flits of an earlier sweep that arrive late are discarded, and the
others are stored for the sweep they belong to. A sweep ends only after every
transmitter has sent its sequence, so no transmitter sends an old sweep's flits
under the next sweep's enables.

Each sequence is walked, stored and freed with the plane count of its own
sweep, which can differ from the next sweep's when a start is held. A start
therefore keeps the previous sweep's count for that sweep's flits that still
arrive or are not yet freed. Flits of the next sweep that arrive before it
starts are walked with the running count. That gives the same walk, because
the cell pool ends them before the end of plane 2 (of block 1 on the w and e
sides), the first place where the count matters.

Tiles whose link is up must therefore run the same sweeps. A tile that sweeps
alone needs its neighbors' links down, for example with the neighbors held in
reset. A neighbor that is up but does not sweep stores the tile's flits as its
next sweep's, and the tile's transmitter toward it stops when the pool is used
up, so the tile does not finish its sweep.

Register ring
-------------

The ring runs on ring_clk, asynchronous to the core clock. A ring packet is two
words, a header and a data word, on consecutive cycles with ring_in_valid high.
The header holds the write flag (bit 31), the hop count (bits 23 to 16) and the
register index (bits 7 to 0). Every tile decrements the hop count and passes
the packet on two ring cycles later. The tile that receives a hop count of 0
executes the packet: a write stores the data word, and a read replaces the data
word with the register's value. Packets for other tiles pass unchanged apart
from the hop count. The registers are listed in the interface document.

A header is the first valid word after an idle cycle or after a data word. A
header followed by an idle cycle passes on without effect, and the next valid
word starts a new packet. The idle cycles travel with the packets, so every
tile frames the same words.

The endpoint keeps framing the words during a ring reset. It takes a packet
whose header arrives at the third rising edge of ring_clk after ring_rst_n
rises, or at any later edge, counting the first edge after the rise as the
first. A packet that starts earlier is dropped whole, and neither of its words
is passed on. Because ring_rst_n is asynchronous, a rise close to a ring_clk
edge can cost one more edge, so the host should send its first packet at the
fourth edge. A ring reset asserted after a header has been taken lets the
header out without its data word, and the next tile ignores it as a header
followed by an idle cycle.

Sweep sequencing
----------------

The host writes the configuration, then sets CONTROL.start. The core
synchronizes start through two flops and records a rising edge as a pending
request. When the core is idle with a pending request, it captures the
configuration from the ring registers (the host must not change them while
start is set), clears the request and runs a sweep. STATUS.busy is high while a
request is pending or a sweep runs.

At the normal end of a sweep the core sets its done flag, unless a newer
request is pending. When a sweep ends in error (an error response or a link
drop), the core sets done together with its error flag and withdraws a request
that is pending at the end. It also takes no request from the first start rise
that reaches it in the end's cycle or later. That rise starts nothing and sets
done again. So whenever the host has set start after a sweep that ended in
error, its reads show done and error before another sweep runs, whatever the
order of the end and the host's clearing and setting of start. The core cannot
tell whether the host read the error between clearing and setting start, so
after every error end, also one that withdrew a held request, it waits for the
next rise. Done clears when start falls or a new request is accepted. An error
end in the cycle in which start falls therefore leaves done low until the
refused rise sets it. The host waits for STATUS.done, then clears start, and
waits for STATUS.done to fall before the next start. After it has read done
with error, the host clears start and sets it again. If STATUS then shows done
and error again without ever showing busy, that start was the refused one, and
the host clears start and sets it once more to run a sweep.

STATUS.error reports whether the last sweep ended in error. It stays set after
start falls and clears only when the next request is accepted. A core reset
clears done and error. A ring reset clears start, and with it done, but leaves
error unchanged.

A sweep ends when every quarter has written its last real quad, every write
response has returned and every halo transmitter has sent the sweep's flits.
The core then closes the root clock gates.

Stall rules
~~~~~~~~~~~

The sweep controller starts a frame only when every quarter has the four
records of its real arrival quad and room for the write beats still to form
(see Record pack and unpack), and the
halo unit has prefetched the frame's tile-edge values. Otherwise the tile waits
between frames. The AXI channel registers, the read and write counters, the
link endpoints and the sweep controller run on the ungated core clock. The
controller decides in the last cycle of a frame and sends ctl_go to the
quarters in that cycle. Each quarter registers it, so that its frame starts
in the next cycle together with the crossbar and the halo unit, and the
wide fan-out of the frame start begins at a register. The quarter takes the
frame's ctl_in_real and ctl_out_real with the same ctl_go and holds them until
the next, and registers its tied cfg_position.

Clocks, modes and resets
------------------------

=========================  ==============  ========  ==========================================
Clock (SDC name)           Port            Period    Use
=========================  ==============  ========  ==========================================
core_clk                   clk             1.0 ns    everything but the ring endpoint
ring_clk                   ring_clk        10 ns     register ring, asynchronous to core_clk
scan_clk0 to scan_clk3     scan_clk0 .. 3  5.0 ns    shift and capture, rising at 0, 1.25, 2.5
                                                     and 3.75 ns
=========================  ==============  ========  ==========================================

Inside a quarter the clock on port clk is core_clk in the func mode and scan_clk
in the test modes. The modes are func (test_mode = 0, scan_en = 0), shift
(test_mode = 1, scan_en = 1) and capture (test_mode = 1, scan_en free). Phase k
drives quarter k, and the top's core and ring flops use phase 0. scan_en[k]
reaches only phase-k flops and clock gates.

rst_n and ring_rst_n are asynchronous, active low, and each is synchronized in
its own domain by two flops. All other flops have synchronous reset or none.

=====================  =================  ===========================================================
Reset                  Minimum length     Effect
=====================  =================  ===========================================================
rst_n alone            16 core cycles     Aborts a sweep. Clears the stream, halo, crossbar and
                                          sweep state and the quarters' control state. Lowers every
                                          VALID, RREADY, BREADY and rx_ready. The ring registers keep
                                          their values. Must be asserted together with the AXI slave's
                                          reset.
ring_rst_n alone       4 ring cycles      Returns the ring registers to their defaults and clears
                                          start. A running sweep keeps its captured configuration.
=====================  =================  ===========================================================

While the synchronized core reset is active, every root clock gate is forced
open, so every flop sees the reset. The previous-level flop of start loads the
synchronized level during a core reset, so neither reset alone starts a sweep.

Clock gating and test
---------------------

Each quarter's clock passes a mux (core clock or scan_clk k, selected by
test_mode) and a root clock gate at the top. The gate is enabled while a sweep
runs and forced open by test_mode and by the core reset. The crossbar has a
root gate as well. The stream unit and the halo unit run on the ungated core
clock, so that the halo receivers take a neighbor's flits and return its
credits between sweeps. Each root gate's
enable, and the halo unit's sweep flag, come from flops of their own that equal
the sweep flag. Each quarter's clock mux is kept as a separate block in the
netlist, so that synthesis cannot merge quarter 0's mux into the core clock
mux, which has the same inputs. Synthesis adds
fine-grained gates with scan_en as their test enable.

Every flop is scanned. The top has 8 chains on phase 0 and each quarter 12
chains on its own phase, none over 700 flops. Chain c of the tile's scan_in and
scan_out is top chain c for c = 0 to 7 and chain j of quarter k for
c = 8 + 12 k + j. Scan inputs and outputs are gated by test_mode at the tile
boundary. A lockup latch is placed wherever shift data crosses phases.

Storage budget
~~~~~~~~~~~~~~

Every flop is scanned, so the chains bound the storage: twelve chains of 700
hold 8,400 flops in a quarter and eight chains of 700 hold 5,600 at the top.
The budget aims at 8,000 and 5,300, so that lockup latches and ECO flops keep
room in the chains. More or longer chains, and storage kept out of the chains,
are not used. N = 5 relaxation units and the workload's throughput (at least
995 cells per 1000 cycles) stay.

The netlists before this budget held 16,580 scan flops in a quarter (quarter
run 16) and 8,205 at the top (synthesis of tile run 30). The tables give each
storage group with its flops then (Before), at the synthesis of the first
step of changes (Step 1), after every change identified so far (Floor), and
why the storage is needed. Step 1 changes are local to one unit each and keep
the frame schedule; the further changes alter the frame schedule or the stall
rules. The quarter's Step 1 column is quarter run 18's synthesis, which also
keeps the relaxation units' registers apart (96 flops), and the top's is the
synthesis of the top at 49c2a8b.

Quarter:

==========================  ======  ======  ======  ==============================================
Storage                     Before  Step 1  Floor   Why it is needed, and how it shrinks
==========================  ======  ======  ======  ==============================================
Input beat slots            2,560   1,024   1,024   Beats that arrive while the arrival quad is
                                                    full or still being written. Step 1 unpacks
                                                    records from each beat straight into the
                                                    arrival quad, and at most two beats wait. One
                                                    waiting beat would stop the read order, as
                                                    Record pack and unpack explains.
Arrival quad                1,216   1,408   1,216   The 19 line words of the quad being written.
                                                    Step 1 drops the copy taken at the frame start:
                                                    the unpack fills the arrival quad itself and
                                                    refills it from cycle 5, so the three words
                                                    read in cycles 6 and 7 are copied. With the
                                                    arrival writes in cycles 0 to 3 no copy is
                                                    needed.
Pull words                  1,120   1,168   1,168   The aligned words of the compute quad,
                                                    exchanged with the crossbar and substituted.
Held words                  384     0       0       Step 1 reads them again from the macros' spare
                                                    access slots (cx not 0).
Own words and edge copies   864     864     864     The own reads of the eight bounce-back lines,
                                                    the own d_2 and the edge copy words.
Staged quad                 1,216   1,216   0       The lane takes each pair of the four cells in
                                                    the cycles before that pair's pull words are
                                                    overwritten, with the pull reads and the
                                                    crossbar's pairs spread over the frame.
Lane                        4,015   4,111   2,700   Moments taken from the pull words, so that the
                                                    19 values are not carried through the moment
                                                    pipeline; the record register goes into the
                                                    forming beat; the relaxation units' arithmetic
                                                    is held two cycles a pair (multicycle, with its
                                                    bench assertion).
Pack history                1,216   481     320     Step 1 packs records straight into the forming
                                                    beat at the queue's tail. The bytes past that
                                                    beat wait, and so does the next quad's first
                                                    beat while seven beats are queued (56 bytes).
                                                    A stall rule that reserves that beat leaves
                                                    the 36 bytes past a beat.
Write queue                 3,584   3,584   1,536   Three beats, once a registered stall stops the
                                                    quarters' datapath, the crossbar and the halo
                                                    stores in any cycle (the queue and the input
                                                    keep running). Seven until then, as Record pack
                                                    and unpack gives.
Counters and control        405     385     385
Total                       16,580  14,241  9,213
==========================  ======  ======  ======  ==============================================

Top:

==========================  ======  ======  ======  ==============================================
Storage                     Before  Step 1  Floor   Why it is needed, and how it shrinks
==========================  ======  ======  ======  ==============================================
Halo transmitters           1,700   1,286   1,286   Each flit goes out from the registers that
                                                    hold its values, with no flit register. The
                                                    row queues hold four cells, because three
                                                    cost the workload 1.5 cells per 1000 cycles.
Halo receivers              1,428   1,300   1,700   The spill queues ahead of the stores' write
                                                    ports, and the values of a row group's open
                                                    words, which share eight registers. Four
                                                    flits on every side, for four sides at full
                                                    rate (see Receiver), add 384 and their
                                                    counts 4, and the previous sweep's plane
                                                    count 12.
Relay values                432     432     432     A low and a high queue per side, of three
                                                    values on the w and e sides and two on the s
                                                    and n sides, which a neighbor that starts
                                                    first fills from its pool, and one input
                                                    register per receiver.
Halo fetch                  448     448     448     The frame's tile-edge values, prefetched one
                                                    frame ahead.
Links and pin registers     567     567     567     Flit, credit and ready registers at the pins,
                                                    and the north link's extra stage.
Read path                   1,212   1,212   700     The head beat and the quarters' bus register.
                                                    With one beat, the head driving the bus and
                                                    RREADY decided a cycle ahead, each edge beat
                                                    waits a cycle more at the head, and the
                                                    workload fell to 986.9, so Step 1 keeps two.
Write path                  1,293   743     743     The AXI write registers and the grant; the
                                                    write skid register goes.
Crossbar                    672     672     672     Merge registers and the second set that drives
                                                    xb_in_data across the channel.
Ring, sweep and control     453     455     455
Total                       8,205   7,115   7,003
==========================  ======  ======  ======  ==============================================

What sets the quarter's floor. As long as a line word holds one direction of
one quad, a quarter holds three quads of line words: the arrival quad (the
macros take it at fixed cycles), the pull words (the crossbar exchanges them
by pair) and the own and edge words (bounce-back), 3,200 flops before any lane
or queue. The lane at N = 5 and 1.0 GHz keeps about 2,700 in its pipeline, and
the queue three beats. Every change identified reaches about 9,200, above the
8,400 that twelve chains hold. The quarter's chain length therefore stays open
in the sign-off pending list with the count at synthesis, until a design below
8,400 is found. The top's halo transmitters and receivers keep their queues
and spill words for the link protocol's pools and the workload's rate, and
with one read beat the top would still hold about 7,000 flops, above the
5,600 of eight chains, so its chain length stays listed as well.

Floorplan and power
-------------------

The tile is 1.1 times as tall as wide. The quarters sit 2 x 2 in the north part,
separated by 12 um channels, above a strip for the top's logic and the two halo
macros. The quarter is placed R0 in the west column and MY in the east column,
with its data pins on its south edge and its crossbar pins on the edge facing
the vertical channel. AXI pins are on the south edge, each halo link on the edge
facing its neighbor, ring and scan pins on the west edge. Quarters route
signals up to M5 and carry their grid on M6. The top routes up to M7, and M8
and M9 carry power from VDD and VSS bumps on a 50 um array.

Inside the quarter, the six line macros stand in two columns of three,
flush with the core's north edge. The west column is placed MY and the east
column R0, so that the macros' pins, which the fakeram has on one side edge
only, face the open logic area between the columns (about 158 um wide). The
crossbar pins sit on the east edge below the east column, and the data, scan
and control pins on the south edge. An earlier plan stood the macros in
facing pairs along the north edge around three channels, which were open
only to the south; global routing then ran the nets between neighboring
channels over the macros and overflowed there.

The sizes are derived from the first synthesis in the run records.

The VSS bumps sit on the VDD array shifted by half a pitch both ways, and the
array covers the whole die, 72 bumps a rail. Each bump is 20 um square and
lands on a group of seven 2 um M9 straps of its rail on a 3 um pitch. M8 runs
2 um straps of alternate rails on a 3 um pitch, the widest straps and the least
spacing the layer allows, so that every M9 group meets its rail's M8 under
each bump. M7 runs in pairs, one strap of each rail, about every 11 um over
the whole tile, with a pair over the middle of each quarter column, and lands
on the quarters' M6 grid pins. In the strip and the channels M5 and M6
straps take the current down to the M1 and M2 rails.

Peak power is the power of the fully fluid workload at one cell per cycle:
the workload run of the top-level bench, over its steady window, on the
final netlist with extracted parasitics at the typical corner. Sign-off's
power check computes it for each level, and the top takes each quarter at
its own level's figure. Static IR drop at peak is at most 2.4% of the
supply, shared as 1.8% on the top's grid, from the bumps to the top's cells
and the quarters' M6 pins, and 0.6% inside a quarter. Since static drop
scales with the current, this is the 3% at 1.25 times peak that the
requirements give.

The tile is idle when its clocks run and no sweep does. The core then holds
the root gates of the quarters and the crossbar shut, so a quarter's cells
draw only leakage, and no data moves. Idle power is at most 15% of the
standard-cell power at peak. Both are taken over both levels, as the top's
standard cells plus those of the four quarters, and macros are not counted.

Port budgets
~~~~~~~~~~~~

The quarter is timed alone against budgets that leave the top its share of
the 1000 ps cycle at each port, measured from the mean clock arrival at the
registers.

==========================================================  =========  =============
Quarter ports                                               Top        Quarter
==========================================================  =========  =============
in_valid, in_data, xb_in_*, out_ready, ctl_start,           450 ps     550 ps
ctl_in_real, ctl_out_real, cfg_omega_*
rst_n                                                       400 ps     600 ps
out_valid, out_data, out_half, xb_out_*                     500 ps     500 ps
in_ready, ctl_idle                                          600 ps     400 ps
ctl_ready                                                   see below  200 ps
ctl_go                                                      see below  300 ps
==========================================================  =========  =============

The frame handshake is one path through both levels. It leaves a quarter's
ctl_ready register, crosses to the launch gate in the strip, and returns as
ctl_go to all four quarters, whose frame registers take it at the next edge.
Both quarter ends are short: one register drives ctl_ready, which gets
200 ps, and ctl_go reaches eight flops through their enables and the input's
buffers, which gets 300 ps, since one of those flops may be clocked up to
50 ps ahead of the mean arrival. The top keeps 500 ps,
less 30 ps of clock uncertainty, for the gate and about 400 um of wire from a
north quarter's south edge to the strip and back. In the test modes every
budget moves by 3,750 ps, so both levels keep their shares of the 1,250 ps
between scan phases.

RTL freeze
----------

The RTL is frozen at commit ffc01dc: the files in ``rtl/`` are those of that
commit. At the freeze the top-level bench covered 100% of the RTL's lines
(1,936) and branches (898), as measured by ``signoff run
signoff/lbm_tile.toml --only coverage``, the mutation check passed (26 of 30
and 19 of 20 caught), and every bench run passed. From the freeze on, an RTL
change needs a reason from a run report, a review finding or a failing test,
which its commit message names, and the test suite measures coverage with
every run.

Changes after the freeze:

- The register ring's link-up status bits come from each link's link-up
  register (``link_up_q``, link-up one cycle late) rather than from the AND
  of its receiver-ready and transmit-ready registers. Reason: the crossings
  check of the routed top's sign-off (tile run 30) found that AND ahead of
  the status synchronizers, where a change of both inputs in one cycle can
  glitch into the first stage. The status reads link-up one core cycle
  later. The routed top of tile run 30 predates the change.
- The core and ring clock muxes keep their hierarchy, as the quarters'
  muxes do. Reason: the routed top's sign-off (tile run 30, shift mode)
  showed both muxes' scan branches merged by synthesis into one gate whose
  output ran between them with 1.07 ns of slew. Function is unchanged;
  synthesis now gives each mux its own gate. The routed top of tile run 30
  predates the change.
- The storage budget's first step, for one reason: the scan chains. The
  sign-off pending list's chain-length rows give 16,580 flops in a quarter
  against the 8,400 of twelve chains and 8,205 at the top against the 5,600
  of eight. The plane buffer reads the pulled words of the cx lines again
  instead of holding them, the input is unpacked straight into the arrival
  quad with two waiting beats, records are packed straight into the forming
  beat, the top copies a granted write beat straight into the AXI write
  registers with no skid register, and the halo transmitters drive each flit
  from the registers that hold its values, with four-cell row queues and
  shared receiver value registers. The schedules are those of the sections
  above, reviewed as the design review document's storage budget findings
  record. Every bench run passes bit for bit, and the workload reads 995.7
  cells per 1000 cycles (the run records give the figures).
- The write queue's room counts a west segment's half beat in the cycle it is
  written. Reason: a quarter unit run at 95% write stall (``quarter_sw``,
  seed 3) queued an eighth beat and lost it, in the design before the
  storage budget as well.
- A column receiver frees a cell flit as soon as the prefetch has read it
  for its last target, rather than when the prefetch stage is full, and a
  freed flit's credit can go out in the next cycle rather than the one after.
  Reason: the workload run's sweep with neighbors that send as soon as
  credits allow read 994.2 cells per 1000 cycles (1,030 cycles a plane),
  below the full rate that the Link state section gives. At the start of
  each plane the s transmitter waited for its relay low, which the west
  neighbor could send only against a credit freed at the end of a prefetch
  fill, and its full queue held the first beats of row 0 at the head for
  nine cycles, so the next frame waited five cycles for the quarters'
  arrival quads. Once a plane, a flit that waited for a macro's write port
  also held halo_ready low for one cycle. With the earlier credits the same
  sweep reads 1000.0 and no frame waits, and the workload's first sweep
  reads 1000.0 as well.
- The register ring frames its input words through a ring reset and takes a
  packet only if its header came after the reset, so a packet cut by the
  release is dropped whole. Reason: the bench test ``ring_release``, where the
  data word of a read of CONTROL whose header came at the second ring edge
  after the release left the tile as the header of a write of CONTROL, and
  packets sent back to back across the release set start.
- A sweep that ends in error withdraws a pending request and sets done with
  error, and error stays set until the next request is accepted. Reason: the
  bench test ``held_error``, where the held sweep ran after the error end and
  STATUS read 0x02.
- STATUS crosses to the ring clock as one word under a toggle handshake, and
  busy is formed from the request and sweep flags. Reason: the bench test
  ``status_word``, where a read at an error end returned busy, done and error
  together (0x07), and the bitwise synchronizers, which can split bits that
  change in one core cycle.
- In_valid enables none of the unpack's wide registers, the pack forms its
  queue selects for a pop and for none so that out_ready chooses last, the
  arrival quad's field picks are ORed rather than chained, and the unpack's
  waiting flag is a register. Reason: quarter run 19's sign-off missed
  setup by 213.2 ps on 5,278 endpoints from in_valid, and quarter run 20
  then showed out_ready, in_data and the unpack's beat registers behind
  long paths into the same registers. The unpack and pack behave as
  before in every cycle that a port or the line macros can see.
- Every error end withdraws a pending request and refuses the first start
  rise that reaches the core in the end's cycle or later, which sets done
  again. Reason: the bench test ``queued_error``, where sweep A ended in
  error while the host had start cleared to queue sweep B, and the start
  that followed was accepted at once, cleared done and error, and ran B on
  A's incomplete output with no STATUS read showing the error; and the bench
  test ``withdrawn_error``, where the end withdrew a held sweep B, the host
  cleared start and set it again to rewrite B, and that start ran B with no
  read showing the error, because only an end with no request pending
  refused the next rise.
