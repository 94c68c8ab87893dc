======
Status
======

Release 4.2 (commit 4c3def5, runs r26 to r28) mends one fault of release 4.1 on one new layout, signed off in both grades.
``fallback`` was ANDed with the reset copy that asserts on the second rising edge after ``core_rst_n``
falls, while ``retire_valid`` still stood before that edge, so a ``retire_last`` beat transferred on it
got no pulse and its position never reached the soft decoder. ``fallback`` is now its pulse register
alone, and the clear on the third edge ends that pulse. The new synthesis spread the check groups
mirrored in global placement, and the global route overflowed (run r26). The flow now anchors a share
of the first and last groups' registers on their zones while the cells are spread, and its routed ECO
gives every clock gate enable 50 ps of hold at FF, because the first sign-off of the new layout read
the retire pulse gate's enable at +32.8 ps against the own check's 45 ps. The block takes 68.2 mW at
0.9 ns and 65.2 mW at 1.0 ns, with setup at SS +103.3 and +203.3 ps and a skew of 34.4 ps.

Release 4.1 (commit a7c5e91, run r25) mended three faults of release 4.0 on one new layout, signed off in both grades.
The handshake outputs fell between clock edges when a reset port fell, because they were ANDed with the
reset synchronizer's first copy; they now take the synchronous copy alone, change only after a rising
edge of their clock and are 0 from the edge on which the domain's registers clear. ``shift`` held
``scan_en`` at 1, which left every flop behind a clock gate without a clock in the timer; it now leaves
``scan_en`` free and bounds it like the resets. The clock-tree check allowed 10% of the period as skew;
it now holds the specification's 35 ps, and the tree builder's skew limit fell from 30 to 25 ps to meet
it on the new layout. Runs r22 to r24 found and closed the faults that these changes brought out. The
block takes 68.1 mW at 0.9 ns and 65.1 mW at 1.0 ns, with setup at SS +72.8 and +172.8 ps and a skew of
22.7 ps.

Release 4.0 (commit 3ae5bf5, run r21) adds a speed grade with ``core_clk`` at 0.9 ns to the 1.0 GHz grade, on one new
layout that is signed off in both: ``signoff/flip_decoder.toml`` at 1.0 ns and
``signoff/flip_decoder_fast.toml`` at 0.9 ns, which share ``signoff/flip_decoder_common.toml``. The
constraints take the grade's period from ``CORE_PERIOD``, and the layout is built at 0.9 ns. The RTL is
release 3.0's, frozen at commit 8f32500. Run r19 timed release 3.0's layout at 0.9 ns (setup +9.5 ps at
SS, 35 endpoints under the 45 ps target, none failing) and laid release 3.0's RTL and floorplan out at
0.9 ns (+82.5 ps, none under the target). Run r20 judged each kind of fix: synthesis and the layout's
repairs at 0.9 ns sized and swapped the cells on the short paths, and no change of the RTL, the
floorplan or the clock tree settings was needed. The block takes 67.4 mW at 0.9 ns and 64.4 mW at
1.0 ns, with setup at SS +82.5 and +182.5 ps.

Release 3.0 (run r18) is a new implementation of the whole block whose RTL, frozen at commit 8f32500,
takes release 2.1's framing rule and three power cuts. Run r16 broke release 2.1's power down on its
routed layout and found 5.6 mW of memory writes that store the word already held. The cuts skip those
writes, hold check rows that would not change and gate the units' check row banks, and the clock tree
is built with a skew limit of 30 ps and hold is repaired with the kit's hold buffers. The block takes
64.2 mW at TT on the workload against release 2.1's 70.7 mW, with setup at SS +109.5 ps. Run r17
gives each cut alone and the layout choices, run r18 the release's figures, which the README's targets
table lists.

Release 2.0 (commit 8a0d76b, run r14) is a new implementation of the whole block from the RTL frozen at
commit f5d3350, which takes release 1.2's CORRECTED_BITS patch into the RTL as it stood. Its first
layout (run r13, commit a8a592d) passed the sign-off, but its Liberty views lay up to 1.14 ps from flat
timing, beyond the own check's 1 ps. The model lumps each port net at its pin, and the port nets at the
timed ports reached 39 um. The flow now fixes each port's buffer and a root buffer on each clock port
beside the pin and holds the port nets from repair, and the block was laid out again in run r14. The
record of that run gives the cause, the fix and the figures.

