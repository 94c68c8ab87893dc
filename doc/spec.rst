==========================
Flip decoder specification
==========================

``flip_decoder`` is one slice of the hard-decision decoder column of an 800G
coherent DSP. It decodes a spatially coupled LDPC stream by bit flipping, 64
bits per cycle at 1.0 GHz, which is one position every 64 cycles and 64 Gb/s
coded. A faster speed grade clocks the same layout at 0.9 ns (71.1 Gb/s). Received words come from the demapper on the west edge. Decoded
positions leave for the deframer on the east edge with their residual weight,
and a flag sends a position that did not converge to the chip's soft decoder.
Sibling slices abut north and south. The block is built flat on ASAP7 with the
metal stack cut to M1 to M7.

The ports and registers are specified in *Flip decoder interface*. The
findings of the reviews of the plan, and what covers each of them, are listed
in *Design review*.


Code
====

A position holds 4,096 bits as 64 columns of 64 bits. We write a column as
c = 8a + b, with block a = c div 8 and lane b = c mod 8. A check group holds
512 checks as 8 rows (r = 0 to 7) of 64 checks. Column c of position t meets
the check groups t, t+1 and t+2, which we call offsets i = 0, 1 and 2. At
offset i it meets one row through one circulant shift, and bit j of the column
meets check (j + s_i(c)) mod 64 of that row::

    r_i(c) = (b + (3 - i)(a + 1)) mod 8
    s_0(c) = 0,   s_1(c) and s_2(c) from the tables below

.. list-table:: Rows by block (the row is the lane plus the offset given)
   :header-rows: 1

   * - Block a
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - r_0 - b
     - 3
     - 6
     - 1
     - 4
     - 7
     - 2
     - 5
     - 0
   * - r_1 - b
     - 2
     - 4
     - 6
     - 0
     - 2
     - 4
     - 6
     - 0
   * - r_2 - b
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 0

.. table:: Shift s_1(c) of column c = 8a + b

   ======= === === === === === === === ===
   a \\ b   0   1   2   3   4   5   6   7
   ======= === === === === === === === ===
   0         4   5   0   2   4   2   3   0
   1         6   4   1   5   7   5   3   1
   2         2   6   2   5   5   7   1   7
   3         5   2   2   4   3   6   1   0
   4         5   3   4   7   4   3   3   5
   5         6   4   5   4   5   3   5   2
   6         4   7   2   6   3   5   3   3
   7         0   3   3   0   0   2   4   3
   ======= === === === === === === === ===

.. table:: Shift s_2(c) of column c = 8a + b

   ======= === === === === === === === ===
   a \\ b   0   1   2   3   4   5   6   7
   ======= === === === === === === === ===
   0         1   3   1   3   1   3   1   7
   1         7   2   6   7   5   1   0   3
   2         2   4   4   1   5   2   7   6
   3         7   0   6   7   3   0   1   7
   4         0   0   6   2   2   5   2   1
   5         6   4   6   6   0   3   4   5
   6         2   5   1   2   7   3   0   0
   7         2   3   5   4   4   3   0   5
   ======= === === === === === === === ===

Every row of a group takes one column from each block of each of three
positions, so every bit has degree 3 and every check degree 24, and the rate
is 7/8. The reference model's encoder is systematic. Columns 0 to 55 carry
data, and column 56 + r, the only column of block 7 on row r at offset 0,
closes row r of the position's own group.

The shifts depend on the whole column, so every agent decodes the shifts of
the column it takes (see Step schedule). Every table value is below 8, so a
rotator needs only three 2:1 levels, spanning 1, 2 and 4 bits. The bound comes
from layout (run r07). The units' routing is short of tracks, and a full
six-level rotator made global routing overflow. With values below 16 and four
levels, global route passed, but detailed routing stopped after 20 minutes
with 31 violations at the two memory edges in the middle of the core:

.. list-table:: Rotator levels at layout (run r07)
   :header-rows: 1

   * - Table values
     - 2:1 levels
     - Cells after synthesis
     - Detailed routing
     - Setup at the router's estimate
   * - below 16
     - 4
     - 30,548
     - 31 violations after 20 minutes
     - +36.8 ps
   * - below 8
     - 3
     - 29,441
     - 0 violations in about a minute
     - +87.2 ps

With three levels global route leaves one gcell edge over its reserve, with
no cell in it. The cost is in the code, whose lightest codewords over two
positions now have weight 10 instead of more than 12 (see Light codewords).
The hardware uses two rotations of a 64-bit word by s = s_i(c):

- Alignment: ``aligned_i[j] = check_word_i[(j + s) mod 64]``, a right rotation
  of the check word, puts the check of bit j at index j.
- Update: a mask m indexed by bit lands on the check word as
  ``update[(j + s) mod 64] = m[j]``, a left rotation.

Two different columns never meet the same rows at all three offsets. Two
columns share a row at two offsets only in these pairs:

- inside a position, (a, b) and (a+4, b+4) at offsets 0 and 2,
- column (a, b) of position t and column d = (a, b-a-1) of position t+1, in
  groups t+1 and t+2.

A 4-cycle through the first pair needs s_2(a, b) = s_2(a+4, b+4), and one
through the second needs s_2(c) = s_1(c) + s_1(d) mod 64. These are 96
conditions, and the tables meet none of them, so the graph has no 4-cycles. The
code check confirms this bit by bit over groups 2 to 6 of a window of seven
positions.


Shift tables
------------

The tables are built by ``model/choose_shifts.py``. For seed n it draws from
``random.Random(n)`` and sets s_1(c) and then s_2(c) for c = 0 to 63. Each
value tries 0 to 7 in one shuffled order, depth first with backtracking, and
is kept only when it meets none of the 96 conditions with the columns already
set. A search that needs more than 200,000 steps gives up. A complete table is
then rejected on any codeword of weight 8 or less over one, two or three
positions, or of weight 10 or less over one position. The plan asked for
weight 8 over one and two positions. We added three positions for the family
of weight-6 words that tables by block have (see Light codewords), and
weight 10 in one position.

The tables with values below 16 also had to avoid every codeword of weight 10
or less over two and three positions, and of weight 12 or less in one. With
values below 8 no seed from 0 to 95 meets that, so we dropped those bars.
Seeds 28 and 46 come closest, with weight-10 words over three positions only.
Sixteen of these seeds pass the bars. Seed 0 passes and gives the tables
above, and of seeds 1 to 12, seeds 1, 5 and 11 pass too. Seed 2 is the first
to fail, with a weight-8 codeword in one position (64 a position) and a
weight-6 codeword over three positions that is not of the block family. Seed
4 passes every bar of weight 8 and fails on weight 10 in one position (128 a
position). With values below 16, seed 0 gives the previous build's tables.


Light codewords
---------------

The searches below are depth-first searches of ``model/code_search.c`` for
codewords whose bits lie in one, two or three consecutive positions, with the
rest of the stream zero. Each is exhaustive up to the weight given. Words
spread over four or more positions were not searched, and no search went
beyond weight 14 in one position or weight 12 over two and three. Counts are
of distinct codewords whose first position is a given one, every rotation
counted, so the count over three positions includes the words that fit in two.

.. list-table:: Codewords of the code (``model/light_codewords.txt``, ``python3 model/light_codewords.py``)
   :header-rows: 1

   * - Positions
     - Searched up to weight
     - Lightest weight
     - Codewords a position
     - Search time, 8 threads
   * - 1
     - 14
     - 12
     - 192 of weight 12, 192 of weight 14
     - 52 s
   * - 2
     - 12
     - 10
     - 192 of weight 10, 1,152 of weight 12
     - 148 s
   * - 3
     - 12
     - 10
     - 448 of weight 10, 4,864 of weight 12
     - 766 s

The machine was shared with layout runs during these searches, so the times
are upper bounds. The weight-10 words fall into seven classes, three over two
positions and four over three. The plan asked for no codeword of weight 8 or
less over one and over two positions, and the code meets it with two to spare.
The previous tables, with values below 16, had no codeword up to weight 14 in
one position or up to weight 12 over two, and their lightest over three
positions had weight 12 (128 a position). Three rotator levels therefore cost
two in the lightest weight over two and three positions.

