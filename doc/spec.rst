==========================
Flip decoder specification
==========================

``flip_decoder`` is one slice of the hard-decision decoder column of an 800G
coherent DSP. It decodes a spatially coupled LDPC stream by bit flipping, 64
bits per cycle at 1.0 GHz, which is one position every 64 cycles and 64 Gb/s
coded. Received words come from the demapper on the west edge. Decoded
positions leave for the deframer on the east edge with their residual weight,
and a flag sends a position that did not converge to the chip's soft decoder.
Sibling slices abut north and south. The block is built flat on ASAP7 with the
metal stack cut to M1 to M7.

The ports and registers are specified in *Flip decoder interface*. The
findings of the reviews of the plan, and what covers each of them, are listed
in *Design review*.


Code
====

A position holds 4,096 bits as 64 columns (c = 0 to 63) of 64 bits (b = 0 to
63). A check group holds 512 checks as 8 rows (r = 0 to 7) of 64 checks
(j = 0 to 63). Column c of position t meets row r = c mod 8 of the check groups
t, t+1 and t+2, which we call offsets i = 0, 1 and 2. Bit b of the column
meets check j of that row::

    j      = (b + s_i(c)) mod 64
    s_i(c) = q_i * (2 * floor(c / 8) + 1) mod 64,    q = (0, 1, 3)

So s_0 is always 0, s_1 takes the odd values 1 to 15 and s_2 the values 3, 9,
15 up to 45. Every bit has degree 3 and every check degree 24 (eight columns
from each of three positions), so the rate is 7/8. The reference model's encoder is
systematic. Columns 0 to 55 carry data, and column 56 + r closes row r of the
position's own group.

The hardware uses two rotations of a 64-bit word by s = s_i(c):

- Alignment: ``aligned_i[b] = check_word_i[(b + s) mod 64]``, a right rotation
  of the check word, puts the check of bit b at index b.
- Update: a mask m indexed by bit lands on the check word as
  ``update[(b + s) mod 64] = m[b]``, a left rotation.