Release 2.1 (commit 46a0bd5, run r15) makes FRAMING_ERRORS count misframed positions, as a metal-only fix
on release 2.0's routed layout. Eight spares of group 07 are wired to 15 nets on M2 to M5, and no cell is
added, removed, moved or resized; the masks of V1 to M5 change. Main's RTL, testbench and flow stay
release 2.0's, and the change is a set of patches and a wiring table in ``eco/framing`` that ``make
signoff`` applies after signing release 2.0 off. *Framing errors by position (release 2.1)* gives the
plan and the run record r15 the figures, which the README's targets table lists.


Release 4.2
===========

Release 4.2 was built by ``make signoff`` from a clean checkout of commit 9f56caf, in an empty build
folder beside the locked limits (run r28, 53 min). Both configurations passed every check but
``record``, and every own check passed. ``signoff run ... --record`` of both configurations on the
working build of run r27, whose final DEF run r28 reproduces byte for byte, gave SIGNOFF PASS (28
passed each) and wrote ``runs/signoff.csv`` at commit 1f60b5c, which changes nothing else. ``signoff
run ... --release`` of both configurations on run r28's build at that commit gave SIGNOFF PASS. The
release commit 4c3def5 (tagged ``v4.2``) changes documents only. The results are in run records r27
and r28.

Besides release 4.1's own checks, the reset-edges check holds the ``retire_last`` beat of position 0 or
1 at the port while ``core_rst_n`` falls, moves it on the second edge and requires its ``fallback``
pulse, with release 4.1's gating planted as a second fault.


Release 4.1
===========

Release 4.1 was signed off from a clean checkout of its commit a7c5e91, in an empty build folder beside
the locked limits, with ``make signoff`` (exit 0, SIGNOFF PASS with 29 passed in each configuration,
every own check passing, 52 min) and ``signoff run ... --release`` of both configurations on the same
build (SIGNOFF PASS each). The results are in run record r25, whose final DEF equals the working build's
of run r24 byte for byte. ``runs/signoff.csv`` held both configurations' rows, written with ``--record``
on the working build of run r24: the bound on ``scan_en`` adds excepted endpoints in ``shift``.

Besides release 4.0's own checks, ``make signoff`` now runs resets between clock edges at both periods,
the clock tree at the specification's 35 ps with its planted fault, the four-state reset from a real
fall of both ports with its planted fault (an APB reset of one ``pclk`` edge), and every run of the
bench at 0.9 ns, which now passes, since the locked bench counts the core reset run's waits in
``core_clk`` cycles.


Release 4.0
===========

Release 4.0 was signed off from a clean checkout of its commit 3ae5bf5, in an empty build folder beside
the locked limits, with ``make signoff`` (exit 0, SIGNOFF PASS with 29 passed in each configuration,
every own check passing, 51 min) and ``signoff run ... --release`` of both configurations on the same
build (SIGNOFF PASS each). The results are in run record r21, whose final DEF equals the working build's
of run r20 byte for byte. ``runs/signoff.csv`` holds the rows of both configurations, written with
``--record`` in run r20. The fast configuration holds the workload's power at 0.9 ns to 70.0 mW with a
goal on ``power_mw`` and runs the workload for power at 0.9 ns; both hold the block's IR drop to 1.5%.

Besides release 3.0's own checks, ``make signoff`` now runs the IR split and the supply feed of each
grade, the own power at both periods, every kind of clock-gate enable at SS at both periods and at FF,
the counter snapshot's age around events and both resets, and a core reset with counts in flight, each
with its planted fault. The hand-off views hold the resolved constraints of each mode at both grades.
CI runs the early sign-off of both configurations and the fast one's lock and design checks. The bench
at 0.9 ns (``make bench-fast``) ran beside ``make signoff``, because one of its runs failed for a reason
of the locked bench of the time (run r21).


Release 3.0
===========

Release 3.0 was signed off from a clean checkout of its commit 5d1d291, in an empty build folder beside
the locked limits, with ``make signoff`` (SIGNOFF PASS, 29 passed, every own check passing, 28 min) and
``signoff run signoff/flip_decoder.toml --release`` on the same build (SIGNOFF PASS). The results are
in run record r18, whose recorded figures equal the working build's of run r17 to the digit. The sign-off configuration holds the workload's power at 67.0 mW
with a goal on ``power_mw``, beside the block's 1.5% of IR drop.