The build before that had tables that depended on the block only (s_1 = 49,
53, 5, 33, 62, 51, 38, 61 and s_2 = 45, 27, 17, 36, 17, 12, 32, 18 for a = 0
to 7). Such a table always has 14,336 codewords of weight 6 a position over
three positions, whatever its values. For two blocks a < a' and a lane C, take
in position t+j the columns::

    X_j = 8a  + ((C + (3 - j)(a' + 1)) mod 8)
    Y_j = 8a' + ((C + (3 - j)(a + 1)) mod 8)

X_j and Y_k meet the same row of group t+j+k, at offsets k and j. One bit x_j
on X_j and one bit y_k on Y_k meet the same check of that row when::

    x_j + s_k(X_j) = y_k + s_j(Y_k)   (mod 64)

The six bits form a codeword when this holds for all nine pairs (j, k). The
choice x_j = s_j(Y_0) and y_k = s_k(X_0) meets the five pairs with j = 0 or
k = 0. With block shifts the other four pairs reduce to s_j(a') + s_k(a) on
both sides and always hold, so every table by block has the word, for 28 block
pairs times 8 lanes times 64 rotations. No choice of values can avoid it. With
shifts by column the four pairs become four conditions on the shifts of six
different columns, and our tables meet all four for none of the 224 column
sets. The tables by block also had 57,344 codewords of weight 12 a position
over two positions, against 1,152 for the present ones.

The decoder met a weight-6 word at its block-a half first. Three channel errors
on the block-a' half left all three checks of each correct bit unsatisfied, so
the units flipped the correct half and the positions retired with six wrong
bits and weight 0. The error-rate run tries three errors on either half of
every such word of the table by block, with its bits, on a stream of the
present code, starting at position 2 or 3. With the table by block all 448
patterns on the higher half went silent for both unit counts. With the present
table all 896 patterns are corrected for both unit counts. The case ``light6``
keeps one of them.

Five errors on half of a weight-10 word leave the stream as far from the sent
codeword as from its neighbour, so no decoder can be sure of either, and some
such patterns must go through silently. The run places every choice of five of
the ten bits of each of the seven weight-10 classes, 252 choices a class and
1,764 in all. None is corrected. With U = 3, 144 of them retire silently (8 to
38 a class), and with U = 4, 224 (17 to 56 a class). The case ``light10``
keeps one choice that falls back.


Code check
----------

``make model`` runs the code check (``model/fd_code.py``), which passes only
when all of these hold:

- every shift is below 8, so three 2:1 levels suffice,
- no 4-cycles in groups 2 to 6 of positions 0 to 6,
- no two columns on the same rows at all three offsets, and the pairs that
  share two rows exactly as listed above,
- the encoder leaves every check satisfied over six positions,
- none of the 224 column sets X_j, Y_j closes a weight-6 word,
- no codeword of weight 8 or less over one, two or three positions, and none
  of weight 10 or less over one position (all exhaustive, under a second),
- the searches for weight 12 or less in one position and weight 10 or less
  over two and three positions find exactly the codewords that
  ``model/light_codewords.txt`` records (all exhaustive, 20 to 30 s),
- ``model/light_codewords.txt`` was written for these tables, and its words
  are codewords.

The code passes every item, and the whole check takes about half a minute
with 8 threads. ``--levels bars`` runs only the bars, and ``--levels plan``
only the plan's searches for weight 8 or less over one, two and three
positions. The record's deeper searches take from about one to thirteen
minutes each and are left to ``model/light_codewords.py``. The model's tests
also run the check on codes that must fail:

.. list-table:: Code check on known bad codes
   :header-rows: 1

   * - Code
     - Failing items
     - Lightest codeword
     - Codewords a position
   * - revised rows, previous build's tables by column with values below 16
     - rotators (four levels)
     - 12, over three positions
     - 128
   * - revised rows, table by block of the build before
     - rotators (six levels), family (all 224 sets), weight 8 over three positions
     - 6, over three positions
     - 14,336
   * - revised rows, shifts s_1 = 2a + 1, s_2 = 3(2a + 1) of the first build
     - rotators, family, weight 8 over one, two and three positions, weight 10
       in one position
     - 8 in one position, 6 over three
     - 35,840 in one position, 14,336 over three
   * - row c mod 8 at every offset with those shifts (first build)
     - rotators, rows, weight 8 over one, two and three positions, weight 10 in
       one position
     - 6, in one position, and every pair of columns of a row shares all three rows
     - 1,024 in one position, 26,624 over three
   * - revised rows, table of seed 2
     - weight 8 over one, two and three positions, weight 10 in one position
     - 8 in one position, 6 over three
     - 64 in one position, 64 over three
   * - revised rows, table of seed 4
     - weight 10 in one position
     - 10, in one position
     - 128

The tests also give the check a record whose count differs from the search,
and one that lacks a search, and both fail.


Window and agents
=================

The sizing parameter is ``UNITS`` (U), 3 or 4. The window holds P = U + 1
positions in P memory pairs (2P macros), and G = U + 3 check groups.

Positions are numbered from 0 after every core reset, 0 being the first
position taken after the alignment drop. Slot n is the 64 steps in which
position n is ingested, and the step's column c counts 0 to 63 inside the slot.
Check groups have fixed places g = 0 (west, newest) to G - 1 (east, oldest). In
slot n, group g holds logical group n + 2 - g, and agent k at offset i touches
group g = k + 2 - i.

.. list-table:: Agents in slot n
   :header-rows: 1

   * - Agent
     - Position
     - Groups at offsets 0, 1, 2
     - Counts offsets
     - Memory pair
     - Memory access
   * - ingest (k = 0)
     - n
     - 2, 1, 0
     - none
     - n mod P
     - writes D and R
   * - unit k, 1 <= k < U
     - n - k
     - k + 2, k + 1, k
     - i < min(k, 3)
     - (n - k) mod P
     - reads D and R, writes D
   * - unit U
     - n - U
     - U + 2, U + 1, U
     - 0, 1, 2
     - (n - U) mod P
     - reads D and R
   * - retire
     - n - U
     - none
     - none
     - none
     - carries unit U's decisions

Group g is written by the agents k = g - 2, g - 1 and g that exist, and is read
only when g >= 3, by the same agents. Groups 0 to 2 are never read. Group 3 is
written and read by units 1 to 3 and is the busiest.

A group is complete when every position that contributes to it has been fully
ingested. In slot n the complete groups are those with g >= 3. Unit k counts
offsets i < min(k, 3), which are exactly its complete groups. Counting a
group that the ingest is still filling would add noise, because its newest
bits are not known yet. With U = 3 the passes count 1, 2 and 3 checks, and with
U = 4 they count 1, 2, 3 and 3.

A group must also be trusted. Logical group L contains positions L - 2, L - 1
and L, and is trusted when L >= 2, that is when all three were ingested after
the reset. In slot n group g is trusted when n >= g. Units do not count
untrusted checks, so position p at offset i is counted only when p + i >= 2.
Unit k is active in slot n when n >= k. A position below 2 has an untrusted
own group and retires with ``fallback`` forced.


Step schedule
=============

Step s of a slot is written s = 8a + b in the same way as a column. In every
step each group has one active row, and every unit that touches group g uses
it. Unit k, at offset i on group k + 2 - i, takes column pi_k(s), which meets
exactly the active row in each of its three groups::

    rho_g(s) = (b + (a + 1) E_g) mod 8,       E_g = (g + 1 - U) mod 8
    pi_k(s)  = 8a + ((b + (k - U)(a + 1)) mod 8)

Unit U takes the columns in order, so retire sends them straight on. Every unit
stays inside block a, and its lane, memory address and shifts differ from unit
to unit. In block 7, (a + 1) is 8, so every agent takes columns 56 to 63 in
order and every group's active row in step 56 + b is row b.

Each agent rotates by the shifts of its own column. The ingest uses s_i(s) in
step s, and unit k uses s_i(pi_k(s)). The shift decode is therefore per agent,
a lookup of the agent's column in the two 64-entry tables, and no agent can
share another's. Offset 0 has no shift and no rotator. Every table value is
below 8, so each rotator at offsets 1 and 2 has three 2:1 levels.

.. list-table:: E_g of each group
   :header-rows: 1

   * - Group g
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - U = 3
     - 6
     - 7
     - 0
     - 1
     - 2
     - 3
     -
   * - U = 4
     - 5
     - 6
     - 7
     - 0
     - 1
     - 2
     - 3

The ingest takes column s in step s, as it arrives, and writes row r_i(s) of
group 2 - i. Group 0 is written by the ingest alone, on row r_2(s). In groups 1
and 2 the ingest's row is the units' active row only where (a + 1) U = 0 mod 8,
that is in block 7 for U = 3 and in blocks 1, 3, 5 and 7 for U = 4. These two
groups therefore have a second write port for the ingest, and both ports XOR
into one row when they meet. Groups 1 and 2 are never read, so this costs no
read port and no stale read.

The pipeline has five stages:

- S0: step count, row decode per group, each unit's column and memory read
  address.
- S1: check read (the active row of each group with g >= 3), the memory words
  registered beside each macro, and each unit's alignment shifts decoded from
  its own column.
- S2: rotation of each check word right by s_i(pi_k(s)) to line it up with
  the bits, and the memory words moved to the unit.
- S3: flip mask, new decision word, and the update shifts of each agent's
  column.
- S4: each mask rotated left by the shift of its agent's column (the ingest's
  word by s_i(s)), all updates of a group row merged and written, memory
  writes.

A flip lands 4 steps after its check read, within the required 5. A row of
group g is touched once in every block, at least 8 - E_g steps after its
previous touch (8 when E_g = 0). The counted groups g = 3 to U + 2 have E_g
from 4 - U to 3, so that gap is at least 5 steps, the slide included, and
every check read sees every earlier flip. Up to three units update one group row in the
same step, and their masks are XORed into the word in the same cycle. Each
group has one read port, shared by every unit that reads it.

Each memory's read address, read enable and clock gate are decoded from the
agent that owns the pair in the step being fetched. At a slot boundary that is
the next slot's owner, so the first column of a unit's slot is read at its own
address, and a stall at the boundary reads the same word again.

Every stage carries a valid bit. An empty input FIFO puts a bubble into S0 for
every agent at once, and the stages behind it keep draining. A full output FIFO
freezes every stage. Bubbles only widen the spacing between touches of a row,
so the schedule stays free of stale reads. The model decides every agent of a
step on the same state and then applies every update, and the decoded output
depends only on the input stream and the registers, never on stalls.

Groups slide east at the end of a slot one row at a time. In block 7 every
group touches row b in step 56 + b, which is the row's last touch in the slot.
When that step's S4 writes, row b of every group g moves to group g + 1 with
the step's merged updates folded in, and group 0's row is cleared. The row that
leaves group G - 1 is a finished row of the retiring position's own group and
is dropped, because retire has already taken its weight. After step 63 every
row has moved once, so group g holds logical group n + 3 - g for slot n + 1.

Only one row of a group slides in a step, so the slide travels as one 64-bit
word from each group to its east neighbour (the written row, selected and
merged) rather than 512 wires. That keeps every group beside the units that
use it and leaves the horizontal tracks at each group boundary to the unit
buses. Each group is therefore a register file of 8 rows of 64 bits with one
merged write port (two for groups 1 and 2), one slide port and, for g >= 3,
one read port.


Schedule checks
---------------

``make model`` also runs the schedule checks (``model/fd_schedule.py``) and
the cycle model of the pipeline (``model/fd_pipeline.py``) for U = 3 and 4.

.. list-table:: Schedule checks
   :header-rows: 1

   * - Check
     - Result
   * - Each unit meets rho_g(s) in each of its groups in every step
     - holds
   * - Each unit takes every column once inside the block of the step, unit U in order
     - holds
   * - Block 7 in column order for every agent, row b active in step 56 + b and last touched there
     - holds
   * - Ingest row of groups 1 and 2 equal to the units' row
     - exactly in block 7 (U = 3), blocks 1, 3, 5 and 7 (U = 4)
   * - Least distance from any touch of a counted row to its next read, slide and slot boundary included
     - 5 steps, against a flip latency of 4
   * - Memory read of each step finds the owner's column, slot boundary included
     - holds
   * - A memory word read and written in one cycle, at 1 to 4 steps apart
     - never

The cycle model runs S0 to S4 with valid bits on streams with errors and low
thresholds, so that every unit flips. It is run without stalls, with random
bubbles and freezes of 30% each, and with two bubbles and two freezes at steps
63 and 0 of every slot. Every check read and memory read must equal what the
step model read in the same step, every beat must equal the step model's, and
no macro may see a read and a write of one word in a cycle. All runs pass.
The same model with two extra stages before S4 (a flip latency of 6) reads
stale rows, and with the read owner decoded from the current step, as in the
first draft, it reads the wrong column at the first step of every slot. With
every unit rotating by the shifts of the ingest's column, the shared decode
that suited the previous tables by block, its check reads and beats differ
from the step model's from slot 4 on (``--shift-decode step``). The model's tests keep all three failures.


Flip rule
=========

For bit b of the column, unit k forms::

    m(b) = (counted, trusted offsets whose aligned check bit is 1) + (x[b] != y[b])

where x is the current decision word from D and y the received word from R.
The unit flips bit b when m(b) > T_k. The flipped bits form the mask, the new
decision is x XOR mask, and the mask, rotated left by the shift s_i(c) of the
unit's own column, is the update to each of the unit's three offsets, whether
the offset was counted or not.

Decisions within one step are parallel. Every agent decides on the state before
any update of that step, and two units that share a check never see each
other's flip of the same step. Ordering them would need two more rotators per
pair of units and would push the flip latency past five cycles.

The ingest writes y to D and R of pair n mod P, and XORs y, rotated left by
s_i(s) of its column s, into row r_i(s) of groups 2, 1 and 0 for offsets 0, 1
and 2. Bits of
a position that was never ingested never flip, and such a position never
retires.

T_k is 3 bits wide (0 to 7). Because m(b) is at most 4, any T_k >= 4 never
flips. Unit 1 sees a single complete check, and its bits still equal the
received bits, so m(b) is at most 1 there. With T_1 = 0 it would flip every bit
on an unsatisfied check, which on that check is usually a correct bit, so one
error becomes two. Any T_1 >= 1 leaves the position as it is. Unit 1's default
is 4, the value that never flips for any unit, so the register shows plainly
that the first pass only carries the position. This follows from a window of
P positions with coupling memory 2 and cannot be fixed inside the memories we
have. U = 4 gives three passes with two or more checks.

The model's error-rate run confirms this. With unit 1 at threshold 0, a single
error in a position is corrected at only 12.5% of its 4,096 places and leaves
197.5 (U = 3) or 134.6 (U = 4) wrong bits on average, mostly without fallback. With unit 1 at 4 every
single error is corrected, for both unit counts.


Memories
========

Every memory is the kit's ``fakeregfile_64x64``, a 1R1W array of 64 words of
64 bits (8.36 x 28.0 um) with separate read and write clocks, both on
``core_clk``, pins on the M4 west edge and VDD and VSS on M4. Read data are
valid 218 ps after ``rclk``. The timing view is typical only, so every figure
that rests on it is an estimate. The wrapper ``fd_mem_1r1w`` gates the read
clock by the read enable and the write clock by the write enable, ties the
write mask to all ones, and asserts outside ``scan_mode`` that a read and a
write in one cycle never use the same address. The kit's simulation model has
different ports, so the project has its own (``sim/fakeregfile_64x64.sv``).

Pair j holds the decision memory D_j and the received memory R_j of every
position p with p mod P = j.

.. list-table:: Access to pair j = p mod P
   :header-rows: 1

   * - Slot
     - Agent
     - D_j
     - R_j
   * - p
     - ingest
     - written with y
     - written with y
   * - p + k, 1 <= k < U
     - unit k
     - read, written with the new decision
     - read
   * - p + U
     - unit U
     - read
     - read

Each pair has exactly one agent in a slot. Reads are addressed in S0 and their
data registered in S1, and every write happens in S4, whoever the writer. A
unit writes back the word that it read with its flips applied, so a unit that
flipped no bit of the word would store the word already held, and that write
is skipped (Power). The ingest's writes are never skipped. The
read address is the column that the next step will take, so a stalled step
reads the same word again. In one cycle a macro can see a read of a column that
S0 is about to take and a write of a column in S4, which is one to four steps
older, so a word is never read and written in the same cycle. At a slot
boundary the old writer's last columns and the new reader's first ones
likewise use different words. ``fd_memory_pair`` asserts this for every
decision write, taken or skipped, since the macro wrapper sees only the writes
that are taken. Read and write enables are low during reset and
while ``scan_en`` is high, and the macro clock gates have their scan input tied
low, so scan shift never clocks a macro.


Ingest
======

A four-word input FIFO lets ``ingest_ready`` come from a register. S0 takes one
word per step when the FIFO is not empty and the pipeline advances.
``ingest_last`` marks column 63 of every position.

After a core reset the ingest drops every word up to and including the first
one with ``ingest_last``, so the window always starts on a position boundary,
even when the reset cut a position. A source that starts on a boundary after
reset can send a single word with ``ingest_last`` set before its first
position. After the drop, a word whose ``ingest_last`` disagrees with
(column == 63) is misframed, and it is otherwise taken as the column that the
ingest counts. Framing is set again only by a core reset.

Framing errors
--------------

From release 2.1 on, ``FRAMING_ERRORS`` counts misframed positions. A position
is the 64 words taken from column 0 to column 63 at the ingest's own count. The
counter adds one for each position in which at least one taken word is
misframed, in the cycle in which the first such word is taken, and the later
misframed words of that position add nothing. Release 2.0 and earlier count
every misframed word.

The chip's link monitor needs to tell a slipped framing from a stray marker.
A slip of the demapper's framing by one word marks column 62 and leaves column
63 unmarked in every position, which release 2.0 counts twice a position,
while a single stray marker counts once. Release 2.1 counts one for each
misframed position in both cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Count
   * - Stray marker on column 10 of one position
     - 1
   * - Marker on column 62 and none on 63, in every position
     - 1 a position
   * - Marker missing on column 63 alone
     - 1, in the cycle of column 63
   * - Stray marker on column 0, then a missing marker on column 63 of the same position
     - 1, at column 0
   * - Misframed positions back to back
     - 1 each, since column 63 ends the position and column 0 starts the next one clear
   * - Misframed word in the first cycle of a core reset
     - 0, as in release 2.0, because the counters hold their event at zero in reset
   * - Core reset in mid-position after a misframed word
     - The count clears to 0 and what the position had seen is cleared, so the first
       position after the reset counts its own first misframed word
   * - First word taken after a reset
     - Column 0 of a clear position, after the alignment drop

The ingest holds what the position in progress has seen in one bit, which
clears while the ingest is not aligned, so a core reset clears it and it stays
clear through the alignment drop. The bit is carried by a spare flop of
release 2.0 (*Framing errors by position (release 2.1)*).


Retire, weight and fallback
===========================

Position p leaves in slot p + U. ``retire_data`` carries unit U's new decision
words in column order 0 to 63, and ``retire_last`` marks column 63. On that
beat ``retire_weight`` carries::

    weight = min(1023, W_group + W_bits)

- W_group is the sum over columns 56 to 63 of the popcount of unit U's aligned
  offset-0 check word XOR its flip mask. Offset 0 needs no rotation and only
  unit U touches group G - 1, so this is the number of unsatisfied checks of
  the position's own group after its last pass.
- W_bits is the number of bits of the position that still fail two or more of
  unit U's counted, trusted checks after unit U's decision. For a bit with u(b)
  unsatisfied checks out of C counted ones before the decision, the count after
  it is C - u(b) when the bit flips and u(b) when it does not.

W_group alone misses a pair of wrong bits in columns 0 and 13 that share a check
of their own group. That check is satisfied, each bit still fails its checks in
groups t + 1 and t + 2, and unit U at threshold 2 flips neither. W_bits counts
both of them. The weight is also computed by the same rule for positions 0 and
1, on groups in which the positions before the reset count as zero.

A position raises ``fallback`` when its weight exceeds ``FALLBACK_THRESHOLD``,
and positions 0 and 1 always do. The timing of the pulse is given in *Flip
decoder interface* (Fallback flag).


Corrected bits
--------------

The chip's link monitor reads the counter CORRECTED_BITS as the slice's input
error rate. ``FLIPS_UNIT1`` to ``FLIPS_UNIT4`` cannot serve for it, because a
bit flipped by one unit and back by a later one counts twice, and positions
sent to the soft decoder count too.

The received bits are the word that unit U reads from the received-word memory
of the retiring position's pair in S2, in the same read as the decision word,
and holds in S3 for its flip rule. The ingest wrote that word at its own
column count, so a word with a framing error counts at that column, and words
dropped during the alignment after a core reset never count.

In S3 unit U also forms the XOR of its new decision word (``decision_q ^
flip``) with the received word, and an S4 register keeps it. In S5 unit U
counts its ones by quarter word, as it counts its flips. Only the four counts
travel to retire, which lies at the other end of the core. In S6 retire sums
them into a column count (0 to 64) in a register beside the beat, and each push
into the output FIFO adds the pushed beat's column count to the position's
running count (13 bits, 0 to 4,096). The running count restarts at the first
push after a column-63 push: the FIFO's own column-63 decode gives that flag,
and a register keeps it across bubbles, so that the step words, which run the
length of the core, take no extra load. The count is complete after the
column-63 push (edge P), and on P + 1 a registered load flag copies it into a
pending register in retire, which the counters read across the core. The
``retire_last`` beat passes the FIFO and the output register, so its
transfer (edge E) comes on P + 2 at the earliest. When it is transferred, at
most eight later beats are held in the FIFO and the output register, so the
next column-63 push is at least 55 pushes away and one pending register is
enough.

In the cycle of the transfer, the beat's fallback bit low sets an add flag,
registered beside the other events on edge E. On E + 1 the counter adds the
pending count, the same edge on which POSITIONS_RETIRED counts the position.
FALLBACKS counts the registered ``fallback`` pulse one edge later. A core
reset clears the flag and the counter, and wins over an add on the same edge.
A stale pending count is never added after a reset, because only a transfer
with the flag set adds, and that needs a new column-63 push first. The running
count, the column counts and the pending register have no reset.

The counter's next value, the sum of the counter and the pending count, is
formed a cycle ahead in a register of its own. The pending count crosses the
core, and a 13-bit add into the 32-bit counter, with the counter's clear behind
it, does not fit in the same cycle as that wire (*Design review*, case 32).
The RTL writes the sum, and the running count in retire, with a
parallel-prefix carry tree of five levels. Synthesis maps both trees to cells
of its own choice, full adders among them. The timing rests on the cycle of
its own and on the place of the pending register, not on the form of the
trees.

The pending count is loaded at least one edge before the sum that the add
takes (P + 1 against E), and adds are at least 64 cycles apart, so the sum is
current whenever it is taken. An assertion in the counters checks this at
every add.


Fallback case and heavy bursts
------------------------------

The stored case ``fallback`` runs at a fallback threshold of 4. It puts one
error on untrusted position 1, which is never corrected and leaves a weight on
position 2, one error on position 2, 32 random errors on position 4, and random
bits on position 5 and the flush positions. Position 2 must retire correct
with a weight below the threshold and no ``fallback``, and every later position
must raise it.

With U = 4 and 35 to 49 errors on position 4, a correct bit of position 2 is
flipped and retires wrong. The case therefore keeps 32 errors, and its files
and the testbench stay as they are. The model's tests run the same stimulus
with 41 errors on position 4, from the case's seeds (302 for U = 3, 402 for
U = 4), at fallback thresholds of 4 and 0. The weights are the same at both
thresholds, and every position that retires wrong raises ``fallback`` at both:

.. list-table:: Positions retired wrong with 41 errors on position 4
   :header-rows: 1

   * - U
     - Position
     - Wrong bits
     - Weight
     - Fallback at 4
     - Fallback at 0
   * - 3
     - 1
     - 1
     - 2
     - yes (forced)
     - yes (forced)
   * - 3
     - 4
     - 66
     - 943
     - yes
     - yes
   * - 3
     - 5
     - 2,100
     - 804
     - yes
     - yes
   * - 4
     - 1
     - 1
     - 2
     - yes (forced)
     - yes (forced)
   * - 4
     - 2
     - 1
     - 6
     - yes
     - yes
   * - 4
     - 4
     - 69
     - 362
     - yes
     - yes
   * - 4
     - 5
     - 2,026
     - 387
     - yes
     - yes

Every other position retires correct. With U = 3 position 2 keeps weight 2,
which raises ``fallback`` at 0 but not at 4. No position from 2 on retires
wrong without ``fallback`` for either unit count at either threshold, since
the wrong bit of position 2 with U = 4 carries weight 6, above both. The tests
pin this outcome and check separately that no such position goes silent.

The count of 41 does not stand for its neighbours. Run over 30 to 50 errors on
position 4 from the same seeds, the model retires one wrong bit of position 2
without ``fallback`` at threshold 4 with U = 4 at 36, 39, 40, 43, 47, 48 and
50 errors. Its weight there is 3 or 4, at or below that threshold, so the
default threshold of 0 raises ``fallback`` at every one of these counts; no
count gave a wrong position of weight 0, and U = 3 retires position 2 correct
at every count. This sweep is not one of the model's tests.


Default thresholds
==================

The register defaults are parameters of the RTL package. They were chosen with
the error-rate run on the present tables (values below 8), ``python3
model/fer.py --jobs 8``, which takes about two and a half minutes on a shared
machine.

.. list-table::
   :header-rows: 1

   * - Parameter
     - U = 3
     - U = 4
   * - ``UNIT1_THRESHOLD_DEFAULT``
     - 4
     - 4
   * - ``UNIT_THRESHOLD_DEFAULT`` (every unit after the first)
     - 2
     - 2
   * - ``FALLBACK_THRESHOLD_DEFAULT``
     - 0
     - 0

The run decodes streams of 24 positions with independent bit errors at input
error rates of 1e-4 to 2e-3 and counts, for the positions after the first four
of each stream, those left with a wrong bit (FER), those that raise
``fallback``, and those left wrong without ``fallback`` (silent). Each point
covers 139,264 positions for U = 3 and 131,072 for U = 4.

.. list-table:: Error rates per position at the default thresholds
   :header-rows: 1

   * - U
     - Input error rate
     - FER
     - Fallback
     - Silent
   * - 3
     - 1e-4
     - 2.5e-3
     - 1.9e-2
     - below 7e-6
   * - 3
     - 3e-4
     - 2.1e-2
     - 1.4e-1
     - 5.0e-5
   * - 3
     - 1e-3
     - 2.1e-1
     - 7.8e-1
     - 2.4e-4
   * - 3
     - 2e-3
     - 6.2e-1
     - 9.9e-1
     - 6.5e-5
   * - 4
     - 1e-4
     - 2.3e-3
     - 7.1e-3
     - below 8e-6
   * - 4
     - 3e-4
     - 2.1e-2
     - 6.4e-2
     - 4.6e-5
   * - 4
     - 1e-3
     - 2.1e-1
     - 5.1e-1
     - 7.6e-4
   * - 4
     - 2e-3
     - 6.2e-1
     - 9.4e-1
     - 9.2e-4

The run also tried unit thresholds of 4,1,2 and 4,1,1 for U = 3, and 4,1,2,2,
4,1,2,1 and 4,2,2,1 for U = 4. A threshold of 2 for every unit after the first
gives the lowest FER and the fewest silent positions for U = 3 at every error
rate. For U = 4, 4,1,2,1 has a lower FER from 1e-4 to 1e-3 (1.7e-1 against
2.1e-1 at 1e-3), but at least twenty times more silent positions (2.8e-2
against 7.6e-4 at 1e-3), so we keep 2 there too. A fallback threshold of 0
sends every position with any residual weight to the soft decoder. It gives
the fewest silent positions at every point, and the fallback rate in the table
is its cost. A fourth unit leaves the FER where it is and lowers the fallback
rate, but it lets more positions through silently at 1e-3 and above.

None of the defaults moved from the runs on the previous tables. At 1e-3 the
tables with values below 16 gave FER 2.1e-1, fallback 7.9e-1 and silent
2.2e-4 for U = 3, and 2.1e-1, 5.1e-1 and 8.1e-4 for U = 4. The tables by block
gave 2.1e-1, 7.9e-1 and 3.2e-4 for U = 3, and 2.1e-1, 5.1e-1 and 8.5e-4 for
U = 4. Independent errors rarely land on half of a light codeword, so the
smaller shifts change these figures little.

Note that one slice retires 15.6 million positions a second, so a silent rate
of 7.6e-4 at an input error rate of 1e-3 is about 11,900 undetected positions a
second with U = 4.


Flow control
============

Every stage carries a valid bit. An empty input FIFO makes a bubble in S0 for
every agent at once, and the stages behind it keep draining. Retire adds two
stages after S4, in which S5 counts the column's weight and S6 adds it to the
position's. The output FIFO holds eight beats, the seven in flight in S0 to S6
plus one. A registered ``advance`` is high while the FIFO has room for every
beat in flight, and when it is low every stage freezes through its clock
gate. ``retire_valid`` comes from the output FIFO. The decoded output depends
only on the input stream and the registers, never on the stalls.

The window moves only with input. After a core reset output starts once
position 0 reaches unit U, 64 U + 10 cycles after the transfer of its first
word, when nothing stalls. To push out position N, a source sends U further
positions, after which every beat of position N drains with no more input,
``retire_last`` and the ``fallback`` pulse included. When neither stream
stalls, the last beat of position N is transferred 10 cycles after the last
word of position N + U. The flush positions are
ordinary positions of the stream, and they retire in turn when traffic
resumes.


Clocks and modes
================

``core_clk`` runs at 1.0 ns, or at 0.9 ns in the faster grade (Speed grades),
and ``pclk`` at 10 ns, asynchronous to each other.
Setup uncertainty is 30 ps and hold uncertainty 8 ps. Timing closes at SS,
0.63 V and 100 C with OCV, and hold also closes at FF. The timing modes are
``func`` and ``shift``. In ``shift`` both clocks run at 10 ns from the tester,
every scan port has 5 ns in and out, and no chain crosses clocks. ``scan_en``
is left free there and not held high: held high, it would decide every clock
gate through the gate's test enable, and the timer would pass no clock to the
flops behind the gates. It reaches flops of both clocks, so it is bounded like
the resets, within one ``core_clk`` period of the grade to every load, and its
hold is false, because the tester changes it only between shift and capture,
away from the clock edges. With ``scan_en`` free, ``shift`` also times the
functional paths at 10 ns.

Signals cross between the clocks only in the configuration loop (its request,
acknowledge and two bundles) and in the core's reset status, which the APB side
uses to read the counters as 0. Every crossing and every asynchronous input is
bounded at one ``core_clk`` period of the speed grade by a maximum delay
constraint, in both modes.

Speed grades
------------

One layout serves two speed grades of the decoder column. It is built at the
faster one and signed off in both.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``core_clk``
     - Coded rate a slice
     - Crossing bound
     - Power at most
   * - 1.0 GHz
     - 1.0 ns
     - 64 Gb/s
     - 1.0 ns
     - 67.0 mW
   * - 0.9 ns
     - 0.9 ns (1.11 GHz)
     - 71.1 Gb/s
     - 0.9 ns
     - 70.0 mW

Everything else is the same in both grades: 64 cycles a position in and out,
the uncertainties, corners and derates, the port budgets in ps (the
neighbours' own delays do not shrink with the grade), ``pclk`` and the
``shift`` mode at 10 ns, the outline, the pins, the supply pins and the IR
limit. The constraints read the grade's period in ps from ``CORE_PERIOD``, so
one set of files serves both grades, and each sign-off configuration sets it
in its modes. At 0.9 ns the layout must keep at least 45 ps of setup at SS in
``func`` (5% of the period), the clock skew at SS within 35 ps and the SLVT
cells within 25% of all cells. The power bound of the faster grade is about 2%
under release 3.0's energy a bit, which is 64.24 mW at 64 Gb/s or 71.4 mW at
71.1 Gb/s.

Resets
======

Each domain has its own active-low reset port (``core_rst_n``, ``presetn``) and
its own synchronizer. The synchronizer's first two flops clear at once when
the port falls and release on the second clock edge after it rises. Their
output passes through two more ordinary flops to ``rst_sync_n``, which every
synchronous clear, every clock-gate override and every handshake output uses,
so that both its assertion and release are synchronous. An asynchronously
asserting edge therefore never reaches a register input inside a setup window,
and a register can never be cleared in part (for example a threshold of 3
moving to its default of 4 through 0). ``scan_mode`` bypasses the
synchronizer, and the reset is then taken straight from the port.

Only the synchronizer flops have an asynchronous reset, because ASAP7's scan
flops have no reset pin. Every other register clears synchronously on
``rst_sync_n``, and the reset forces every clock gate open so that the clears
take effect. The units' check row banks have no clear, but the reset opens
their gates and marks each bank as holding a row, so the first valid step
after the reset loads every bank and no row left from power-up or scan
survives. The four-state reset check does not see this, since it runs no
traffic, and the sign-off's runs from random and all-ones starts cover it. The check groups clear through the slide path, which loads a zero
word into every row during reset and costs 64 gates a group instead of one a
bit. The handshake outputs ``ingest_ready``, ``retire_valid`` and ``pready``
are ANDed with ``rst_sync_n``, so they change only after a rising edge of their
clock. They fall after the second edge after the reset port falls, and are 0
from the third, on which the registers clear, until ``rst_sync_n`` releases. A
transfer on the first two edges is taken by logic that is not yet in reset and
is lost with it. ``fallback`` is its pulse register alone, so a ``retire_last``
beat transferred on the second edge gets its pulse, from that edge to the
third, whose clear ends it. At power-up ``ingest_ready``, ``retire_valid`` and
``pready`` are undefined until the second edge after the reset port falls, and
``fallback`` until the third.

A reset of either domain must last at least 16 ``core_clk`` cycles (16 ns, or
14.4 ns in the 0.9 ns grade) with the clocks running, which is still more than
one ``pclk`` period. At power-up it must also span two rising edges of its own
clock, which for ``presetn`` takes up to 20 ns, so that the handshake outputs
are defined when it is released; ``fallback`` needs three edges of
``core_clk``, which the 16 cycles hold. The synchronous copy asserts two edges after the port, and
the registered and replicated controls (``advance``, row selects) need a few
more cycles to reach their cleared values. Sixteen cycles cover both with
margin.

A core reset alone empties the window, both FIFOs and the check groups, sets
the position number to 0, loads the default thresholds into the core's slot
copies and clears the core counters. The APB side keeps answering.

An APB reset alone returns the registers to their defaults, which then reach
the core through the loop and take effect at a slot start like any write.
Traffic keeps flowing, and the counters, which belong to the core, are not
cleared.

What each port shows during a reset and in the first cycle after it is given
in *Flip decoder interface* (Resets).


Configuration and counters
==========================

A free-running four-phase request and acknowledge loop, with a 2-flop
synchronizer in each direction, copies ``UNIT_THRESHOLD`` and
``FALLBACK_THRESHOLD`` to the core and a snapshot of the core counters and
``CONFIG_POSITION`` back. Both bundles sit in registers without reset that load
only on their own handshake edge, so a reset in either domain stops the loop
between copies and never tears a bundle that the other side may be sampling.
Each phase passes one synchronizer and one register of the receiving side, so a
round trip takes at most 6 ``pclk`` and 6 ``core_clk`` cycles.

The core takes a received copy at the next slot start, when S0 takes column 0
of a new position. A slot starts after the transfer of its column 0 and before
that of its column 4. If it differs from the current copy, ``CONFIG_POSITION``
becomes that slot's position number. Every stage carries the parity of its
slot and uses the copy of that slot (the core keeps the current and the
previous slot's copy). In slot n every unit, and the fallback compare of
position n - U, use the copy taken at the start of slot n. A pass is therefore
never decided with two thresholds, even though its last columns are still in
S1 to S4 when the next slot starts. A testbench replays the model with the new
values from slot ``CONFIG_POSITION`` on.

The counter snapshot is taken in one ``core_clk`` cycle, so every counter in it
refers to the same moment. The status bundle has 11 words, with
CORRECTED_BITS in word 10, and every word is held and loaded by the same gates.
The bounds that follow at the APB port are given in *Flip decoder interface*
(Registers).


Clock gating and scan
=====================

Every clock gate is the wrapper ``fd_clock_gate`` around the kit's
``ICGx1_ASAP7_75t_R``, with ENA on the enable and SE on ``scan_en``. The macro
gates are the exception, with SE tied low. The kit's flow bars every ICG and
SDF cell, so our flow frees ``ICGx1`` and the ``SDFH`` family on its own list
of barred cells. The gates are:

- one per group row, so at most one row in eight is clocked in a step, or two
  in groups 1 and 2 when the ingest's row is not the units' row, and a row
  written from the units' port is clocked only when some unit that writes it
  flipped a bit or the slide moves it,
- one per check row bank of each unit's S3 registers, open when the bank's old
  or new row holds an unsatisfied check,
- one per pipeline stage, enabled by ``advance``,
- one on the read clock and one on the write clock of every macro, enabled by
  the port's enable, which for a unit's decision write also needs a flipped
  bit,
- one per register or counter group, enabled by its load.

The mux-D scan flops of the ``SDFH`` family replace the flops after the
floorplan, and the chains are stitched by location after global placement.
There are 8 chains on ``core_clk`` (``scan_in[7:0]``) and 1 on ``pclk``
(``scan_in[8]``), and each starts and ends at the west edge. The first two
flops of each reset synchronizer, which have an asynchronous reset, are the
only registers left out of the chains. The RTL carries ``scan_en``,
``scan_mode`` and ``scan_in[8:0]``, with ``scan_out[8:0]`` tied low until
stitching.


Size and area
=============

The sizes below are estimates from a count of registers and cells per part.
The synthesized figures of both unit counts are recorded in the runs table.

.. list-table:: Inventory at U = 3
   :header-rows: 1

   * - Part
     - Registers
     - Logic cells
   * - check groups (6 x 512 bits)
     - 3,072
     - 6,900
   * - units (15 rotators with the ingest's for U = 4, decide, memory select)
     - 1,600
     - 11,000
   * - memory read and write registers
     - 1,024
     - 600
   * - ingest, retire, FIFOs
     - 1,300
     - 1,600
   * - APB, counters, crossings
     - 450
     - 900
   * - total
     - about 7,400
     - about 21,000

Clock tree and repair buffers add about a tenth and the row selection of the
slide ports about 2,700 cells, which gives about 34,000 instances for U = 3. A
fourth unit adds a unit, a group and a memory pair, about 6,600 cells with its
buffers, for about 40,500. Hold buffers are counted apart. The macro inputs
are about 22 ps short of hold at FF behind a scan flop, which costs about two
buffers on each of the 78 inputs of a macro, and the scan shift paths need
more. We budget 3,000 to 4,500 of them.

Both unit counts are synthesized, and ``UNITS`` is set to the one nearer the
partition's estimate of 48,000 instances. On these figures that is U = 4, with
ten macros.

The plan's figures put the standard cells at about 6,700 um2 for U = 3 and the
eight macros at 8 x 8.36 x 28.0 = 1,873 um2. Synthesis came in lower (run r01
of the runs table): 22,206 cells for U = 3 and 26,752 for U = 4, so we chose
U = 4. Its cells and ten macros take 7,013 um2, and at the starting
utilization of 48% the core takes about 14,600 um2. The first floorplan sized
the core from the synthesized cell and macro area at 48% and rounded its height
to whole row pairs, which gave a die of 247.59 x 62.10 um in run r03. That
outline is fixed at RTL freeze, and the floorplan script now takes the die and
core from fixed figures and prints the starting utilization that the netlist
gives in them (50.2% with the revised RTL, run r07). The
routed design of run r08 holds 29,441 synthesized cells, 37,325 cells after
scan, the tree and repair (1,310 of them hold buffers) and 40,525 instances
with its 3,190 taps and 10 macros, about 7,500 short of the partition's
estimate of 48,000. The hold buffers stay under the budget because most
scan links need none and each memory clock is tapped from the register tree
by its own gate.

Release 2.0 (run r14) holds 30,210 synthesized cells, 36,446 function cells
after scan, the tree and repair (1,115 of them hold buffers), 696 spare cells
in 58 groups, 3,190 taps and 10 macros: 40,342 instances, or 39,646 without
the spares, which serve later fixes and do not count toward the estimate. That
is about 8,400 short of 48,000. The spares are 1.9% of the function cells.
Release 4.2 (run r27), laid out at 0.9 ns, holds 30,476 synthesized cells,
36,495 function cells (717 of them hold cells), 708 spare cells in 59
groups, 3,190 taps and 10 macros: 40,403 instances, or 39,695 without the
spares. Its spares are 1.94% of the function cells (release 4.1: 732 in 61
groups, 2.00%; release 4.0: 684 in 57 groups, 1.88%; release 3.0: 732 in 61
groups, 2.01%).


Floorplan
=========

The outline is 4:1 with its long edges running east and west, and it is fixed
at RTL freeze. The placement follows the data flow, which runs west to east:

- The input FIFO, the ingest and the APB block sit at the west edge, next to
  their pins.
- The check groups form a spine along the middle of the core in the order
  g = 0 to G - 1. Global placement starts every cell near the middle of the
  core, from where the chain can spread mirrored, with group 0 by the retire
  pins and the ingest's and retire's buses across the die. While the cells
  are spread, one register in eight of group 0 and of group G - 1 is held on
  the middle line of its zone (G zones of equal width, west to east), and
  these anchors are freed once global placement ends.
- Unit k should sit over group k + 1, the middle one of the three it writes.
  The placer is left to find this from the connections. Region guides were
  not used, because the placer treats every region as a fence, and the
  floorplan check reports where the units end up.
- Retire and the output FIFO sit at the east edge.
- The memory pairs change users every slot, so no place suits one pair better
  than another. Pair j is placed beside group j + 1, which spreads the pairs
  along groups 1 to G - 2, on the north edge for even j and the south edge for
  odd j, flush with the core edge. Both macros of a pair stay in R0 with their
  pins facing west, with a 10 um channel between them that holds the east
  macro's read registers. The read registers of the west macro sit in the
  channel in front of it.

Packing the pairs into the middle third instead would put that third near 75%
utilization and leave a spine of 7 um between halos. Spread out, no third of
the core strays far from 48%, and no vertical line through the core meets two
macros.

Signal pins sit on the west and east edges only, on M4 and M6. The west edge
carries 168 signal pins (69 for the demapper, clock and reset, 79 for APB, 20
for test) and the east edge 78, against more than 1,000 tracks on each layer of
a 67 um edge. North and south carry only the supply pins.

Each data port's buffer (an inverter on three scan inputs, where timed
placement left one) and a root buffer on each clock port stand on the free
site nearest their pin, within 3 um of the core's edge in the pin's row or
the nearest row with room. They are placed once global placement ends and
held there, and the port buffers and their port nets are held from repair, so
every port net is a stub of about 2 um. The block's timing model holds a port
net as one load at its pin, while flat timing sees the wire's resistance. With
port nets of up to 39 um at the timed ports (150 um at scan ports), and clock
port nets that reached root cells up to 28 um in, the first views of release
2.0 lay up to 1.14 ps from flat timing (run r13), beyond the 1 ps that the
chip's timing can take from the model. The floorplan check holds each port's
one cell within 5 um of its pin, on the placement and on the routed layout.
``scan_mode``, held by case analysis, drives six cells with no buffer and is
not judged, and the 20 unread bits of ``pwdata`` drive none.


Spare cells
===========

A fault found after the base layers are committed must be fixable in metal
alone, so the floorplan holds groups of spare cells from release 2.0 on. A
fix then rewires spares that already stand in the base layers.

Each group holds the cells that the common fixes need, 12 cells and 1.60 um2:

.. list-table::
   :header-rows: 1

   * - Cells
     - Use in a fix
   * - 2 SDFHx1
     - a register, a pipeline stage or a retimed bit, with scan
   * - 2 NAND2x1, 2 NOR2x1
     - any two-input function with the inverters
   * - 2 INVx1
     - polarity, and a select with the AOI22
   * - XOR2x1
     - a parity or compare term, which the checks and the difference words use
   * - AOI22x1
     - an and-or term, or a 2:1 select with one inverter
   * - BUFx2
     - a long ECO wire or a fanout split
   * - TIELOx1
     - holds every input of the group low

The cells are RVT, the flavour of 94% of the block's flops (SDFHx1_R), so
that a spare replaces a cell at the speed of its neighbours; an SLVT spare
would count against the SLVT share. All are of the smallest drive that the
flow allows, because the ``xp`` sizes are barred for pin access.

Pitch
-----

A fix wires a spare to its neighbours in M2 to M5, and we bound that wire at
about 20 um, some 4 fF and a few picoseconds at SS. The bound is taken as the
Manhattan distance from a cell's centre to the centre of the nearest group,
because a fix routes in straight layers. From the centre of a bin of width w
and height h no point lies further than (w + h) / 2. The core is 59.94 um
tall, so three rows of bins (h = 19.98 um) leave w at most 20.0 um, and 13
columns over 245.43 um give w = 18.88 um and 19.4 um at most. Two rows would
need 25 columns (50 groups) for the same bound.

A group sits at the centre of each bin. A bin holding 100 or more registers of
the units, retire and the counters after global placement takes two groups,
at a quarter and three quarters of its width, and one holding 300 or more
takes three, at a sixth, a half and five sixths, because the fixes are
likeliest in the flip rule, the counters and retire. Registers are counted
because synthesis keeps their names and not the names of gates. The threshold
selects the bins over the units, retire and the counters in a trial placement
(102 to 509 registers there, against 0 to 74 elsewhere).

Keep-outs
---------

Groups stay off the memory pairs, their 2 um halos and the 10 um channel in
each pair, which holds the read registers and the macros' pin access. A
bin point on a pair moves to the pair's nearest free edge and 2 um beyond it,
because routes crowd at the corners of a pair (a group at the corner of pair 2
left a global route edge one track over its reserve). A point within 6 um of
one already taken is dropped.

A channel's cells lie up to 15.4 um from the outside of the pair, so the grid
alone would leave the channel's far end 29 um from a group. Each pair
therefore takes one group at its channel's mouth and one beside each macro, a
fifth of the pair's height from its far end. A cell at the channel's middle
then lies 17.4 um across from a side group, and the height balances the
channel's far end (17.4 + 4.2 um from a side group) against the point where
the mouth group takes over, which gives 21.6 um. A group's rows take the free
span nearest their point, clear of taps and of the read registers in front of
the west macro, which moved the west groups of the south pairs by 2.1 um in a
trial placement. The bound for the block is therefore 23 um, and 19.4 um in
the open rows.

The layout of release 2.0 (run r14) holds 58 groups: 20 on the grid, 23 more
in dense bins and 15 around the channels, 696 cells or 1.9% of its 36,446
function cells. Its farthest cell lies 21.98 um from a group (a read register
in pair 1's channel), and 55 cells lie beyond 20 um.

Connection
----------

Every input of a group, the flops' D, SI and SE included, is tied low by the
group's own tie cell, and every output is left open. One tie serves the 23
inputs of its group. Its net carries a constant, so the fanout costs one cell
and one short net, about 15 to 20 fF of pins at SS and 6 um of wire on
average in a trial route (11.5 um at most, M2 to M4); TIELOx1 has no timing
arc and no capacitance limit, and repair leaves the net alone (it reports
every tie as held). A fix cuts the inputs it needs from that net in metal. A
tie for each cell would cost 11 more cells a group for nothing that a fix
needs.

The flops are clocked from core_clk's root net before the tree is built, so
that the tree builder balances them with their neighbours. A fix that uses a
spare flop then changes no clock wire, and the tree keeps its skew; a flop on
a clock branch added by a fix would take the hold loss of release 1.2 again
(*Design review*, case 26). The cost is measured: the spare flops are 1.2% of
core_clk's sinks, but their neighbours are gated, so they take leaves of their
own, about 100 more clock buffers and 1,800 um of clock wire, some 0.5 mW at
SS (*Design review*, case 38). No spare is clocked by pclk: an APB fix that
needs a register moves a spare flop's clock pin to a pclk leaf net, which is a
metal change of one clock net.

The spare flops join no scan chain. A link in a chain needs the flop's output,
which the group leaves open for the fix, and chains through spares would
change their order at every fix. With SE and D low, a spare flop holds 0 in
every mode. The scan shift check leaves a spare flop out only while its SE and
SI sit on its group's tie net, so a spare that a fix has linked must appear in
the chain report.

Every spare cell and tie is named ``spare_NN_KIND`` and its tie net
``spare_NN_low``, so that a script finds them by ``get_cells spare_*``. The
groups are created right after global placement, in the free row spans
nearest their planned points, and are fixed there, because detailed placement
moved the groups beside the pairs by up to 3 um and out of reach of the
channels' far ends. The gates, ties and tie nets are set
dont_touch. The flops stay free, because the tree builder refuses a
dont_touch sink.

Using the spares
----------------

The groups are sized for small fixes: a few gates and one or two register
bits within about 20 um. A change of the size of CORRECTED_BITS (1,269 cells
in release 1.2) goes through the ECO flow with new base layers. A fix made on
the spares follows these rules.

- Nearly every register of the units, the check groups and retire is clocked
  through a gate, but the spare flops run every cycle. A spare that stands in
  for a gated register stores the complement through a hold mux, D =
  AOI22(en, d, en_n, QN), so that QN carries the bit. One group has the AOI22
  and inverter for one such register; a second enabled bit takes the gates of
  the neighbouring group. Moving a spare flop's clock pin onto the leaf net of
  the stage's own gate is the other way, and is a metal change of one clock net.
- A link into a chain runs from the chain flop whose clock arrives no earlier
  than the spare's, or through the group's buffer, because the spare flops sit
  on leaves of their own and see their clock up to 9 ps later than their
  neighbours at FF (*Design review*, case 39). The fix is timed at FF before
  it is accepted, and the chain report is rewritten with the new link.
- The 23 um bound is a straight-line distance. A cell in a pair's channel
  reaches its side groups only across a macro, on M5 and M6; on M2 to M4 it
  reaches the mouth group within 28.5 um.
- A few spare outputs have no free M2 track over their pin in a trial route
  (six of 594); a fix there moves the blocking wire.

Spares of release 2.1
---------------------

Release 2.1 uses eight cells of group 07 for the framing rule (Framing errors):
both inverters, both NAND2, both NOR2, the AOI22 and one SDFHx1. The fix reads
nets of the ingest's control logic about 8 um east of the group, at x 36 to
38 um, and the counters' event register beside them. Group 08, 5 um north of
those nets, was not taken: without it a clock gate of the step control would lie
23.03 um from the nearest complete group, beyond the 23 um bound, while without
group 07 the largest distance stays 21.98 um (run r15).

The spare flop carries the position's misframed bit with the following
choices.

- Clock. It stays on its leaf of core_clk's tree, which it shares with the
  configuration loop's ungated flops, so no clock wire changes and the tree
  keeps release 2.0's skew. The register is therefore ungated and takes its
  next value every cycle, and the RTL writes it so.
- Reset. SDFHx1 has no reset. The bit clears while the ingest is not aligned,
  which a core reset forces from its first edge until the first word marked
  last has been dropped, so the first position after every reset starts clear.
- Scan. It joins chain 7 between ``hold[31]`` and ``hold[3]`` of the loop's
  status bundle, 2 to 3 um from the group, and takes their scan enable. A
  register outside every chain could not be tested by scan.
- Hold at FF (*Design review*, case 39). The link comes from ``hold[31]``,
  whose leaf arrives 0.1 to 0.4 ps after the spare's, so no buffer is needed:
  the link holds +10.2 ps at FF in both modes and the link out of the spare
  +14.6 ps (run r15). The group's buffer stays free.

Group 07 keeps one SDFHx1, the XOR2 and the BUFx2 on its tie net. The other
57 groups stay complete.

Track budget at the group boundaries
====================================

The buses run east and west, so the critical resource is the horizontal
tracks where they cross a group boundary. The horizontal layers are M2, M4 and
M6. M2 carries the second set of rails and the cell connections, so the buses
use M4 (pitch 0.048 um) and M6 (pitch 0.064 um), as given by the technology
LEF and the platform's track definitions.

A macro obstructs M1 to M4 over its full 28 um height. Each pair fills 26.7 um
(two macros of 8.36 um and the 10 um channel between them) of a group's zone of
about 35 um (U = 4), so we hold the demand of each boundary against the tracks
beside a macro. The M6 straps of the grid (six pairs of 0.16 um straps,
0.096 um apart, over the core height) block about 9 M6 tracks a pair,
because a signal wire must keep 0.072 um from metal that wide. That leaves
about 95% of M6.

.. list-table:: Horizontal tracks across the core height
   :header-rows: 1

   * - Core height
     - M4
     - M4 beside a macro
     - M6
     - M6 less the grid
   * - 67 um (U = 3)
     - 1,395
     - 812
     - 1,046
     - 882
   * - 72 um (U = 4)
     - 1,500
     - 916
     - 1,125
     - 948

The via stacks from the M2 rails to the M5 straps also land on M4 at every
rail under every M5 strap. They block some M4 tracks at each strap, which we
leave to global route to measure.

The demand at the boundary between groups g - 1 and g counts the following
wires, with the structure of the RTL:

- The ingest sits at the west edge. Its received word runs east to the last
  pair and serves as the offset-0 update of group 2 (64 wires at boundaries 1
  to U + 1), and its rotated offset-1 update crosses boundary 1.
- Unit k sits over group k + 1. It sends an update word to its east neighbour
  (group k + 2) and reads it, and sends an update word to its west neighbour
  (group k), which it also reads when k >= 3. The rotators sit in the unit.
- The registered read words of every pair (D and R) go to every unit, and each
  unit selects the pair of its position.
- The write words (the ingest's received word and the decisions of units 1 to
  U - 1) go to every pair, and each pair selects its writer.
- The slide word crosses every boundary.
- The retire word, last flag and weight (75 wires) run from unit U to the east
  edge.

.. list-table:: Wires across each group boundary, U = 3
   :header-rows: 1

   * - Boundary
     - Ingest
     - Check words
     - Memory reads
     - Memory writes
     - Slide
     - Retire
     - Total
   * - 0 | 1
     - 128
     - 0
     - 0
     - 0
     - 64
     - 0
     - 192
   * - 1 | 2
     - 64
     - 64
     - 128
     - 128
     - 64
     - 0
     - 448
   * - 2 | 3
     - 64
     - 192
     - 512
     - 128
     - 64
     - 0
     - 960
   * - 3 | 4
     - 64
     - 256
     - 512
     - 128
     - 64
     - 0
     - 1,024
   * - 4 | 5
     - 0
     - 128
     - 0
     - 0
     - 64
     - 75
     - 267

.. list-table:: Wires across each group boundary, U = 4
   :header-rows: 1

   * - Boundary
     - Ingest
     - Check words
     - Memory reads
     - Memory writes
     - Slide
     - Retire
     - Total
   * - 0 | 1
     - 128
     - 0
     - 0
     - 0
     - 64
     - 0
     - 192
   * - 1 | 2
     - 64
     - 64
     - 128
     - 192
     - 64
     - 0
     - 512
   * - 2 | 3
     - 64
     - 192
     - 640
     - 192
     - 64
     - 0
     - 1,152
   * - 3 | 4
     - 64
     - 256
     - 640
     - 192
     - 64
     - 0
     - 1,216
   * - 4 | 5
     - 64
     - 256
     - 640
     - 192
     - 64
     - 0
     - 1,216
   * - 5 | 6
     - 0
     - 128
     - 0
     - 0
     - 64
     - 75
     - 267

A few tens of control wires (memory addresses and enables, copies of
``advance``, row selects, thresholds) come on top and are left to the margin.

The worst boundary needs 1,024 wires with U = 3 against 812 + 882 = 1,694
tracks beside a macro (60%), and 1,216 with U = 4 against 916 + 948 = 1,864
(65%). Away from the macros the U = 3 figure falls to 45%. Memory words are
more than half of the demand at the inner boundaries, because every pair must
reach every unit. A per-bit slide would have added 448 wires at every boundary
and left no margin. If global route overflows, a read select chained through
the pairs (one 128-bit bus per unit passing every pair) carries 128 U wires
instead of 128 P, which saves 128 wires at the inner boundaries.

Global route of the floorplan checks this budget. It must show no overflow,
and the run records the use of M4 and M6 at each boundary.

The built core is lower than these figures assume, 59.94 um, because the
synthesized area came out smaller than the plan's. Beside a macro that leaves
about 620 M4 and 790 M6 tracks. Global route overflowed over the memories of
group 3 with the stock layer reserves, and comes out clean only with lower
reserves on M2 to M4, none on M5 to M7, and soft blockages in the gaps between
facing memories. The measured use of M4 and M6 at each boundary, from the
global route of the revised design, is in the run record of the closure
(run r08) beside this budget.


Power
=====

The block's power is taken at TT on the bench's sustained workload (the
workload run, 6,057 ns, whole run), with 3 mW added for each of the ten
memories, as the sign-off measures it (``power_mw``). The workload runs at the
default thresholds with 0 to 4 channel errors a position, so 124 bits flip in
the whole run. Release 2.1 took 70.7 mW. Release 3.0 must take at most 67.0
mW, which the sign-off configuration holds as a goal. Release 4.0 keeps that
bound at 1.0 GHz and must take at most 70.0 mW in the 0.9 ns grade, with the
workload run at 0.9 ns (5,567 ns), which the fast configuration holds as a
goal (Speed grades).

Where the power goes
--------------------

A memory access costs 2.69 pJ, 1.345 pJ on each edge of its gated clock pin,
and the memories' Liberty power is almost all such energy. In release 2.1 each
decision memory took 0.55 to 0.58 write edges a cycle, of which only the
ingest's 0.14 to 0.15 stored a new word: a unit writes back the word that it
read with its flips applied, and almost no bit flips. The registers took
6.4 mW, 4.2 mW of it at their clock pins, and most of their clock edges
changed nothing. The budget by group, from the sign-off's per-instance power
tables of runs r15 (release 2.1), r18 (release 3.0) and r27 (release 4.2 at
both periods), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.1
     - Release 3.0
     - Release 4.2, 1.0 ns
     - Release 4.2, 0.9 ns
   * - Memories, assumed 3 mW each
     - 30.0
     - 30.0
     - 30.0
     - 30.0
   * - Memories, Liberty
     - 25.7
     - 20.2
     - 20.2
     - 21.8
   * - Registers
     - 6.4
     - 5.9
     - 6.0
     - 6.5
   * - Clock buffers and gates
     - 3.4
     - 3.1
     - 3.9
     - 4.3
   * - Combinational logic
     - 4.6
     - 4.6
     - 4.7
     - 5.2
   * - Hold and port buffers, spares
     - 0.5
     - 0.4
     - 0.4
     - 0.4
   * - Total
     - 70.7
     - 64.2
     - 65.2
     - 68.2

The assumed 3 mW a memory does not scale with the clock, and the rest rises by
9% in the 0.9 ns grade, less than the clock, because the workload run holds
some of its waits in ns (5,567 ns at 0.9 ns against 6,057 ns at 1.0 ns).
Release 4.0's layout had more LVT and SLVT cells and hold buffers than release
3.0's, which cost 0.13 mW at 1.0 ns (64.4 mW, and 67.4 mW at 0.9 ns). Release
4.1's clock tree is balanced to the 35 ps of skew with a limit of 25 ps in the
tree builder, which adds latency to the early branches and costs 0.6 mW at
both periods against release 4.0's tree (3.3 and 3.6 mW). Release 4.2's
layout takes 0.1 mW more than release 4.1's (65.1 and 68.1 mW, run r25).

Cuts of release 3.0
-------------------

Each cut is made where the breakdown found the waste, and each was measured
alone on the same workload against the same start, at placement for the RTL
cuts and after the clock tree for the tree's settings (run r17).

.. list-table::
   :header-rows: 1

   * - Cut
     - Stage
     - Saved (mW)
     - Kept
   * - A unit's decision write without flips is skipped. Its S4 bit
       ``changed`` (a flip in the word, reduced by quarters in S3) gates the
       decision memory's write clock, so the macro keeps the word it holds.
     - placement
     - 5.62
     - yes
   * - A check row written from the units' port holds when no unit that
       writes it flipped a bit and no slide moves it, since the write would
       store the row as it is.
     - placement
     - 0.63
     - yes
   * - Each of a unit's S3 check row banks loads only when its old or new row
       holds an unsatisfied check, since rotation keeps a zero row zero. A
       reset opens every bank (Resets).
     - placement
     - 0.53
     - yes
   * - The clock tree's sink clusters are at most 32 sinks and 40 um across.
     - clock tree
     - 0.26
     - no: with the tree's skew limit it left less room on the skew and
       more hold buffers
   * - Larger clusters (40 sinks, 80 um) with a 55 ps slew aim.
     - clock tree
     - 0.47
     - no: register arrivals spread 78 ps against 63 ps, and the slew
       reaches 55 ps
   * - An RVT clock tree.
     - clock tree
     - 0.21
     - no: 80 ps more latency, twice the hold buffers
   * - Power recovery (sizing and threshold voltage) above 30 ps of setup
       slack.
     - clock tree
     - 0.06
     - no: too small for its resizing of 2,022 cells
   * - Hold repaired with the kit's hold buffers (HB1 to HB4), which are
       barred from every other repair.
     - routed
     - 0.10
     - yes

Every other cut that the breakdown names is left out: the clock gates enabled
by ``advance`` alone, the row reads of groups 0 to 2 while their writes hold,
and the received word's fanout to the pairs that do not write it are each
estimated at 0.2 mW. The spare flops stay clocked, as the spare groups need.

The figure holds for the workload. With many flips most decision writes are
taken again: on the merge run, whose units flip 135,768 bits, the cuts save
1.4 mW (61.0 mW on release 2.1's layout, 59.6 mW on release 3.0's, the block's own
power runs) against 6.5 mW on the workload. The merge run idles more than the
workload, so its total is lower. The grid is release 2.1's, which met the
block's share of the drop at release 2.1's 70.7 mW.


Power grid
==========

The grid is built by the power-grid script with these figures:

- M1 and M2 rails of 0.018 um follow the cell rows at a pitch of 0.54 um.
- M5 straps of 0.12 um run north and south, VDD and VSS 0.072 um apart, every
  1.8 um.
- M6 straps of 0.16 um run east and west, 0.096 um apart, six pairs over the
  core. M6 only ties M5 to the M7 straps, which are 3.6 um apart, and it is
  the one horizontal layer above the memories, so its straps take the second
  width of the kit's width table and give the buses as many tracks as in
  release 1.0. The pairs lie at the two ends and the middle of each memory
  row (13.5 um apart, from 0.52 and 32.42 um above the core's south edge), so
  that each memory's M5 straps are fed at both ends and in the middle.
- M7 straps of 0.544 um, the widest of the kit's width table, run north and
  south, 0.16 um apart, every 3.6 um for each net, over the whole die height.
  They end in M7 pins on both long edges, so the straps of slices abutting
  above and below join. The power pin pitch for abutment is therefore 3.6 um,
  which gives 68 VDD and 68 VSS pins on each long edge, as in release 1.0.
- Each macro gets M5 straps of 0.408 um every 1.6 um over its M4 supply
  rails, joined to the core's M6 straps.

Static IR drop must stay within 3% on each rail from the chip's supply to
every cell, with 3 mW per macro added to each macro's own Liberty power and
the activity of the sustained workload. The block is analysed with every M7
pin as a supply point, so its own drop is the part from its pins inward, and
the chip's drop up to those pins adds to it. The 3% is split evenly between
the levels:

.. list-table::
   :header-rows: 1

   * - Part of the 3% limit
     - Share
     - mV at 0.7 V
   * - Block, from its M7 pins inward
     - 1.5%
     - 10.5
   * - Chip, from its supply to the block's M7 pins
     - 1.5%
     - 10.5

The sign-off configuration holds the block to its 1.5%. A column of sixteen
slices joined only through M7 would drop far more if it were fed at its ends,
so the chip must feed every slice at its own edges. The integration notes give
the current of each supply pin from the power run and the feed that the
chip's share asks for.


RTL freeze
==========

The RTL was frozen at commit 8f32500 for release 3.0, and release 4.0 kept
it. Release 4.1 changes it once, at commit 4fc8a87, so that the handshake
outputs change only after a clock edge at a reset (Resets), and release 4.2
once, at commit 6f20491, so that a ``retire_last`` beat transferred on the
second edge after ``core_rst_n`` falls gets its ``fallback`` pulse. Laid out at 0.9 ns, that RTL leaves no endpoint under the 45 ps of setup
that the faster grade asks for (runs r19 and r20), so no report gave a reason
to change it. It takes release 2.1's
framing rule into the RTL as that release's patch had it, with
``position_misframed`` an ordinary register again, and adds the three power
cuts of run r16's breakdown (Power): the skipped decision writes, the held
check rows and the gated check row banks. Release 2.0's freeze was commit
f5d3350, which took CORRECTED_BITS into the RTL exactly as release 1.2's patch
had it, and that patch passed release 1.2's sign-off (run r12). The RTL was first frozen at
commit 19a7582, whose code had weight-6 codewords, and after the code revision
(*Design review*, cases 15 and 18 to 23) commit 23ef696 froze it again with
every shift below 8 (case 24). The outline, the pin sides and the memory
places have been fixed since the first freeze, with a die of 247.59 x 62.10 um
whose area is a locked goal of the sign-off. A later RTL change needs a reason
from a report, a review or a failing test, and is recorded in the runs table.
