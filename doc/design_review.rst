=============
Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. They worked concrete cases through the plan
step by step, recomputed its budgets and reported only faults they could show.
That review gave findings 1 to 14. A second review of the plan added cases 15
to 17. Every fix below is part of *Flip decoder specification*, and the last
column names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix, or why there is none
     - Covered by
   * - 1
     - Unit 1 counts one complete check and its bits still equal the received
       bits. At threshold 0 it flips a bit on every unsatisfied check, usually
       a correct one, so one error becomes two. At 1 or more it never flips.
     - serious
     - None is possible with P positions and coupling memory 2. Unit 1
       defaults to threshold 4 and only carries the position. U = 4 gives
       three passes with two or more checks.
     - model unit1_t0 and unit1_t4, model clean and decodable at the default
       thresholds, testbench thresholds
   * - 2
     - Units 2 and 3 decide on the same value of a shared check in one step.
       Unit 2 rightly flips an error while unit 3 flips a correct bit on the
       same check, and that bit retires wrong.
     - serious
     - Parallel decisions are kept and specified. Ordering the units would
       cost two rotators per pair of units and a flip latency above 5 cycles.
     - model same_step, testbench cases
   * - 3
     - A threshold copy applied when column 0 of slot n + 1 enters S0 reaches
       columns 61 to 63 of slot n in S3, and the weight compare of the
       position retiring in slot n.
     - minor
     - Copies are tagged with their slot, every stage uses the copy of its own
       slot, and CONFIG_POSITION reports the slot.
     - testbench thresholds
   * - 4
     - With a freeze on an empty input FIFO, the last columns of the retiring
       position stay in S0 to S3 after the last flush word, so its last beats,
       ``retire_last`` and the weight never leave.
     - serious
     - Every stage has a valid bit. An input stall is a bubble that drains, an
       output stall a freeze.
     - testbench flush and stalls
   * - 5
     - The demapper is not reset with the core. After a core reset in
       mid-traffic a mid-position word becomes column 0, and every later
       position is decoded on the wrong rows and shifts.
     - serious
     - ``ingest_last`` marks column 63, and the ingest drops words through the
       first one after a reset. Groups holding positions from before the reset
       are not trusted, and positions 0 and 1 retire with ``fallback``.
     - testbench core_reset (reset at columns 0, 21, 56 and 63) and framing,
       model fallback
   * - 6
     - ASAP7 scan flops have no reset pin, and a synchronous clear does
       nothing behind a shut clock gate, so after a mid-traffic reset group 0
       keeps old checks and the weight is unknown from power-up.
     - serious
     - Synchronous clears with every gate forced open, groups cleared through a
       zero slide word, a reset of at least 16 cycles, handshake outputs forced
       low at once.
     - testbench core_reset with non-zero groups, four-state reset
       simulation, scan report
   * - 7
     - A reset edge in the capture cycle mixes old and default threshold bits,
       and counters read during a core reset show values from before it.
     - minor
     - Bundles sit in registers without reset that load only on the
       handshake. Counters read 0 while the core is in reset.
     - testbench apb_reset, core_reset and counters
   * - 8
     - A threshold write reaches the core at a slot that software cannot
       predict.
     - minor
     - As for 3. CONFIG_POSITION names the slot, and a testbench replays the
       model from it.
     - testbench thresholds with stalls
   * - 9
     - In scan shift the memory enables and addresses carry chain data, so the
       macros take random writes and the wrapper's assertion fires.
     - minor
     - Memory enables are low while ``scan_en`` is high, the macro clock gates
       ignore ``scan_en``, and the assertion is off in ``scan_mode``.
     - scan shift simulation
   * - 10
     - Eight macros packed into the middle third, with two groups and two
       units, put that third near 75% utilization and the outer thirds near
       34%, and leave a 7 um spine between halos.
     - serious
     - Pairs are spread beside groups 1 to G - 2, alternately on the north and
       south edges.
     - floorplan check (density per third after global placement)
   * - 11
     - A per-bit slide puts 512 wires across every group boundary, which with
       the unit buses and memory words fills every usable track beside a
       macro.
     - serious
     - The slide moves one 64-bit word per boundary, and every boundary has a
       track budget in the specification.
     - global route track budget
   * - 12
     - The inventory gives about 34,000 instances for U = 3 and 40,500 for
       U = 4, so the rule of the count nearer 48,000 picks U = 4, whose ten
       macros do not fit the middle third.
     - serious
     - Both are synthesized and the rule stands. The macros are spread, and
       the outline is sized from the synthesized area of the chosen U.
     - synthesis of both in the runs table, floorplan check
   * - 13
     - The kit's flow bars the scan flops, the clock gates and the hold
       cells. Macro inputs are about 22 ps short of hold at FF behind a scan
       flop, and a per-bit reset clear would add about 3,000 cells.
     - serious
     - The flow frees ``SDFH`` and ``ICGx1`` on its own list. Hold buffers
       have their own budget of 3,000 to 4,500, and groups clear through the
       slide word.
     - hold buffer count
   * - 14
     - The macros' Liberty charges about 1.3 pJ per edge on each clock, more
       than the 3 mW assumed, and a column of sixteen slices joined only on
       M7 drops far more than 3% when fed at its ends.
     - serious
     - Macro clocks are gated by use, and 3 mW per macro is added to the
       Liberty power. The integration notes give each supply pin's current
       and require the chip to feed every slice edge.
     - power and IR, on the activity of testbench workload
   * - 15
     - Columns c and d of one row give a codeword of weight 6 for any shift
       formula. Three channel errors on column c's three bits make unit 3
       (thresholds 4, 2, 2) flip column d's three bits, which leaves six wrong
       bits, weight 0 and no fallback. 14,336 such words start at every
       position. The model's code check finds 26,624 words of weight 6 per
       position, this family included.
     - serious
     - Not fixed. Different rows per offset would give up the one row per
       group per step that allows one read port and one merged write per
       group. A staggered schedule keeps that, but a row arriving by the
       slide can then meet a live row in its east neighbour, which needs a
       staging word per group and a new retire order. This needs an
       architecture change with its own review.
     - model weight6, testbench cases
   * - 16
     - Two wrong bits of a position in columns 0 and 8 that share a check of
       its own group leave that check satisfied. Each still fails its checks
       in the next two groups, unit 3 at threshold 2 flips neither, and the
       weight of the position's own group is 0, so there is no fallback.
     - serious
     - The weight adds the bits that still fail two or more of the last
       unit's counted checks to the residual checks of the position's own
       group, saturating at 1023.
     - model paired, testbench cases
   * - 17
     - ``presetn`` asserted just before a ``pclk`` edge can clear part of a
       register. Unit 1's threshold 3 (default 4) can read 0 for one cycle,
       and the loop can copy it to live traffic, where it flips every bit on
       a failing check.
     - serious
     - Clears and clock-gate overrides use a second copy of the reset, passed
       through two more flops, so it asserts and releases synchronously. The
       asynchronous copy only forces the handshake outputs low, until both
       copies release.
     - testbench apb_reset and core_reset, timing of the reset copy as a
       synchronous path