Besides release 2.0's own checks, ``make signoff`` now runs the gating check on every bench run with
its four planted faults, the banks' power-up check with its planted fault, and the project's own power run of the
routed layout on the workload and on the merge run, with the refusal of activity under a wrong scope.
CI adds the gating check. ``eco/framing`` stays as the record of release 2.1 and is not built.


Release 2.1
===========

We signed release 2.1 off from a clean checkout of commit 46a0bd5, in an empty build folder beside the
locked limits, with ``make signoff``, which signs off release 2.0 and then the ECO
(``signoff/flip_decoder_framing.toml``), and ``signoff run signoff/flip_decoder_framing.toml --release``
on the same build. The results are in run record r15.

The ECO's own checks are those of release 2.0 on its netlist and views (scan shift through every chain,
four-state reset of the patched RTL and of the netlist, SLVT share, the clock tree at SS and FF, the
Liberty check, the IR split), and for a metal-only fix the worst path through every changed net at SS
and FF in both modes with its planted hold fault, the spare groups with the ones in use named, the ports'
cells, the abstract against release 2.0's, the mask comparison with release 2.0's GDS with its self-test
and planted M1 and M5 boxes, and equivalence of the routed netlist with the patched RTL after its
planted fault. CI runs the ECO configuration's lock, design and bench checks and the patched model's
decoder tests on the patched copies.


Release 2.0
===========

We signed release 2.0 off from a clean checkout of commit 8a0d76b, in an empty build folder beside the
locked limits:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make signoff``
     - 41 minutes
     - SIGNOFF PASS, 29 passed with the record against ``runs/signoff.csv`` among them, and every own
       check passed
   * - ``signoff run signoff/flip_decoder.toml --release``, on the same build
     - 15 minutes
     - SIGNOFF PASS with ``"release": true``

The own checks of that run are scan shift through every chain, four-state reset, SLVT share, the clock
tree at SS and FF, the Liberty check at SS, TT and FF with its planted fault, the split of the IR drop by
layer with its planted fault, the spare groups and the ports' cells of the routed layout, and
equivalence of the routed netlist with every compare point proved after its planted fault. The clean
build's final DEF equals the working build's, so the working build's figures are the release's.

From release 2.0 on, a change of the RTL needs a reason from a report, a review or a failing test.
``tb/pending`` holds only the locked row. The sign-off takes one list of open items, so
``signoff/pending`` is gone.


Checks
======

``make ci`` is the test command. It runs the following and ends with a line ``N passed, N failed``:

- the model's code and schedule checks
- the sign-off's lock, design, bench, coverage and mutant checks, and the lock and design checks of the
  0.9 ns configuration
- the gating check on every bench run
- synthesis and the layout through placement, the spare groups included
- equivalence of the placed netlist with the RTL
- the early sign-off of both configurations on the placed DEF
- the floorplan check with the spare groups, the ports' buffers and its planted faults
- the own checks of the placed design

``make`` builds every result from the committed files into ``build/``, the GDS and the hand-off views
included (``make views``, listed in *Integration notes*, Hand-off views). ``make signoff`` builds the
routed layout, runs the whole sign-off in both configurations and then the own checks on the routed
layout, and fails if any of them fails. Those checks are:

- scan shift through every chain, and four-state reset after its planted fault
- SLVT share
- clock skew at SS and FF, held to 35 ps after its planted fault, and insertion delay
- the Liberty views against flat timing, and the split of each grade's IR drop by layer, each after
  its planted fault
- the supply feed that a column needs in each grade (``make supply-feed``), after its planted fault
- the spare groups and the ports' cells of the routed layout (``make spare-check port-check``)
- equivalence of the routed netlist with every compare point proved (``make equivalence-final``, after
  its planted fault)
- the gating check on every bench run and the banks' power-up check, each after its planted faults
- every kind of clock-gate enable at SS at both periods and at FF (``make gate-enables``), the counter
  snapshot's age around events and both resets (``make snapshot-age``) and a core reset with counts in
  flight (``make reset-in-flight``) and resets of each domain between clock edges, with a
  ``retire_last`` beat moved on the second edge after the fall (``make reset-edges``), at 0.9 and
  1.0 ns, each after its planted faults
