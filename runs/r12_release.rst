r12: release 1.2, the CORRECTED_BITS ECO
=========================================

Release 1.2 adds the register CORRECTED_BITS at 0x34 as a functional ECO on the routed database of
release 1.1 (run r11, commit e956f78), by the scripts of ``eco/`` and ``flow/eco_*``. ``make`` rebuilt
release 1.1 from its committed scripts first; a rebuild during the ECO work gave a final DEF byte-identical
to r11's, and the ECO starts from that database.

Rounds of the ECO
-----------------

Each round was judged at placement or global route, before detailed routing where it could be. The
figures are setup slack at SS in ``func``.

==========  =====================================================  ==============================================
Round       Change                                                 Result
==========  =====================================================  ==============================================
1           new cells at the centroid of their cones               4,725 router markers
2 to 4      difference counted in unit U (S5), XOR in S3, the      router markers fell with each; the counter's
            counter's sum a cycle ahead                            add missed by 21 ps before the sum went ahead
5           clock and gate leaf buffers, scan-enable buffers,      first route without a marker; after repair
            each new register by the logic it samples              -151.8 ps (pending count across the core into a
                                                                   32-bit ripple add), -132 ps (unit U's count),
                                                                   -127 ps (running count), hold +4.5 ps
6           pending count beside the counter, restart from the     unrepaired placement: -272 ps (five-operand
            FIFO's column-63 flag                                  sum behind the cross-core wire), -200 ps (the
                                                                   counter's ripple add); the route did not close
                                                                   (67 markers at its 12th pass), stopped
7           column count registered in S6, running count at the    unrepaired placement: -247 ps (running count
            push, pending loaded on P + 1 beside the counter,      driving 50 fF across the core), -107 ps
            sum in three carry-selected parts                      (synthesis merged the parts into a ripple)
8           sums written as a parallel-prefix tree                 synthesis maps them to full adders again;
                                                                   global route 8 to 9 edges over by 10 to 11
                                                                   tracks, first route 47 to 136 markers, stopped
9           pending count back in retire (only its 13 outputs      global route 1 edge over by 1 track, setup
            cross the core), placed repair before the route        -27.4 ps; first route 56 markers over memory
                                                                   pair 2 (M6, x 130 to 146 um); local reroute
                                                                   rounds took them to 106, stopped
10          after repair, every signal net routed again on new     0 router violations, setup +102.3 ps, hold
            global routes, clocks and cells kept                   +1.4 ps; sign-off: flop clock spread 155 ps,
                                                                   691 nets without parasitics (DEF names), 101
                                                                   start cells moved by the repair's own
                                                                   legalization, hold -7.0 ps at FF
11          clock pins join a net that clocks their own kind of    see below
            cell, escaped names, start cells locked in repair
==========  =====================================================  ==============================================

The round-9 markers were between nets that the ECO did not reroute: the patch's nets filled M6 over
the received memory of pair 2, the only horizontal layer there, and the router could not place them
beside the fixed wires. The full reroute of round 10 keeps every cell and the clock nets that the
patch left alone; all other nets take new wires, so ``nets_rerouted`` counts nearly every net.

Round 11 is the released ECO. At global route, after the placed repair, setup at SS was -35.9 ps and
hold -16.8 ps, with no gcell edge over capacity after the router's own passes. Its first route again
left markers, so the repair stage routed every signal net again: after repair the flow read setup
+97.1 ps and hold +5.6 ps, and the detailed route ended with 0 violations. The incremental global route
after the repair had 125 gcell edges over their layer reserve, all with free tracks.

Release runs
------------

``make signoff`` ran from a clean checkout of commit f4d8d1d, the release commit, in an empty build
folder beside the locked limits, in 95 minutes: release 1.1's synthesis, layout, GDS and views, its
whole sign-off and own checks; the ECO built on that routed database meanwhile; then the ECO's whole
sign-off and its own checks. Both final DEFs are byte-identical to those of the working build below,
so every figure of this record is also the release run's.

.. code-block:: text

   SIGNOFF PASS flip_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 9 chains, 2306 cycles
   RESET X PASS: 6 control outputs known from reset release to 874.5 ns     (RTL and netlist)
   SLVT SHARE PASS: 2.12% (at most 25%)
   CLOCK TREE PASS                                                          (SS and FF)
   LIBERTY CHECK PASS: 1212 port checks within 1.0 ps
   LIBERTY CHECK TEST PASS: the check failed on the late setup of ingest_valid, and passed on the models
   IR SPLIT PASS                                                            (and its planted fault failed)

   PASS  lock         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS flip_decoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 9 chains, 2470 cycles
   RESET X PASS: 6 control outputs known from reset release to 874.5 ns     (patched RTL and ECO netlist)
   SLVT SHARE PASS: 2.50% (at most 25%)
   CLOCK TREE PASS                                                          (SS and FF)
   LIBERTY CHECK PASS: 1212 port checks within 1.0 ps                       (SS, TT and FF)
   IR SPLIT PASS

``signoff run signoff/flip_decoder_eco.toml --release --out build/signoff-eco-release`` then ran on
the same build (the release bars, with nothing open), in 23 minutes, and its report reads ``"release":
true, "verdict": "PASS"`` with no check left unrun:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS flip_decoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off of the ECO layout (working build)
------------------------------------------

``signoff run signoff/flip_decoder_eco.toml --record`` on the ECO layout of commit fe80cb6 (the
scripts of the release commit f4d8d1d), in 21 minutes, wrote the ECO's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0
   PASS  slack        36 of 36 items passed
   PASS  frozen       5 of 5 items passed
           note: placement: frozen.except allows 193 changes
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
           note: cells_added = 1269, with no bound
           note: nets_rerouted = 17036, with no bound
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flip_decoder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks on the same layout (``make eco-checks``, by parts):

.. code-block:: text

   SCAN SHIFT PASS: 9 chains, 2470 cycles
   RESET X PASS: 6 control outputs known from reset release to 874.5 ns     (patched RTL and ECO netlist)
   SLVT SHARE PASS: 2.50% (at most 25%)
   CLOCK TREE PASS                                                          (SS and FF)
   LIBERTY CHECK PASS: 1212 port checks within 1.0 ps                       (SS, TT and FF)

The directed run ``corrected_bits`` of the patched bench passed in the sign-off's simulator:

.. code-block:: text

   INFO corrected bits: 29 reads of CORRECTED_BITS while counting
   INFO 13 positions corrected and counted, 11 with differing bits fell back, CORRECTED_BITS 117
   RESULT test corrected_bits seed 1 units 4 errors 0 at 7927.4 ns

==========================================  ==================================  ==================================
Figure                                      r12, release 1.2 (ECO)              r11, release 1.1
==========================================  ==================================  ==================================
Setup slack, func, SS / TT / FF             +104.4 / +214.6 / +259.9 ps         +109.7 / +217.2 / +261.4 ps
Setup slack, shift, SS / FF                 +807.5 / +910.7 ps                  +828.4 / +919.5 ps
Setup TNS, both modes and corners           0                                   0
Hold slack, func and shift, FF / TT / SS    +4.2 / +17.1 / +30.3 ps             +9.8 / +20.2 / +33.3 ps
Clock skew, latency at SS                   59.6 ps, 265.6 ps                   54.7 ps, 260.4 ps
Clock slew                                  56.2 ps (limit 60)                  36.8 ps
Port skew                                   17.8 ps                             14.7 ps
Router violations, DRC violations           0, 0                                0, 0
LVS                                         pass                                pass
Power at TT on the workload                 71.1 mW (55.7 mW memories)          70.8 mW (55.8 mW memories)
Static IR drop, VDD / VSS                   9.63 / 9.64 mV, 1.38%               9.64 / 9.66 mV, 1.38%
Synthesized cells                           30,200                              29,431
Cells (no taps, fill or decap)              38,404                              37,328
Instances with taps and macros              41,604                              40,528
Cells added, removed, resized, moved        1,269, 193, 0, 0                    n/a
Nets rerouted                               17,036                              n/a
Utilization                                 61.3%                               60.1%
SLVT share                                  2.50%                               2.12%
Mutants, all / control                      29 of 30, 19 of 20                  29 of 30, 19 of 20
==========================================  ==================================  ==================================

The worst hold path at FF is a scan link of release 1.1 in unit 4 (``aligned_q[21]`` to
``decision[15]/SI``); its capture clock is later by the load of the new S4 flops' leaf buffers on the
S4 gate's first clock buffer. The clock's worst slew (TT) is on ``corrected_next[13]``, on a new leaf
buffer.

Split of the worst drop of the ECO layout, by ``make ir-split`` on the ECO's sign-off (mV; the parts
add to the drop; the solver reproduced the sign-off's 9.63 and 9.64 mV):

=====  ==============  ==============  ==============  ==============
Layer  VDD, memory     VDD, cell       VSS, memory     VSS, cell
=====  ==============  ==============  ==============  ==============
M7     2.76            3.07            2.78            2.98
V6     0.66            0.29            0.64            0.29
M6     1.85            0.41            1.83            0.04
V5     0.67            0.26            0.60            0.26
M5     1.66            1.60            1.37            1.50
V4     0.36            0.24            0.25            0.14
M4     1.61            0.30            2.15            0.29
V3-M1  0.08            0.76            0.01            1.13
Drop   9.63            6.90            9.64            6.59
=====  ==============  ==============  ==============  ==============

The worst instances are the decision memories of pair 0 (``VDD``) and pair 1 (``VSS``), as in release
1.1; the ECO's cells change the drop by at most 0.02 mV.
