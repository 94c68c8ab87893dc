======================
Flip decoder interface
======================

``flip_decoder`` takes received words from the demapper and hands decoded
positions to the deframer, both as 64-bit valid and ready streams on
``core_clk``. A one-cycle flag on ``core_clk`` tells the soft decoder to take
over a position. Thresholds and counters sit behind an APB slave on ``pclk``,
which is asynchronous to ``core_clk``. The code, the schedule and the decoding
rules are in *Flip decoder specification*. This note gives what verification
sees at the ports and registers.


Ports
=====

.. list-table::
   :header-rows: 1

   * - Name
     - Direction
     - Width
     - Clock
     - Edge
     - Budget
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - 1.0 ns period, 0.9 ns in the faster grade
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - one ``core_clk`` period (1.0 or 0.9 ns) maximum delay to the synchronizer
   * - ``ingest_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - 400 ps input delay
   * - ``ingest_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - 400 ps output delay
   * - ``ingest_data``
     - in
     - 64
     - ``core_clk``
     - west
     - 400 ps input delay
   * - ``ingest_last``
     - in
     - 1
     - ``core_clk``
     - west
     - 400 ps input delay
   * - ``retire_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - 450 ps output delay
   * - ``retire_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - 450 ps input delay
   * - ``retire_data``
     - out
     - 64
     - ``core_clk``
     - east
     - 450 ps output delay
   * - ``retire_last``
     - out
     - 1
     - ``core_clk``
     - east
     - 450 ps output delay
   * - ``retire_weight``
     - out
     - 10
     - ``core_clk``
     - east
     - 450 ps output delay
   * - ``fallback``
     - out
     - 1
     - ``core_clk``
     - east
     - 550 ps output delay, 10 fF load
   * - ``pclk``
     - in
     - 1
     -
     - west
     - 10 ns period
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - west
     - one ``core_clk`` period (1.0 or 0.9 ns) maximum delay to the synchronizer
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - west
     - 5 ns input delay
   * - ``paddr``
     - in
     - 8
     - ``pclk``
     - west
     - 5 ns input delay
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - west
     - 5 ns input delay
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - west
     - 5 ns output delay
   * - ``pready``, ``pslverr``
     - out
     - 1 each
     - ``pclk``
     - west
     - 5 ns output delay
   * - ``scan_en``
     - in
     - 1
     - asynchronous
     - west
     - one ``core_clk`` period maximum delay to every load in ``shift``,
       low in ``func``
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - high in test, low in ``func``
   * - ``scan_in``
     - in
     - 9
     - [7:0] ``core_clk``, [8] ``pclk``
     - west
     - 5 ns input delay in ``shift``
   * - ``scan_out``
     - out
     - 9
     - [7:0] ``core_clk``, [8] ``pclk``
     - west
     - 5 ns output delay in ``shift``
   * - ``VDD``, ``VSS``
     - supply
     -
     -
     - north and south
     - M7 pins every 3.6 um for each net (see the integration notes)

Minimum port delays are 0, and every delay counts from the mean clock arrival
at the registers. Inputs are driven by ``BUFx2_ASAP7_75t_R`` (the clocks by
``BUFx4_ASAP7_75t_R``) and outputs carry 4 fF, except ``fallback``. Clock
uncertainty is 30 ps for setup and 8 ps for hold on every clock. In ``shift``
both clocks run at 10 ns and every scan port but ``scan_en`` has 5 ns in and
out. Signal pins are on M4 and M6.

Every output changes only after a rising edge of its clock, resets included.
The one exception is ``scan_mode``, in which the resets are taken straight from
their ports.


Demapper stream
===============

A word moves on a rising edge of ``core_clk`` with ``ingest_valid`` and
``ingest_ready`` both high. ``ingest_ready`` comes from a register and never
depends on ``ingest_valid`` in the same cycle. It is high whenever the four-word
input FIFO can take a word, and falls only when the FIFO is full or the core is
in reset. It is high again within 4 cycles once ``retire_ready`` stays high. A
word that has not moved may be changed or withdrawn.

``ingest_last`` marks column 63 of every position. The alignment drop after a
core reset and the counting of framing errors are given in *Flip decoder
specification* (Ingest).


Deframer stream
===============

A beat moves on a rising edge of ``core_clk`` with ``retire_valid`` and
``retire_ready`` both high. Position p leaves as 64 beats of decided words in
column order, with ``retire_last`` on column 63. ``retire_weight`` carries the
position's weight on the beat with ``retire_last`` and is 0 on the other beats.
``retire_last`` and ``retire_weight`` are also 0 while no beat is waiting, so
they are known after reset. ``retire_data`` has a meaning only while
``retire_valid`` is high.

