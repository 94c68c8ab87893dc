=============
Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. They worked concrete cases through the plan
step by step, recomputed its budgets and reported only faults they could show.
That review gave findings 1 to 14. A second review of the plan added cases 15
to 17. The revision of the code and schedule that fixes case 15 was reviewed in
the same way (18 to 20), the model's code check found case 21 in it, and the
change of the shift tables that fixes 21 had a review of its own (22 and 23).
Case 24 came from the layout of the revised code. Release 1.2 added the
counter CORRECTED_BITS as a functional ECO on the layout of release 1.1. Its
change plan was reviewed in the same way before the RTL patch was written (25
to 31), and cases 32 and 33 came from the ECO's layouts. Release 2.0 takes that
patch into the RTL as it stood. Its spare-cell groups were reviewed by a
reviewer who had no part in them, against the requirements, the plan and the
specification's floorplan and spare-cell sections, on placements and routes of
the flow with spares (cases 34 to 44). Release 2.1 makes FRAMING_ERRORS count
misframed positions as a metal-only fix on release 2.0's spares. A reviewer
with no part in it got the requirements, the specification's register and
spare sections and the fix's plan with its RTL patch and wiring table, and
worked the position boundary, resets, the snapshot, the spare flop's clock,
hold, scan, equivalence and the tie nets through them (cases 45 to 52).
Release 3.0 cuts the block's power. A reviewer with no part in its plan got
the requirements, the specification's power section and the planned cuts with
their RTL, and worked a memory access after its gate opens, read data of a
gated memory, merged updates to a gated row, scan, both resets with gates
closed, the enable paths at SS and the workload window through them (cases 53
to 59). Release 4.0 adds a grade with ``core_clk`` at 0.9 ns, signed off with
the 1.0 GHz grade on one new layout and the RTL of release 3.0. A reviewer with
no part in its plan got the requirements, the specification and the plan, and
worked counter reads after each event and reset, a core reset with counts in
flight, the flip latency and the merge, scan, the gate enables, hold and the
constraints of both grades through it (cases 60 to 64). Release 4.1 mends
three faults found in release 4.0 after its release: handshake outputs that
moved between clock edges at a reset, a ``shift`` mode that did not time the
flops behind clock gates, and a clock-tree check looser than the skew limit
(cases 65 to 67). Case 68 came from the first layout of that fix. Release 4.2
mends one fault found in release 4.1 after its release: a ``retire_last`` beat
transferred on the second rising edge after ``core_rst_n`` falls got no
``fallback`` pulse (case 69). Every fix below is
part of *Flip decoder specification*, *Flip decoder interface*, the
integration notes or the fix's plan, *Framing errors by position (release
2.1)*, and the last column names the run that covers each case.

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
       zero slide word, a reset of at least 16 cycles, handshake outputs low
       from the clearing edge.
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
       position.
     - serious
     - Fixed by the revised code: a column meets different rows at its three
       offsets, each group keeps one active row per step for the units, and
       the units take their columns in a rotated order inside each block.
       Rows 18 and 21 complete the fix.
     - model code check, model and testbench case weight6 (corrected)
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
   * - 18
     - With rows and shifts both linear in the block, one bit in each of eight
       columns meets every check twice, a codeword of weight 8 (35,840 per
       position with the old shifts q_i(2a + 1)). Four channel errors on half
       of it can retire as eight silent ones.
     - serious
     - The shifts come from tables chosen by the model's search, which fails
       on any 4-cycle and on any codeword of weight 8 or less over one, two
       and three positions.
     - model code check (fails on the old shifts), model and testbench case
       weight8 (flagged)
   * - 19
     - If unit U took a rotated order, retire would have to reorder a block in
       one block of storage, and a later block's column overwrites an unsent
       one (block 1's column 14 over block 0's column 6, U = 3).
     - minor
     - The code is defined by unit U's order, so unit U and retire run in
       column order with no reorder buffer. The ingest, which takes columns as
       they arrive, writes groups 1 and 2 through a second write port, and
       both ports XOR into one word when their rows meet.
     - testbench merge (ingest and units 1 and 2 on one row of groups 1 and 2
       in one step, counted), flush and workload; model case ingest_merge
   * - 20
     - At step 63 the memory read is for the next step, whose pair owner is
       the next slot's unit. Decoded from the current owner it reads column k
       instead of k + 1, or nothing when the ingest hands the pair to unit 1.
     - minor
     - Each memory's read address, read enable and clock gate are decoded from
       the owner of the step being fetched.
     - model schedule and pipeline checks (fail on the current owner),
       testbench boundary (bubbles and freezes at steps 63 and 64, counted)
   * - 21
     - With shifts that depend on the block only, columns X_j = 8a + ((C +
       (3 - j)(a' + 1)) mod 8) and Y_j = 8a' + ((C + (3 - j)(a + 1)) mod 8) of
       positions t + j, j = 0 to 2, give a codeword of weight 6 for any table,
       14,336 per position. Three channel errors on the higher block's half
       retire as six silent bits.
     - serious
     - The shifts depend on the whole column: s_1(c) and s_2(c) are 64-entry
       tables, built to avoid every 4-cycle and checked for codewords of
       weight 8 or less over one, two and three positions. Each agent rotates
       by its own column's shift.
     - model code check (family check fails on any block-only table), model
       and testbench case light6 (corrected)
   * - 22
     - The cost statement counted 18 rotators. Offset 0 needs none, so U = 4
       has 15 (5 to align, 8 to rotate back, 2 in the ingest).
     - minor
     - The specification's size table counts 15.
     - synthesis cell count (run r07)
   * - 23
     - One shift decode per agent cannot serve both the S2 and the S4
       rotators, which need the shifts of columns two steps apart in the same
       cycle. A rotate-back with the S2 step's shift puts mask bit j on the
       wrong check.
     - minor
     - Each rotator registers its own shift, decoded from the column of the
       stage it serves (S1 for the align, S3 for the rotate-back).
     - model pipeline check (fails on a shared decode), every testbench run
   * - 24
     - Per-column tables with values up to 15 need four rotator levels. With
       them the detailed route left 31 violations at the two memory edges of
       the gap at the middle of the core (run r07).
     - serious
     - The tables keep every value below 8, so each of the 15 rotators has
       three 2:1 levels. No such table from seeds 0 to 95 is free of
       codewords of weight 10 over both two and three positions, so the
       lightest codewords have weight 10, against 12 with values up to 15.
       Five errors on half of one can retire silently (144 of 1,764 halves
       with U = 3, 224 with U = 4), which the error-rate run counts.
     - model code check and deep search, case light10, run r07
   * - 25
     - The plan left the ECO's new flops off the scan chains. About 210 flops
       would then be untestable, where the specification leaves only the
       synchronizers' first flops out.
     - serious
     - The new flops are scan flops. Each joins its clock's chain just before
       the chain flop nearest to it, so that no port, chain end or existing
       link order changes, and the ECO writes its own chain report.
     - scan shift simulation through every chain of the ECO layout
   * - 26
     - The new flops join gated clocks that were balanced when the tree was
       built (unit U's S4 gate from 262 to 326 sinks), and repair does not
       touch clock nets, so the arrival at the existing S4 to S6 flops could
       move unseen beside the worst setup path and the FF hold margin.
     - moderate
     - Release 1.2 did not spread the load over the leaves as planned. Its 64
       new S4 flops hang on new leaf buffers fed from the S4 gate's first clock
       buffer, and the hold loss came as foreseen. The capture clock of a
       scan link of release 1.1 in unit 4 (``aligned_q[21]`` to
       ``decision[15]/SI``) became later, and hold at FF fell from +9.8 ps
       (run r11) to +4.2 ps (run r12). The worst clock slew rose from 36.8 to
       56.2 ps against its limit of 60 ps, and the spread of the ``pclk``
       flops from 3.9 to 11.3 ps. In release 2.0 the counter's flops are part
       of the RTL, so the clock tree is built with them from the start.
     - release 2.0 layout (run r13), sign-off (clocks, slack), clock-tree
       check at SS and FF
   * - 27
     - The plan said the copied cones get new names. A renamed word-10 hold
       register would fall outside the crossing rule for
       ``u_loop.g_status*hold`` and show as an unqualified crossing.
     - moderate
     - Registers keep the names that synthesis gives them in the patched
       netlist, and only gates and nets get new names.
     - ECO sign-off (crossings, equivalence)
   * - 28
     - A 13-bit amount register loaded when ``retire_ready`` is high puts the
       450 ps input port in front of a 13-bit multiplexer and a 13-bit OR
       for its clock gate.
     - minor
     - A one-bit add flag is registered beside the other events, and the
       counter adds the pending count on the next edge, when the pending
       register cannot change.
     - ECO sign-off (slack), testbench run corrected_bits
   * - 29
     - The plan's "two edges after the transfer" did not say which edge, and
       FALLBACKS counts the registered pulse one edge later than
       POSITIONS_RETIRED, so a snapshot can hold a position in one and not
       the other.
     - minor
     - The interface states the edges: POSITIONS_RETIRED and CORRECTED_BITS
       on E + 1, FALLBACKS on E + 2, and what a snapshot on each edge holds.
     - testbench counter reads in every run
   * - 30
     - The plan said accesses to 0x31 to 0x33 complete with ``pslverr`` 0, but
       a write there addresses FRAMING_ERRORS, which is read-only, and three
       statements of the interface still ended the map at 0x30.
     - minor
     - The interface gives reads of 0x31 to 0x33 as FRAMING_ERRORS with
       ``pslverr`` 0, writes there as ``pslverr`` 1, and 0x35 to 0xFF as
       errors.
     - testbench run corrected_bits (every byte address 0x2C to 0x3C)
   * - 31
     - Restarting the running count on ``s5.column == 0``, as the weight does,
       adds load to the decode that feeds the worst setup path (``u_retire.weight_s6``).
     - minor
     - The restart takes the FIFO's own column-63 decode at a push, kept
       across bubbles by a flag register, so that the step words take no new
       load.
     - ECO sign-off setup paths to ``weight_s6``
   * - 32
     - The 13-bit add of the pending count across the 32-bit counter, with
       the counter's clear behind it, missed setup by 21 ps at SS after the
       ECO's repair, which may change only the patch's own cells.
     - moderate
     - The counter's next value is summed a cycle ahead into a register of
       its own; the RTL writes it with a parallel-prefix carry tree, which
       synthesis maps as it chooses. The pending count is loaded at least
       one edge before the sum that the add takes, and an assertion checks
       the sum at every add.
     - ECO sign-off (slack), assertion in the counters in every testbench run
   * - 33
     - Unit U's four counts crossing the core into retire's S6 sum of five
       operands missed setup by 272 ps at placement, before repair, and a
       pending register beside the counter, loaded from the running count
       across the core, missed by 200 ps there and its wires crowded M6 over
       the memories so that the ECO's route did not close.
     - moderate
     - Retire registers the column count in S6 and adds it to the running
       count at the push. The pending register loads the count on the edge
       after the column-63 push, from a registered load flag, and only its
       outputs cross the core, into the counter's sum a cycle ahead.
     - ECO sign-off (slack), testbench runs (counter reads in every run,
       run corrected_bits)
   * - 34
     - The scan shift check compares the chain report with every scan flop of
       the netlist, and the 108 spare flops are on no chain, so it refused
       every netlist with spares ("report and netlist differ (0 and 108
       flops)", on a netlist after the clock tree).
     - serious
     - The check leaves a flop out only while its name has the spare prefix
       and its SE and SI sit on its group's tie net. A spare that a fix links
       must then be in the chain report.
     - scan shift on the routed netlist (run r13), with a planted fault that
       puts spare_00_flop0's SE on the scan enable
   * - 35
     - Nearly every register of the units, check groups and retire is clocked
       through a gate (97 to 100%), but the spare flops run from the root, so
       a spare cannot stand in for such a register without a hold mux. A group
       has the gates for one, and there is no spare clock gate.
     - moderate
     - The specification gives the hold mux that stores the complement
       (AOI22 and an inverter), the second bit from the neighbouring group's
       gates, and moving the clock pin onto the stage gate's leaf net as the
       metal change. A larger group would take the spares over 2% of the
       cells; a spare gate with no sinks on the tree was not tried.
     - specification (Using the spares); the first metal-only fix
   * - 36
     - The distance bound holds for the cells in a pair's channel only in a
       straight line across a macro, on M5 and M6; staying on M2 to M4 they
       lie 26.5 to 28.5 um from a group. With groups legalized by detailed
       placement, the bound of 22 um was missed by 0.19 um.
     - moderate
     - Groups are fixed in the free row span nearest their point, the bound
       is 23 um from the derivation, and the specification states the
       channel's reach on M2 to M4. A group inside a channel would take the
       read registers' rows and the macros' pin access.
     - floorplan check in CI, spare check on the routed layout (run r13)
   * - 37
     - The density rule counted only the units' and retire's registers, so the
       counters (430 to 510 registers in a bin) had one group, and a bin of
       533 registers got the same two groups as one of 104.
     - moderate
     - The counters' registers are counted too, and a bin of 300 or more
       takes three groups.
     - floorplan check's list of dense bins (run r13)
   * - 38
     - The spare flops take clock leaves of their own, because their
       neighbours are gated: 103 more clock buffers (+18.6%), 6.3% more clock
       wire and about 0.54 mW at SS, on a tree built with and without them.
     - moderate
     - Kept, because a fix then changes no clock wire; the specification
       gives the cost, and the power figure of the release includes it.
     - power and clock figures of run r13
   * - 39
     - The spare flops see their clock up to 9 ps later than their
       neighbours at FF, so a scan link into one, which has no gate on it,
       loses that much hold.
     - moderate
     - The specification says where a link into a spare comes from, that it
       may run through the group's buffer, and that the fix is timed at FF.
     - release 2.1: the link into ``spare_07_flop0`` comes from ``hold[31]``,
       whose leaf is no earlier, and holds +10.2 ps at FF (run r15, case 50)
   * - 40
     - No fix has been made on the spares, and no sign-off configuration holds
       the base layers (``[frozen]`` with ``base_layers``).
     - moderate
     - Release 2.1 is the first metal-only fix, with ``[frozen]`` keeping
       ``base_layers``, pins, pin order and outline, and a mask comparison
       that fails on a change at M1 or below.
     - sign-off of release 2.1 (run r15)
   * - 41
     - The placement checks released every fixed standard cell after
       legalization, the spares included, and 20 spare cells moved by up to
       0.27 um by the global route's repair.
     - minor
     - Only the read registers are released; the floorplan check fails a spare
       that is not fixed.
     - floorplan check in CI, spare check on the routed layout (run r13)
   * - 42
     - The specification gave a tie net as 3.5 um and 17 fF; routed, they are
       6.2 um on average, 11.5 um at most, and 49 of 54 use M4.
     - minor
     - The specification gives the routed figures.
     - specification (Spare cells)
   * - 43
     - Six of 594 spare outputs have no free M2 track over their pin in a
       trial route, against 0.27% of the same cells in the logic.
     - minor
     - Listed in the specification; a fix there moves the blocking wire.
       Blockages over the spare pins were not tried.
     - none
   * - 44
     - The specification did not say what size of fix the spares serve, while
       the one functional change so far added 1,269 cells.
     - minor
     - The specification states that the groups serve fixes of a few gates
       and one or two register bits within about 20 um, and that larger
       changes take new base layers.
     - specification (Using the spares)
   * - 45
     - The bench, its model and the Python model still counted every
       misframed word: a one-word slip in position 5 read FRAMING_ERRORS 5
       where the model expected 6, and the sign-off's bench, gate simulation,
       coverage and mutants failed on the patched RTL.
     - high
     - Patches of the bench and both models keep one bit a position, set by
       its first misframed word and cleared on column 63 and by a core reset,
       with directed tests of the rule's cases.
     - bench and gate simulation of the patched copy (run r15), the patched
       model's decoder tests
   * - 46
     - The patched RTL opened the counters' input gate on the new event alone,
       while the unchanged layout opens it on every misframed word, built
       from the ingest's copy of ``advance``. With the counters' copy low and
       the ingest's high, the two enables differ, so the sign-off's ``equiv``
       and ``rtl`` failed on ``corrected_q`` and ``event_q[4]`` and the
       equivalence checker found no register relation.
     - high
     - The RTL names the misframed word on the gate's enable beside the
       events, as the layout does, and the counters form the new event.
     - sign-off ``equiv`` and ``rtl``, equivalence of the routed netlist
       (run r15)
   * - 47
     - The sign-off pairs registers by name, so ``spare_07_flop0`` and the
       RTL's ``position_misframed`` had no partner and ``event_q[4]`` could
       not be proved. Renaming the spare would count as a cell removed and
       one added.
     - high
     - The equivalence reference is the patched synthesis with that flop
       named after the spare; for ``rtl`` the register is listed under
       ``[[retimed]]``.
     - sign-off ``equiv`` 6 of 6 and ``rtl`` 7 of 7 (run r15)
   * - 48
     - The fix's own path check held ``scan_en`` at 1 in shift, which closes
       the clock gates to the timer, listed the chain link into the spare as
       untimed and passed.
     - moderate
     - Shift is timed with ``scan_en`` free, and a changed net that no path
       crosses fails unless it is a tie net or a scan enable; a planted hold
       uncertainty fails the check.
     - ``eco-paths`` at SS and FF in both modes, ``eco-paths-test`` (run r15)
   * - 49
     - The mask comparison that the ECO's checks call was not in the
       repository.
     - moderate
     - Committed, with its self-test and planted M1 and M5 boxes.
     - ``eco-masks-test`` (run r15)
   * - 50
     - The new link ``hold[31]`` to ``spare_07_flop0/SI`` is the block's worst
       hold path at FF, +10.2 ps in both modes against release 2.0's +11.6 ps,
       because variation on the two leaves takes most of the 0.1 to 0.4 ps
       that the spare's clock is early.
     - minor
     - Kept: it meets hold and release 1.1's +9.8 ps. The group's buffer
       would add margin but is the last one a later fix has there.
     - sign-off slack at FF, ``eco-paths`` (run r15)
   * - 51
     - The ``& rst_sync_n`` term of the register's next state cannot be seen
       at the ports: ``aligned`` falls on the reset's first edge, so the bit
       clears one edge later with no take between. A mutant without it ran 6
       million cycles clean.
     - minor
     - Kept, because the layout reads the counters' gated event ``_14024_``
       and the RTL must equal it; a mutant of that term cannot be killed and
       is listed as such.
     - mutants of the patched RTL (run r15)
   * - 52
     - The plan cited the interface's register section under a wrong title,
       and the specification cited the plan by its folder.
     - minor
     - Both cite by title.
     - documents
   * - 53
     - A unit's check row bank and its flag had no reset and its gate was not
       opened by the reset. A bank left nonzero by power-up or scan with its
       flag low never reloads while the rows stay zero, so the unit counts
       checks that are not there: forced so at 60 ns, the cases run gave 22
       wrong beats and false fallbacks, also after a core reset.
     - high
     - The reset opens every bank's gate and sets its flag, so the first valid
       step loads every bank. A closed bank must hold a zero row, which the
       RTL asserts.
     - ``bank-powerup`` and its planted fault without the reset term, the
       bank assertion, ``gating-check-test`` fault bank-flag, the sign-off's
       gatesim from random and all-ones starts (runs r17, r18)
   * - 54
     - The new enables sit on S4 paths: a unit's 64-bit OR of its flip mask,
       routed to up to three groups and five pairs, ahead of a row or write
       gate's ENA, which its setup makes earlier than the row flops' D. The OR
       also loaded the mask flops that start the block's worst path.
     - moderate
     - The mask is reduced by quarters in S3 into four flops, so an enable sees
       an OR of four. The setup slack of each kind of gate enable is reported
       apart by the timing summary.
     - ``timing-summary`` gate enable rows (run r17)
   * - 55
     - The row check compared only the update with zero, so a row enable
       without the slide passed it, and cut 3 had no check. Mutants that leave
       a gate open cost only power, so no bench can kill them.
     - moderate
     - The row check compares what the write would store (the slide word at
       block 7) with the held row, a closed bank must hold zero, the workload
       must hold writes in every pair and in every group that units write,
       so an enable stuck open fails it too, and four planted faults must
       fail. The sign-off's mutants that leave a gate open (survivor 104,
       ``update_any | slide`` stuck at 1) or drop the banks' reset term
       (survivor 24) cannot be seen at the ports, and these two checks kill
       them.
     - ``gating-check``, ``gating-check-test``, ``bank-powerup-test`` (runs
       r17, r18)
   * - 56
     - The saving rests on the workload's error rate and default thresholds.
       With many flips (the merge run) most decision writes are taken again.
     - minor
     - The power section names the workload behind the figure and gives the
       merge run's power. The grid is release 2.1's, which signed off at the
       higher power.
     - ``make power POWER_RUN=+test=merge`` on the final layout (run r17)
   * - 57
     - The macro wrapper checks a read and a write of one address only for
       writes that are taken, so skipped writes lost that check.
     - minor
     - ``fd_memory_pair`` asserts it for every decision write.
     - ``gating-check-test`` fault same-column (run r17)
   * - 58
     - The gating check expected twelve reports whatever UNITS is, and counted
       every step of groups 1 and 2 as held although the ingest's row is
       still written there.
     - minor
     - The count follows UNITS, and held writes are counted per row from the
       row enables.
     - ``gating-check`` (run r17)
   * - 59
     - The specification did not list the bank gates among the clock gates,
       nor say that the reset opens them or that the four-state check does
       not cover them.
     - minor
     - Clock gating and scan, and Resets, say so.
     - documents
   * - 60
     - The documents of the plan (commit 49b751b) still give ``core_clk`` as
       1.0 ns and bound every crossing and asynchronous input at 1.0 ns, and
       the interface lists a 1.0 ns period and a 1.0 ns bound for both reset
       ports, while the fast configuration signs off 0.9 ns and a bound of
       0.9 ns. The constraints and the fast configuration cite a section
       *Speed grades* that the specification does not have. The minimum reset
       of 16 cycles is given as 16 ns, which at 0.9 ns is 14.4 ns. The
       integration notes name the mode constraints ``flip_decoder_func.sdc``
       and ``flip_decoder_shift.sdc``, which the view rule now writes once
       for each period.
     - moderate
     - The specification takes a section *Speed grades* with both periods and
       bounds, and states the minimum reset as 16 cycles (14.4 ns at 0.9 ns,
       still more than one ``pclk`` period, which the loop's reset rule
       needs). Clocks and modes, the interface's port table and the
       integration notes' view list give both grades.
     - documents
   * - 61
     - Only the workload run is simulated at 0.9 ns, for power. The fast
       configuration runs the bench at the design description's 1.0 ns ("the
       runs applied 1.0 ns"), as the 1.0 GHz one does. At
       ``+period_ns=0.9`` eleven runs of the locked testbench pass, but
       core_reset stops at its watchdog (60,000 ns). Its waits after each
       reset in traffic are in ns, so each takes 64 more words at 0.9 ns.
       After the reset at column 63, 575 words are left (767 at 1.0 ns), all
       are taken before the sink stops, the output FIFO never fills and the
       wait for 20 more ingest stalls never ends.
     - moderate
     - The locked testbench counts the core reset run's waits in ``core_clk``
       cycles, so the run takes the same words at both grades. ``make
       signoff`` runs every bench run at 0.9 ns (``make bench-fast``).
     - ``make bench-fast`` (12 of 12 runs pass), ``bench-fast-test`` (run
       r22; in runs r20 and r21, before the bench counted cycles, core_reset
       failed)
   * - 62
     - The chip's feed in the integration notes is release 3.0's at 1.0 GHz,
       91.8 mA a net and at most 114 mohm to every line of the column. At
       0.9 ns the workload takes 67.36 mW and each net 96.2 mA, so a chip built
       to 114 mohm drops 10.97 mV, beyond its share of 10.5 mV. The block's own
       drop rises to 8.58 mV (1.23%), still within its 1.5%.
     - moderate
     - The integration notes give the 0.9 ns grade's currents and feed: 96.2 mA
       at an inner line and at most 109 mohm to it, and up to 3.47 mA of
       ``VDD`` on one pin pair (5.93 mA where two north edges meet). A chip fed
       for release 2.0 or 2.1 (104 mohm) serves both grades. ``make signoff``
       regenerates the figures from the fast run.
     - ``make supply-feed`` on the fast configuration's IR analysis,
       ``supply-feed-test``
   * - 63
     - After an APB reset the first reads of a counter return the last
       snapshot from before the reset, however long the reset lasted, while
       the interface bounds every counter read to a snapshot at most 10
       ``pclk`` cycles old. The snapshot and its valid flag are kept through
       an APB reset, and the loop's request starts two edges after the
       release, so the first
       new snapshot arrives 6 ``pclk`` cycles after ``pready`` returns. After
       a 2 us APB reset, both stall counters read in those cycles were
       2,086.5 and 2,116.5 ns old at 0.9 ns (2,136.7 and 2,166.7 ns at
       1.0 ns). The value is whole and never goes back.
     - minor
     - The RTL is frozen, so the interface states the exception: a read whose
       setup phase ends within 6 ``pclk`` cycles of ``pready`` returning may
       return the last snapshot taken before the APB reset. Reads in the
       cycle after an event and after a core reset meet the bound (97.2 ns at
       most at 0.9 ns).
     - ``make snapshot-age`` at 0.9 and 1.0 ns (fails with
       ``SNAPSHOT_ARGS=+stale_pclk=0``), ``snapshot-age-test``
   * - 64
     - The timing summary reports the enables of the row, decision write and
       bank gates (+124.1, +134.3 and +161.5 ps at SS at 0.9 ns), but the
       worst gate enables are elsewhere, all from ``retire_ready``: the
       counters' input gate at +84.1 ps, through the stall and retire events,
       the retire pulse gate at +118.4 ps and the output FIFO's control gate
       at +119.5 ps. All meet the target of 45 ps, but the plan's figures
       for the gates do not show them.
     - minor
     - Every kind of gate enable (38 kinds) is reported and held to 45 ps at
       SS, and its hold at FF (worst +76.3 ps, the input FIFO's control gate).
       No gate enable has an exception or multicycle path.
     - ``make gate-enables`` at SS (0.9 and 1.0 ns) and FF,
       ``gate-enables-test``
   * - 65
     - The handshake outputs were ANDed with the reset synchronizer's first
       copy, which clears at once when the reset port falls. A core reset
       700 ps after an edge in the 1.0 GHz grade dropped ``ingest_ready`` and
       ``retire_valid`` about 300 ps before the next edge, inside the
       neighbours' 400 and 450 ps output budgets, and cut a running
       ``fallback`` pulse into a runt. ``pready`` did the same at an APB reset
       between ``pclk`` edges. A neighbour that is not reset could take such a
       change in some of its registers and not in others.
     - serious
     - The four outputs are ANDed with the synchronous copy ``rst_sync_n``
       alone, so they fall after the second rising edge after the port falls
       and are 0 from the third, on which the registers clear. A transfer on
       the first two edges is lost with the reset. The first copy and its test
       bypass are gone. Before the first edges of power-up these outputs are
       undefined, which the interface states.
     - testbench (locked; 8 of 12 runs fail on release 4.0's RTL, 12 of 12
       pass at 1.0 and 0.9 ns), ``make reset-edges`` at 0.9 and 1.0 ns and
       ``reset-edges-test`` (fails on release 4.0's RTL), runs r22 and r25
   * - 66
     - ``shift`` held ``scan_en`` at 1 by case analysis. The kit's clock gate
       then passes no clock edge in the timer (its CLK to GCLK arc is
       disabled with SE constant), so every flop behind a gate, nearly all of
       them, had no clock in ``shift``. Chain links into and out of gated
       flops, chain ends at gated flops and the ``scan_en`` tree were timed in
       no mode, and the ``shift`` figures rested on the few ungated flops.
     - serious
     - ``shift`` leaves ``scan_en`` free. It reaches flops of both clocks,
       and a tester input timed against both would need a crossing bound
       beyond the locked 1 ns, so it is bounded like the resets, within one
       ``core_clk`` period to every load, with its hold false: the tester
       changes it only between shift and capture, away from the clock edges.
       The layout builds the scan-enable tree to that bound.
     - sign-off ``shift`` mode in both configurations, runs r22 to r25
   * - 67
     - The clock-tree check held skew at the flip-flops to 10% of the period
       (90 ps at 0.9 ns, 100 ps at 1.0 ns), while the specification allows
       35 ps at SS in both grades. The sign-off has no skew limit of its own,
       so a tree of 60 ps would have passed.
     - moderate
     - The check takes its limit in ps, 35 ps, at SS and at FF. The first
       layout after the fix failed it (39.4 ps), and the tree builder's
       limit fell from 30 to 25 ps, which leaves it no room for skew on
       purpose.
     - ``make clock-tree`` at SS and FF, ``clock-tree-test`` (fails at 10 ps),
       runs r22 and r25; the sign-off's skew 22.7 ps
   * - 68
     - With the handshake outputs on ``rst_sync_n`` alone, they are unknown at
       power-up until the second rising edge of their clock after the reset
       port falls. The shortest reset, 16 ``core_clk`` cycles, may hold only
       one ``pclk`` edge, and ``pready`` is then unknown for up to 10 ns after
       the release. The four-state check found ``pready`` unknown at 20 ns
       after a release at 16 ns. It held both ports low from time 0, which the
       simulator takes as no fall, so the synchronizer cleared only at the
       first edge.
     - moderate
     - A power-up reset must also span two rising edges of its own clock (up
       to 20 ns for ``presetn``), as the specification and the integration
       notes state. The four-state check lets both ports fall from unknown and
       holds ``presetn`` for two ``pclk`` edges.
     - ``make four-state`` and ``four-state-test`` (``pready`` unknown after an
       APB reset of one ``pclk`` edge), runs r22 and r25
   * - 69
     - ``fallback`` was ANDed with ``rst_sync_n``, which asserts on the second
       rising edge after ``core_rst_n`` falls, while ``retire_valid`` still
       stands before that edge. A ``retire_last`` beat transferred on it left
       its position whole, and the pulse register loaded on the same edge, but
       the gate held ``fallback`` at 0. Positions 0 and 1 after a core reset,
       and any position over FALLBACK_THRESHOLD, then reached the deframer as
       decoded and never reached the soft decoder.
     - serious
     - ``fallback`` is the pulse register alone. A ``retire_last`` beat
       transferred on the first or second edge after the fall gets its pulse,
       and the clear on the third edge ends the pulse of the second, so
       ``fallback`` is 0 from the fourth edge and, at power-up, undefined
       until the third, which the 16-cycle reset holds.
     - testbench (locked; lets that pulse run to the third edge),
       ``make reset-edges`` at 0.9 and 1.0 ns (the beat of position 0 held by
       ``retire_ready`` and moved on the second edge, with the fall 0.3 and
       0.8 of a period after an edge; fails on release 4.1's RTL) and
       ``reset-edges-test`` (the old gating planted), runs r26 and r27