The graph has no 4-cycles. Write a_c = 2 floor(c/8) + 1, so that
s_i(c) = q_i a_c. Two bits of one position in columns c and d of one row share
checks at two offsets i and i' only if (q_i - q_i') (a_c - a_d) = 0 mod 64,
that is (q_i - q_i') (floor(c/8) - floor(d/8)) = 0 mod 32. That product is
non-zero and at most 21 in magnitude, so this never holds. Bits of
neighbouring positions share two groups only through offsets (1, 0) and
(2, 1), which would need 2 a_c = a_d mod 64, and a_d is odd. The model's code check confirms this over groups 2 to 6 of a
window of seven positions.

The code has codewords of weight 6, and any code that uses the same row at all
three offsets has them. For columns c and d of one row and any rotation z, the
bits s_k(d) + z of column c and s_k(c) + z of column d (mod 64) in positions
t + k (k = 0, 1, 2) form a codeword. That gives 8 rows x 28 column pairs x 64
rotations = 14,336 such words starting at every position. Three channel
errors on one half of such a word can be decoded into the other half, which
leaves six wrong bits, weight 0 and no fallback. The model's exhaustive search
finds no codeword lighter than 6 and 3,328 of weight 6 per row starting at a
given position (26,624 per position), of which 1,792 per row belong to this
family. We keep this as a known weakness. The reasons are in *Design review*.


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

All agents handle the same column c in the same step, through five stages:

- S0: column counter, row and shift decode, memory read address.
- S1: read of row c mod 8 of every group with g >= 3 (one read port per group,
  shared by every reader), and the memory read data registered beside each
  macro.
- S2: rotation of the check words right by s_i(c) (offset 0 needs no rotator),
  memory words moved to the unit.
- S3: flip mask and new decision word.
- S4: each mask rotated left by s_i(c), the updates of up to three agents
  XOR-merged into each group row and written, memory writes.

A flip lands at the end of S4, four cycles after its check was read in S1,
within the limit of five. Row c mod 8 is next read by column c + 8, eight
steps later, so every read sees every earlier flip. Any latency up to eight
cycles would keep this property. Bubbles and freezes only widen the gap
between two touches of a row. In one cycle S1 reads the row of column c while
S4 writes the row of a column one to three steps older, so a group row is never
read and written in the same cycle.

Groups slide east one row at a time at the end of a slot. When the S4 of a
column c >= 56 writes, row c mod 8 of every group g moves to group g + 1 with
that step's merged updates folded in, and group 0's row is cleared. Column c
is the last touch of that row in the slot. The row that leaves group G - 1 is a
finished row of the retiring position's own group and is dropped, because
retire has already taken its weight. After column 63 every row has moved once,
so group g holds logical group n + 3 - g for slot n + 1.

Because only one row of a group moves in a step, the slide is a single 64-bit
word from each group to its east neighbour (the written row, selected and
merged) rather than 512 wires. A group is therefore a register file of 8 rows
of 64 bits with one merged write port, one slide input port and, for g >= 3,
one read port.


Flip rule
=========

For bit b of the column, unit k forms::

    m(b) = (counted, trusted offsets whose aligned check bit is 1) + (x[b] != y[b])

where x is the current decision word from D and y the received word from R.
The unit flips bit b when m(b) > T_k. The flipped bits form the mask, the new
decision is x XOR mask, and the mask, rotated left by s_i(c), is the update
to each of the unit's three offsets, whether the offset was counted or not.

Decisions within one step are parallel. Every agent decides on the state before
any update of that step, and two units that share a check never see each
other's flip of the same step. Ordering them would need two more rotators per
pair of units and would push the flip latency past five cycles.

The ingest writes y to D and R of pair n mod P, and XORs y, rotated left by
s_i(c), into row c mod 8 of groups 2, 1 and 0 for offsets 0, 1 and 2. Bits of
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
10.5 wrong bits on average, mostly without fallback. With unit 1 at 4 every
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
data registered in S1, and every write happens in S4, whoever the writer. The
read address is the column that the next step will take, so a stalled step
reads the same word again. In one cycle a macro can see a read of a column that
S0 is about to take and a write of a column in S4, which is one to four steps
older, so a word is never read and written in the same cycle. At a slot
boundary the old writer's last columns and the new reader's first ones
likewise use different words. Read and write enables are low during reset and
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
(column == 63) increments ``FRAMING_ERRORS`` and is otherwise taken as the
column that the ingest counts. Framing is set again only by a core reset.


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

W_group alone misses a pair of wrong bits in columns 0 and 8 that share a check
of their own group. That check is satisfied, each bit still fails its checks in
groups t + 1 and t + 2, and unit U at threshold 2 flips neither. W_bits counts
both of them. The weight is also computed by the same rule for positions 0 and
1, on groups in which the positions before the reset count as zero.

A position raises ``fallback`` when its weight exceeds ``FALLBACK_THRESHOLD``,
and positions 0 and 1 always do. The timing of the pulse is given in *Flip
decoder interface* (Fallback flag).


Default thresholds
==================

The register defaults are parameters of the RTL package, chosen with the
model's error-rate run.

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

The run decodes streams with independent bit errors at input error rates of
1e-4 to 2e-3 and counts, for the positions after the first four of each
stream, those left with a wrong bit (FER), those that raise ``fallback``, and
those left wrong without ``fallback`` (silent). Each point covers 139,264
positions for U = 3 and 131,072 for U = 4.

.. list-table:: Error rates per position at the default thresholds
   :header-rows: 1

   * - U
     - Input error rate
     - FER
     - Fallback
     - Silent
   * - 3
     - 1e-4
     - 2.6e-3
     - 1.8e-2
     - 1.4e-5
   * - 3
     - 3e-4
     - 2.1e-2
     - 1.4e-1
     - 5.0e-5
   * - 3
     - 1e-3
     - 2.1e-1
     - 7.7e-1
     - 3.4e-4
   * - 3
     - 2e-3
     - 6.2e-1
     - 9.9e-1
     - 6.5e-5
   * - 4
     - 1e-4
     - 2.5e-3
     - 7.1e-3
     - below 8e-6
   * - 4
     - 3e-4
     - 2.1e-2
     - 6.3e-2
     - 3.8e-5
   * - 4
     - 1e-3
     - 2.1e-1
     - 5.0e-1
     - 7.2e-4
   * - 4
     - 2e-3
     - 6.2e-1
     - 9.3e-1
     - 9.4e-4

The run also tried unit thresholds of 4,1,2 and 4,1,1 for U = 3, and 4,1,2,2,
4,1,2,1 and 4,2,2,1 for U = 4. A threshold of 2 for every unit after the first
gives the lowest FER for U = 3 at every error rate. For U = 4, 4,1,2,1 has a
lower FER at 1e-4 and 3e-4, but about a hundred times more silent positions,
so we keep 2 there too. A fallback threshold of 0 sends every position with
any residual weight to the soft decoder. It gives the fewest silent positions
at every point, and the fallback rate in the table is its cost. A fourth unit
leaves the FER where it is and lowers the fallback rate.

Note that one slice retires 15.6 million positions a second, so a silent rate
of 3.4e-4 at an input error rate of 1e-3 is about 5,300 undetected positions a
second.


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
position 0 reaches unit U, about 64 U + 8 cycles after its first word enters
S0 when nothing stalls. To push out position N, a source sends U further
positions, after which every beat of position N drains with no more input,
``retire_last`` and the ``fallback`` pulse included. The flush positions are
ordinary positions of the stream, and they retire in turn when traffic
resumes.


Clocks and modes
================

``core_clk`` runs at 1.0 ns and ``pclk`` at 10 ns, asynchronous to each other.
Setup uncertainty is 30 ps and hold uncertainty 8 ps. Timing closes at SS,
0.63 V and 100 C with OCV, and hold also closes at FF. The timing modes are
``func`` and ``shift``. In ``shift`` both clocks run at 10 ns from the tester,
every port has 5 ns in and out, and no chain crosses clocks.

Signals cross between the clocks only in the configuration loop (its request,
acknowledge and two bundles) and in the core's reset status, which the APB side
uses to read the counters as 0. Every crossing and every asynchronous input is
bounded at 1.0 ns by a maximum delay constraint.


Resets
======

Each domain has its own active-low reset port (``core_rst_n``, ``presetn``) and
its own synchronizer. The synchronizer asserts its output ``rst_async_n`` at
once and releases it on the second clock edge. Every synchronous clear and
every clock-gate override uses ``rst_sync_n``, which is ``rst_async_n`` passed
through two more ordinary flops, so that both its assertion and release are
synchronous. An asynchronously asserting edge therefore never reaches a
register input inside a setup window, and a register can never be cleared in
part (for example a threshold of 3 moving to its default of 4 through 0).
``scan_mode`` bypasses both synchronizers, and the reset is then taken straight
from the port.

Only the synchronizer flops have an asynchronous reset, because ASAP7's scan
flops have no reset pin. Every other register clears synchronously on
``rst_sync_n``, and the reset forces every clock gate open so that the clears
take effect. The check groups clear through the slide path, which loads a zero
word into every row during reset and costs 64 gates a group instead of one a
bit. The handshake outputs ``ingest_ready``, ``retire_valid``, ``fallback`` and
``pready`` are ANDed with both reset copies of their domain, so they are low
from the first moment of a reset until both copies release.

A reset of either domain must last at least 16 ``core_clk`` cycles (16 ns) with
the clocks running. The synchronous copy asserts two edges after the port, and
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
of a new position. If it differs from the current copy, ``CONFIG_POSITION``
becomes that slot's position number. Every stage carries the parity of its
slot and uses the copy of that slot (the core keeps the current and the
previous slot's copy). In slot n every unit, and the fallback compare of
position n - U, use the copy taken at the start of slot n. A pass is therefore
never decided with two thresholds, even though its last columns are still in
S1 to S4 when the next slot starts. A testbench replays the model with the new
values from slot ``CONFIG_POSITION`` on.

The counter snapshot is taken in one ``core_clk`` cycle, so every counter in it
refers to the same moment. The bounds that follow at the APB port are given in
*Flip decoder interface* (Registers).


Clock gating and scan
=====================

Every clock gate is the wrapper ``fd_clock_gate`` around the kit's
``ICGx1_ASAP7_75t_R``, with ENA on the enable and SE on ``scan_en``. The macro
gates are the exception, with SE tied low. The kit's flow bars every ICG and
SDF cell, so our flow frees ``ICGx1`` and the ``SDFH`` family on its own list
of barred cells. The gates are:

- one per group row, so one row in eight is clocked in a step,
- one per pipeline stage, enabled by ``advance``,
- one on the read clock and one on the write clock of every macro, enabled by
  the port's enable,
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
   * - units (18 rotators with the ingest's, decide, memory select)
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
utilization of 48% the core takes about 14,600 um2. The floorplan script sizes
the core from the synthesized cell and macro area at 48% and rounds its height
to whole row pairs, which gave a die of 247.59 x 62.10 um in run r03. The
placed design there holds 34,014 instances, about 14,000 short of the
partition's estimate of 48,000 before the clock tree and hold repair. The
routed design of run r05 holds 36,348 instances with its taps and macros,
of which 1,973 are hold buffers. That is under the hold budget, because each
memory clock is tapped from the register tree about 150 ps ahead of the
flip-flops, which gives the memory inputs their hold margin without buffers.


Floorplan
=========

The outline is 4:1 with its long edges running east and west, and it is fixed
at RTL freeze. The placement follows the data flow, which runs west to east:

- The input FIFO, the ingest and the APB block sit at the west edge, next to
  their pins.
- The check groups form a spine along the middle of the core in the order
  g = 0 to G - 1.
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


Track budget at the group boundaries
====================================

The buses run east and west, so the critical resource is the horizontal
tracks where they cross a group boundary. The horizontal layers are M2, M4 and
M6. M2 carries the second set of rails and the cell connections, so the buses
use M4 (pitch 0.048 um) and M6 (pitch 0.064 um), as given by the technology
LEF and the platform's track definitions.

A macro obstructs M1 to M4 over its full 28 um height. Each pair fills 34.7 um
(two macros of 8.36 um and the 18 um gap) of a group's zone of about 44.5 um
(U = 3) or 41.4 um (U = 4), so we hold the demand of each boundary against the
tracks beside a macro. The M6 straps of the grid (two straps of 0.288 um,
0.096 um apart, every 5.4 um) block about 13 of the 84 M6 tracks in each
pitch, because a signal wire must keep 0.072 um from metal that wide. That
leaves about 84% of M6.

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

The built core is lower than these figures assume, 59.94 um in run r05,
because the synthesized area came out smaller than the plan's. Beside a macro
that leaves about 620 M4 and 790 M6 tracks, and the worst boundary at U = 4
uses about 86% of them. Global route overflowed over the memories of group 3
with the stock layer reserves, and came out clean only with lower reserves on
M2 to M4, none on M5 to M7, and soft blockages in the gaps between facing
memories (run r04). The use of each layer at each boundary was not recorded.


Power grid
==========

The grid is built by the power-grid script with these figures:

- M1 and M2 rails of 0.018 um follow the cell rows at a pitch of 0.54 um.
- M5 straps of 0.12 um run north and south, VDD and VSS 0.072 um apart, every
  5.4 um.
- M6 straps of 0.288 um run east and west, 0.096 um apart, every 5.4 um.
- M7 straps of 0.544 um run north and south, 0.16 um apart, every 10.8 um, over
  the whole die height. They end in M7 pins on both long edges, so the straps
  of slices abutting above and below join. The power pin pitch for abutment is
  therefore 10.8 um, which gives about 25 VDD and VSS pairs on each long edge
  at U = 3.
- Each macro gets M5 straps of 0.12 um every 1.6 um over its M4 supply rails,
  joined to the core's M6 straps.

Static IR drop must stay within 3% on each rail, with 3 mW per macro added to
each macro's own Liberty power and the activity of the sustained workload.
The block is analysed with every M7 pin as a supply point, so the 3% is this
block's share from its pins inward, and the chip's drop up to those pins adds
to it. A column of sixteen slices joined only through M7 would drop far more
if it were fed at its ends, so the chip must feed every slice at its own
edges. The integration notes give the current of each supply pin from the
power run.


RTL freeze
==========

The RTL is frozen from the commit that declares the freeze in the README. The
RTL files have not changed since commit b4379a0, and the outline, the starting
utilization and the pin sides are fixed with it. A later RTL change needs a
reason from a report, a review or a failing test, and is recorded in the runs
table.