Positions retire in the order they were ingested, one position of output for
each position of input. Sustained, with ``ingest_valid`` and ``retire_ready``
held high, the block takes and gives one position every 64 cycles. The
start-up latency and the flush are given in *Flip decoder specification*
(Flow control).


Fallback flag
=============

``fallback`` is high for exactly one cycle, the cycle after the ``retire_last``
beat of a position is transferred, when the position's weight exceeds
``FALLBACK_THRESHOLD`` or when the position is 0 or 1 after a core reset. The
weight is compared with the threshold in effect in the slot in which the
position retired. Because ``retire_weight`` saturates at 1023, a threshold of
1023 leaves only the forced fallbacks.


APB
===

The slave has no wait states, and ``pready`` is 1 whenever the APB domain is
out of reset. ``paddr[7:2]`` selects the register and, inside the
map, ``paddr[1:0]`` are ignored. ``prdata`` and ``pslverr`` are registered from the setup phase, so
a read returns the value at the end of the setup phase. Both are 0 outside the
access phase, from the first ``pclk`` edge on.

``pslverr`` is 1, in the access phase, for:

- any access with ``paddr`` above 0x34 (0x35 to 0xFF), which reads 0 and writes
  nothing,
- a write to a read-only register, which changes nothing.

A read of a read-only register and any access to 0x00 to 0x34 otherwise
complete with ``pslverr`` 0.


Registers
=========

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x464C_0000 + ``UNITS``
     - [31:16] block code 0x464C, [15:0] ``UNITS``
   * - 0x04
     - UNIT_THRESHOLD
     - RW
     - 0x094 (``UNITS`` = 3), 0x494 (``UNITS`` = 4)
     - [2:0] T_1, [5:3] T_2, [8:6] T_3, [11:9] T_4
   * - 0x08
     - FALLBACK_THRESHOLD
     - RW
     - 0
     - [9:0] threshold
   * - 0x0C
     - CONFIG_POSITION
     - RO
     - 0
     - [31:0] position number at which the thresholds in effect took effect
   * - 0x10
     - POSITIONS_RETIRED
     - RO
     - 0
     - [31:0] ``retire_last`` beats transferred
   * - 0x14
     - FALLBACKS
     - RO
     - 0
     - [31:0] ``fallback`` pulses
   * - 0x18, 0x1C, 0x20, 0x24
     - FLIPS_UNIT1 to FLIPS_UNIT4
     - RO
     - 0
     - [31:0] bits flipped by unit k
   * - 0x28
     - INGEST_STALLS
     - RO
     - 0
     - [31:0] ``core_clk`` cycles with ``ingest_valid`` high and
       ``ingest_ready`` low, outside reset, from the return of
       ``ingest_ready``
   * - 0x2C
     - RETIRE_STALLS
     - RO
     - 0
     - [31:0] ``core_clk`` cycles with ``retire_valid`` high and
       ``retire_ready`` low
   * - 0x30
     - FRAMING_ERRORS
     - RO
     - 0
     - [31:0] positions in which a taken word's ``ingest_last`` disagreed
       with the column (release 2.0 and earlier: such words)
   * - 0x34
     - CORRECTED_BITS
     - RO
     - 0
     - [31:0] retired bits that differ from the received bits, over the
       positions that retired with ``fallback`` low

Bits not listed read 0 and ignore writes. The fields of absent units (T_4 and
FLIPS_UNIT4 with ``UNITS`` = 3) read 0, and writes to them are ignored. The reset
values hold unit 1 at 4 and every other unit at 2, as given in *Flip decoder
specification* (Default thresholds). A threshold of 4 to 7 never flips.

ID is a constant. UNIT_THRESHOLD and FALLBACK_THRESHOLD belong to the APB
domain and return to their reset values on an APB reset only. CONFIG_POSITION and the counters
belong to the core. They clear on a core reset only, count up by the event and
wrap at 32 bits. Every counter that the APB side returns comes from a snapshot
of all of them taken in one ``core_clk`` cycle, at most 10 ``pclk`` cycles
before the read, in both speed grades. The one exception follows an APB reset
(Resets).

CORRECTED_BITS adds, for each position that retires with ``fallback`` low, the
number of its 4,096 retired bits that differ from the bits received for it.
The received bits are those of the position's input words, taken at the
ingest's own column count (a word with a framing error counts at that column).
A position that retires with ``fallback`` high adds nothing, and so do the
forced fallbacks of positions 0 and 1 after a core reset. A position's count
is added in one step, so no read returns part of it.