- every run of the bench with ``core_clk`` at 0.9 ns (``make bench-fast``), after its planted fault
- the power of the routed layout on the workload at 0.9 and 1.0 ns and on the merge run at 0.9 ns
  (``make power``), with the refusal of activity under a wrong scope

The GDS layer check runs whenever the GDS is written. ``make lef-compare REFERENCE_LEF=...`` compares
the abstract with another release's pin by pin, and ``make ir-grid`` estimates the drop of any stage's
grid before routing. A later functional ECO is defined in ``eco/`` and run with
``make eco-signoff ECO_NAME=...`` (*Functional ECO*).

The project needs the installed sign-off command ``signoff``, configured in ``signoff/``. Only its
verdict SIGNOFF PASS counts as signed off. The flow is OpenROAD-flow-scripts with the project's own
hooks in ``flow/``, and the synthesis, layout, simulation and equivalence tools and the steps they run
are listed in *Tools*.


Open points
===========

Each point names the run, and its commit, in which it was seen.

Layout
------

- The detailed route relies on the router's time limit of 2,400 s (``ROUTE_TIME_LIMIT``). Without it
  the router stopped on its own with 1,090 markers on M6 over memory pairs 1 to 3 on the first full
  layout of release 2.0, whose pins were placed anew (run r13, on a draft before commit 950ee5f, which
  added the limit). With release 1.2's pins the route closes well inside the limit, in 44 s of detailed
  routing (run r14, commit 8a0d76b), but a route that ran into it would depend on the machine's speed.
  Release 4.1's layout took 11 iterations and 29 s of detailed routing on 8 threads, with 0
  violations (run r24), and release 4.2's 14 s (run r27).
- The clock skew at SS rose from 24.7 ps on the first layout (run r13, commit a8a592d) to 38.8 ps
  (run r14, commit 8a0d76b). The tree now starts from the root buffer at the west pin, and its first
  buffer stands near the middle of the core. The skew meets release 1.1's 54.7 ps (run r11, commit
  e956f78). Release 3.0 builds its tree with a skew limit of 30 ps: the sign-off's skew is 32.4 ps,
  against 50.5 ps on release 3.0's first layout without the limit (run r17), within the 38.8 ps target
  (run r18, commit 5d1d291). Release 4.0 kept the tree settings, and its skew was 29.6 ps against its
  35 ps (run r20), but the same settings gave 41.7 ps on the first layout of release 4.1 (run r22): the
  builder spends what its routing reserve leaves of the limit on skew on purpose. With a limit of 25 ps
  nothing is left, and the skew is 22.7 ps (run r24), for 0.64 mW more clock power at 0.9 ns (4.26
  against 3.62 mW) and a latency of 267.8 ps (254.2). Release 4.2's layout, with the same limit, reads
  34.4 ps by the sign-off and a register spread of 32.3 ps at SS in the own check, within 0.6 ps of the
  specification's 35 ps, at a latency of 274.5 ps (run r27). A tighter limit was not tried on it. Hold at FF fell from +14.6 to +11.6 ps between
  runs r13 and r14, was +10.5 ps in release 3.0 on the ``pwdata[4]`` input path (run r18), +12.7 ps in
  release 4.0 (run r20), +11.9 ps in release 4.1 on a retire weight link (run r24), and is +14.1 ps
  in release 4.2 on a retire difference link, in both modes (run r27).
- The memory straps of 0.408 um take M5 over the memories (30.7% of the M5 tracks blocked in run r10,
  commit 3fad765), and M6 is the only horizontal layer there. Keeping a fifth of M6 back over the
  memories overflowed the global route at the edges of pairs 1 to 3 (21 gcell edges on the first full
  layout, run r13, on a draft), so it was taken back.
- The block has 39,695 instances without the spares against the partition's estimate of 48,000 (run
  r27; release 4.1: 39,747, release 4.0: 39,625, release 3.0: 39,621, release 2.0: 39,646). *Flip decoder specification*, Size and area, gives the count.

Spare cells
-----------

Release 4.2's layout has 59 groups of 708 cells, 1.9% of its 36,495 function cells, and its farthest
core cell is 21.98 um from a group against the bound of 23 um (run r27). Release 4.1's 61 groups were
2.003%, just above the 1 to 2% of the specification (run r24). Release 4.0's 57 groups were 1.88% (run r20), release 3.0's 61 groups 2.01% (run r18). The count follows the
placement, which gives two or three groups to a bin of 100 or more registers.

Release 2.1 is the first fix on the spares, with a sign-off configuration that holds the base layers
(*Design review*, case 40, run r15, commit 46a0bd5). The review of the spare groups on the flow of run
r13 left these cases open, and they stand on release 2.1's layout:

- A spare flop stands in for a gated register only through a hold mux (case 35). Release 2.1's
  register is ungated, so the case was not met.
- The cells in a pair's channel reach a side group only across a macro (case 36).
- The spare flops take about 100 clock leaf buffers of their own, 103 in run r13 (case 38).
- A scan link into a spare flop loses hold at FF (case 39). Release 2.1's link into ``spare_07_flop0``
  comes from a flop whose leaf is no earlier and holds +10.2 ps, the block's worst hold path (case 50).
- Six spare outputs had no free M2 track in a trial route (case 43). Release 2.1's eight spares routed
  with no marker.

The review of release 2.1 (cases 45 to 52) left these points:

- The fix's register keeps the spare's name, so the sign-off's ``equiv`` compares with the patched
  synthesis in which that flop is renamed, and its ``rtl`` check lists the RTL's register under
  ``[[retimed]]`` (case 47, run r15).
- The ``& rst_sync_n`` term of the register's next state cannot be seen at the ports, and a mutant of it
  cannot be killed (case 51).
- No drawn mutant of the patched RTL fell in the new logic; six faults of it were simulated by hand
  and the framing run caught each (run r15).

Verification
------------

- The sign-off's ``rtl`` check rests 74 of 30,510 compare points on 20,000 random cycles instead of a
  proof (run r27; 76 in run r24, 74 in run r20, 77 in runs r14 and r18, 79 in run r13). They are the next states of units 1 to 4's
  ``flips`` counts, unit 4's ``difference`` counts and retire's ``weight_s5`` and ``weight_s6``, all
  popcount and adder logic. The equivalence checker proves the routed netlist equal to the RTL with
  every point settled, so they are not listed as open items. ``signoff/pending`` could not hold them
  anyway, since the sign-off takes one list and ``tb/pending`` is the locked one.
- The Liberty check compares a port whose model table has an index of two points within 1 ps and
  lists it apart, since no error bound is derived for it (commit 50b721d, run r13). The ``shift`` mode
  and a chip-level run with the views were not checked (run r14, commit 8a0d76b).
- The sign-off runs the bench at the design's 1.0 ns in both configurations. ``make signoff`` runs it
  at 0.9 ns too (``make bench-fast``), where all 12 runs pass since the locked bench counts the core
  reset run's waits in cycles (runs r24 and r27; in runs r20 and r21 ``core_reset`` failed, *Design review*,
  case 61).
- ``scan_en``'s hold is not timed in ``shift``. It reaches flops of both clocks, the locked limits allow
  no crossing bound above one ``core_clk`` period and give every ``shift`` port 5 ns against a tester
  clock, so it cannot be timed as a tester input against both clocks. It is bounded like the resets,
  within one period to every load, and the tester must change it only between shift and capture,
  away from the clock edges (*Integration notes*, Resets and scan; runs r23 and r24).
- At power-up the handshake outputs are unknown until the second rising edge of their clock after the
  reset port falls, and ``fallback`` until the third, so a power-up reset must span two such edges (up
  to 20 ns for ``presetn``), beyond the 16 ``core_clk`` cycles that any later reset needs, which hold
  the three edges of ``fallback`` (*Design review*, cases 68 and 69, runs r22 and r27).
- The own testbenches ``reset_x_tb``, ``scan_shift_tb``, ``snapshot_age_tb``, ``reset_in_flight_tb``
  and ``reset_edges_tb`` connect the block with the same port list, and ``checks/gate_enables.tcl`` loads the layout with the
  same dozen lines as ``checks/eco_paths.tcl``. Each runs on its own with its own inputs, and the shared
  part is only that hookup or load, so it was left in each file.
- Mutants 10 and 96 survive and have written reasons in *Testbench*, Mutants that cannot be observed,
  instead of tests. The mutant check catches 28 of 30 mutants of the whole design and 18 of 20 of the
  control logic on the present RTL (run r27), with mutants 22 and 103 killed by own checks.

Code and model
--------------