Let edge E be the rising edge of ``core_clk`` at which the ``retire_last``
beat of a position is transferred. ``fallback`` is high from E to E + 1.
POSITIONS_RETIRED and CORRECTED_BITS take their new values together on E + 1,
and FALLBACKS on E + 2. A snapshot taken on E + 1 or earlier holds none of the
three changes, one taken on E + 2 holds the first two and the old FALLBACKS,
and one taken on E + 3 or later holds all three. INGEST_STALLS and
RETIRE_STALLS count a stalled edge E on E + 1. The edge on which FLIPS_UNITk,
FRAMING_ERRORS and CONFIG_POSITION change is free while the word concerned is
inside the block.

A value written to UNIT_THRESHOLD or FALLBACK_THRESHOLD reads back at once. It
reaches the core within 70 ns of the write and takes effect at the next slot
start, when the ingest takes column 0 of a new position. From that slot on
every unit uses it, and so does the fallback compare of the position retiring
in that slot. When the new copy differs from the one in effect,
CONFIG_POSITION becomes the number of the position ingested in that slot.


Resets
======

``ingest_ready``, ``retire_valid`` and ``pready`` fall after the second
rising edge of their clock after the domain's reset port falls, so the third
and later edges take them as 0. The domain's registers clear on the third.
``fallback`` comes straight from its register: a ``retire_last`` beat
transferred on the first or second rising edge after ``core_rst_n`` falls gets
its pulse like any other, and the pulse of one transferred on the second runs
to the third, whose clear ends it, so the fourth and later edges take
``fallback`` as 0. The handshake outputs return on the fourth rising edge after
the reset port rises, or the fifth when the rise meets the first edge's setup
window. At power-up ``ingest_ready``, ``retire_valid`` and ``pready`` are
undefined until the second rising edge after the reset port falls, and
``fallback`` until the third. The minimum reset length is given in *Flip
decoder specification* (Resets).

.. list-table::
   :header-rows: 1

   * - Port
     - In reset
     - First cycle after reset
   * - ``ingest_ready``
     - 0 from the third rising edge after ``core_rst_n`` falls
     - 1, and a word offered then is taken and dropped as part of the
       alignment
   * - ``retire_valid``
     - 0 from the third rising edge after ``core_rst_n`` falls
     - 0, until position 0 reaches the last unit
   * - ``fallback``
     - the pulse of a ``retire_last`` beat transferred on the second rising
       edge after ``core_rst_n`` falls runs to the third; 0 from the fourth
     - 0, until position 0 retires
   * - ``retire_last``, ``retire_weight``
     - 0 once the output FIFO is cleared
     - 0
   * - ``pready``
     - 0 from the third rising edge after ``presetn`` falls
     - 1, and an access then completes with the register defaults
   * - ``prdata``, ``pslverr``
     - 0 outside the access phase
     - as for any access

A core reset alone empties the window, both FIFOs and the check groups, and
clears CONFIG_POSITION and the counters. A position that was partly out is
never completed, so the deframer sees it without ``retire_last``. The APB side
keeps answering. From at most 4 ``pclk`` cycles after ``core_rst_n`` falls
until a snapshot taken after the core's release arrives, CONFIG_POSITION and
every counter read 0. A snapshot from before the reset is never returned after
it. The core starts with the default thresholds, and a programmed value reaches
it through the loop within 70 ns of the release of ``core_rst_n`` and takes
effect at a slot start, as a write does. With
traffic waiting at the release, that start can be position 0 or 1, which
CONFIG_POSITION shows. Positions 0 and 1 retire with ``fallback`` either way.

An APB reset alone returns UNIT_THRESHOLD and FALLBACK_THRESHOLD to their
reset values. The defaults reach the core through the loop within 8 ``pclk``
cycles (80 ns) of the release of ``presetn``, or 9 when the release meets the
first edge's setup window, and take effect at a slot start, and
CONFIG_POSITION shows where. Traffic keeps flowing, and the
counters are not cleared. The last snapshot is kept through an APB reset, and
the loop starts again two ``pclk`` edges after the release, so a counter read
whose setup phase ends within 6 ``pclk`` cycles of ``pready`` returning may
return that snapshot, whole, however long the reset lasted. Later reads meet
the bound of 10 ``pclk`` cycles. When a core reset falls inside an APB reset,
the core reset's rule holds, and from 4 ``pclk`` cycles after ``core_rst_n``
falls no snapshot from before the core reset is returned.


Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Up to three agents update one check group row in one step
     - The updates are XORed into one write, so their order is free. In a step
       with a column of 56 or more, the merged row moves one group east and
       group 0's row becomes zero.
   * - Two units decide on a shared check in one step
     - Both decide on the check as it was before the step, and neither sees
       the other's flip until the row is read again eight steps later.
   * - A group row is read and written in one cycle
     - Never. S1 and S4 hold columns one to three steps apart, which use
       different rows.
   * - A memory is read and written in one cycle
     - The read and the write always address different words, and a read
       returns the word written in an earlier slot. The memory wrapper asserts
       this outside ``scan_mode``.
   * - Threshold write while traffic runs
     - The slot that starts after the copy reaches the core takes the new
       values for every unit and for the fallback compare of the position
       retiring in it. No pass of a unit over a position uses two thresholds.
       CONFIG_POSITION names the slot when the value changed.
   * - A copy reaches the core in the cycle of a slot start
     - It takes effect at the following slot start.
   * - Two writes to one register within 70 ns
     - The core sees the last value. It may or may not see the first.
   * - A write of the value already in effect
     - Nothing changes in the core, and CONFIG_POSITION keeps its value.
   * - Counter read while the counter counts
     - The read returns the snapshot, at most 10 ``pclk`` cycles old, in which
       all counters refer to the same ``core_clk`` cycle. A read never returns
       a value assembled from two snapshots.
   * - Core reset during an APB read of a counter
     - The read completes with ``pready`` 1 and ``pslverr`` 0, and returns
       either the last snapshot or 0, whole.
   * - APB reset during an APB transfer
     - An access phase that meets one of the first two rising edges after
       ``presetn`` falls completes there, and a write then is lost with the
       reset. From the third, ``pready`` is 0 and the transfer waits. A
       transfer still held after the release completes then, on the default
       register values. A held read returns the value of the cycle before
       ``pready`` returns: the defaults, and for a counter the last snapshot
       from before the reset, or 0 from 4 ``pclk`` cycles after a core reset
       falls.
   * - A write less than 70 ns before an APB reset
     - The value may never reach the core. The defaults follow.
   * - Access above 0x34
     - ``pslverr`` 1, the read returns 0, a write changes nothing.
   * - Write to ID, CONFIG_POSITION or a counter
     - ``pslverr`` 1, nothing changes.
   * - Access to 0x01 to 0x34 not on a word boundary
     - Treated as the word at ``paddr & 0xFC``. A read of 0x31 to 0x33
       returns FRAMING_ERRORS with ``pslverr`` 0, and a write there gives
       ``pslverr`` 1 and changes nothing, as for 0x30.
   * - A position's count is added on the edge at which a core reset clears
       the counters
     - The reset wins, and CORRECTED_BITS reads 0. A count that was waiting
       is never added after the reset.
   * - The snapshot is taken on the edge at which a count is added
     - The snapshot holds CORRECTED_BITS and POSITIONS_RETIRED both from before
       the edge. Both come from one ``core_clk`` cycle, so a read never pairs a
       position's count with the other counter's old value.
   * - Word offered in the cycle ``core_rst_n`` falls
     - Taken on the first or second rising edge after the fall while
       ``ingest_ready`` is high, and lost with the reset, as the words before
       the alignment drop are.
   * - Beat waiting when ``core_rst_n`` falls
     - Transferred on the first or second rising edge after the fall if
       ``retire_ready`` is high, and otherwise withdrawn after the second.
       The rest of its position is lost. A ``retire_last`` beat transferred on
       either edge gets its ``fallback`` pulse, from that edge to the next,
       when its position falls back, as positions 0 and 1 after a core reset
       always do.
   * - ``retire_ready`` low on the ``retire_last`` beat
     - The beat, its weight and the ``fallback`` pulse wait for the transfer.
   * - ``ingest_last`` on a column other than 63, or missing on column 63
     - The word is used at the ingest's own column. FRAMING_ERRORS counts 1 if
       the word is the first misframed one of its position (release 2.0 and
       earlier: for every such word).
   * - Every position misframed, such as a slip of one word
     - FRAMING_ERRORS counts 1 a position.
   * - FRAMING_ERRORS read in the first ``pclk`` cycle after a core reset
     - 0, as every counter reads until a snapshot taken after the release arrives.
   * - Input FIFO empty, or output FIFO full
     - The pipeline takes a bubble or freezes. The decoded words, weights and
       fallbacks do not depend on when either happens.
   * - Output held back by ``retire_ready`` while the source keeps sending
     - The input FIFO fills, ``ingest_ready`` falls and INGEST_STALLS counts
       every cycle in which ``ingest_valid`` stays high.