- The lightest codewords of the revised code have weight 10, 192 a position over two positions,
  because the shifts below 8 that the routing needs leave no table free of them (*Design review*, case
  24). Five channel errors on half of such a word can retire silently, 144 of the 1,764 halves with
  U = 3 and 224 with U = 4. At an input error rate of 1e-3 the model's silent rate is 7.6e-4 of the
  positions with U = 4 (model at commit 23ef696). *Flip decoder specification*, Light codewords and
  Default thresholds, gives the searches and the error-rate runs.
- The stored case ``fallback`` keeps 32 errors on position 4. With 35 to 49 errors and U = 4 a correct
  bit of position 2 is flipped. The model's own test of the 41-error stimulus finds it retiring with
  weight 6 and ``fallback`` at both thresholds 4 and 0, so no position goes silent there. Counts of 36,
  39, 40, 43, 47, 48 and 50 errors leave position 2 wrong with weight 3 or 4, silent at the case's
  threshold of 4 and caught at the default of 0. That sweep of the model (commit 1aa516c) is not one of
  its tests (*Flip decoder specification*, Fallback case and heavy bursts).
- The RTL writes the counter's sum and the running count with a parallel-prefix carry tree, and
  synthesis maps both to full adders and gates of its own choice, so the tree is not in the netlist.
  The trees came with release 1.2 (run r12, commit f4d8d1d, *Design review*, case 32) and stand in the
  RTL frozen at f5d3350.

Power and IR drop
-----------------

- The block keeps about 10.5 mV of the 3% for the chip, and *Integration notes*, Feed required from
  the chip, gives the feed that each column needs in each grade from the currents of run r21. The 0.9
  ns grade needs at most 109 mohm to each line of the column, against 114 mohm at 1.0 GHz (*Design
  review*, case 62). The
  memories' own M4 rails carry part of the block's worst drop, which no change of the grid reaches. The
  solver draws a macro's current at the middle of each rail, so that part rests on the analysis' model
  of the macro (run r10, commit 3fad765).
- The sign-off takes no second value of ``ir_drop_pct`` in ``[limits]``, because the locked limits set
  it to 3 (``SIGNOFF ERROR: ... limits.ir_drop_pct is already set, to another value, by an included
  file``). The block's 1.5% is held instead by a ``[[goal]]`` on the same figure, which the sign-off
  judges (run r10, commit 3fad765).
- The IR split's figures come from OpenROAD's solver, the one the sign-off runs. The router's own
  solver read about 20% more on the same layout (19.5 and 21.0 mV against 16.6 and 17.2 mV, run r10 on
  the layout of release 1.0, commit b0d11ac) and is not used for IR (*Tools*, Static drop).
- Memory timing, power and IR drop rest on the macros' typical-only view, so those figures are
  estimates. The kit has one RC set, so one SPEF serves the slow and the fast corner (run r14, commit
  8a0d76b).
- Release 3.0's power (64.2 mW) holds for the workload's error rate and default thresholds. On the
  merge run, with many flips, most decision writes are taken again: the cuts save 1.4 mW there
  (59.6 mW against release 2.1's 61.0 mW, own power runs, run r18) against 6.5 mW on the workload. The
  grid is release 2.1's, which met the block's 1.5% at release 2.1's 70.7 mW.
- The wastes that run r16 estimated at 0.2 mW or less each were not cut: the gates enabled by
  ``advance`` alone, the row reads of groups 0 to 2 while their writes hold, and the received word's
  fanout to the pairs that do not write it. The spare flops stay clocked.
- The sign-off's mutants 22 and 103 fall in the gate enables and cannot be seen at the ports; own
  checks kill them (*Testbench*, Mutants that cannot be observed).
- The clock tree's larger sink clusters saved 0.26 mW at the tree but were not kept, because with the
  skew limit they left less room on the skew (run r17).
- The power session (``flow/power_report.tcl``) loads the layout with the same ten lines as the clock-tree
  check (``checks/clock_tree.tcl``): read the LEF and Liberty lists and the DEF. The two scripts are kept
  apart because each runs on its own in ``make signoff`` with its own inputs, and the shared part is only
  that load.
- The final DEF of run r18 could not be compared with the working build of run r17, which was lost with
  its machine. Run r19 rebuilt release 3.0's layout on another machine (commit 49b751b,
  ``CORE_PERIOD=1000``) with a final DEF equal byte for byte to run r18's.
