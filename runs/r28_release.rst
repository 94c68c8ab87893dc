r28: release 4.2 from a clean checkout
======================================

Run r28 builds release 4.2 from a clean clone of commit 9f56caf, with ``build/`` empty and the locked
limits beside the checkout. ``make signoff`` builds the one layout at 0.9 ns. Both configurations pass
every check but ``record``, whose rows the working build of run r27 had not yet written, and every own
check passes. The clone was then brought to commit 1f60b5c, which changes ``runs/signoff.csv`` alone,
and ``signoff run ... --release`` of both configurations on the same build gave SIGNOFF PASS. The
release commit 4c3def5 (tagged ``v4.2``) changes documents only. The final DEF equals the working build's of run r27
byte for byte (SHA-256 ``3a1e5096…1ecfd3``), and the supply pin tables written from its IR analysis
equal ``doc/supply_pin_currents*.csv``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command (in the clean clone)
     - Wall time
     - Result
   * - ``make signoff`` at 9f56caf
     - 52 min 59 s
     - exit 2 on ``record`` alone; ``flip_decoder`` and ``flip_decoder_fast``: 28 passed, ``record``
       failed (setup slack and wire length against release 4.1's rows); every own check passing, each
       planted fault failing
   * - ``signoff run signoff/flip_decoder.toml --release --out build/signoff-release`` at 1f60b5c
     - 11 min 3 s
     - SIGNOFF PASS, 29 passed, ``"release": true``
   * - ``signoff run signoff/flip_decoder_fast.toml --release --out build/signoff-release-fast`` at
       1f60b5c
     - 11 min 15 s (beside the run above)
     - SIGNOFF PASS, 29 passed, ``"release": true``
   * - ``make lef-compare REFERENCE_LEF=<release 4.1's abstract>`` (working build of run r27)
     - seconds
     - LEF COMPARE PASS, and the abstract is release 4.1's byte for byte, in both builds
   * - ``.ci/run`` on another clean clone of 9f56caf, PATH only and an empty HOME
     - 11 min 24 s
     - 10 passed, 0 failed

The runs went side by side with the working build of run r27, so the wall times are upper bounds.
``make signoff`` ran at the committed thread counts (4 for synthesis, placement and checks, 8 for
routing). Release 4.1's abstract is the one that run r25's clean checkout wrote.

Sign-off reports (excerpt)
--------------------------

.. code-block:: text

   SIGNOFF PASS flip_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS flip_decoder_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   0.9 ns  slack | setup/func/SS  0.10332 ns, u_core.u_retire.weight_s5[7] to weight_s6[6]
   0.9 ns  slack | setup/shift/SS 0.40864 ns, scan_en to a memory's write enable (bound of 900 ps)
   0.9 ns  slack | setup/func/TT  0.18978 ns;  setup/func/FF 0.23536 ns;  setup/shift/FF 0.59045 ns
   1.0 ns  slack | setup/func/SS  0.20332 ns;  setup/shift/SS 0.50864 ns; setup/func/TT 0.28978 ns
   both    slack | hold/func/FF   0.014138 ns, u_core.u_retire.difference_s6[3] to difference_s6[4] (also shift)
   both    slack | hold/func/SS   0.032671 ns;  hold/func/TT 0.021577 ns
   both    clocks | skew 34.4 ps, slew 30.6 ps at TT, latency 274.5 ps, port skew 9.3 ps
   both    constrained | timed by set_max_delay alone, with no port budget: core_rst_n, presetn, scan_en
   0.9 ns  power | 68.21 mW on test=workload +period_ns=0.9 (macros 51.82, clock 4.28); 5,567 ns
   1.0 ns  power | 65.15 mW on test=workload (macros 50.16, clock 3.89); 6,057 ns
   0.9 ns  ir | drop/VDD 1.2294 % (8.61 mV) at u_core.g_pair[0].u_pair.u_received.u_macro
   1.0 ns  ir | drop/VDD 1.1856 % (8.30 mV)
   both    mutants | all 28 of 30 caught; control 18 of 20 caught (survivors 10, 22, 96, 103)
   both    coverage | lines 328 of 328, branches 113 of 113
   both    rtl | 74 of 30510 compare points rest on 20000 random cycles
   both    drc | 0 violations, 34690 markers in 14 rules that stock blocks break; routing 0 violations
   0.9 ns  goals | power_mw 68.21 (at most 70); ir_drop_pct 1.2294 (at most 1.5)
   1.0 ns  goals | power_mw 65.15 (at most 67); ir_drop_pct 1.1856 (at most 1.5)
   both    record | 19 of 19 items passed

Own checks of ``make signoff``
------------------------------

All passed, and each planted fault failed as it must:

.. code-block:: text

   SCAN SHIFT PASS: 9 chains, 2366 cycles
   RESET X PASS: 6 control outputs known from reset release to 874.5 ns      (RTL and netlist)
   SLVT SHARE PASS: 4.53% (at most 25%)
   clock tree SS: core_clk registers arrival 274.8 to 307.1 ps, spread 32.3 ps; CLOCK TREE PASS
   clock tree FF: core_clk registers arrival 164.9 to 193.8 ps, spread 28.9 ps; CLOCK TREE PASS
   LIBERTY CHECK PASS: 1212 port checks within 1.0 ps (largest 0.80 ps, retire_weight[0] at SS)
   IR SPLIT PASS at both grades, each after its planted fault
   spare groups: 59 groups, 708 cells, 1.9% of 36495 function cells; farthest 21.98 um (6 passed)
   port cells: 225 ports, farthest 2.23 um (2 passed)
   equivalence: 2050 of 2050 compare points proved; equivalence-final-test: the planted fault is found
   gating check on 12 runs, its four faults fail; bank power-up BENCH PASS, its fault BENCH FAIL (32 errors)
   GATE ENABLES PASS: worst 105.2 ps at SS at 0.9 ns, 205.2 ps at 1.0 ns, hold 51.3 ps at FF; the fault fails
   SNAPSHOT AGE PASS and RESET IN FLIGHT PASS at 0.9 and 1.0 ns, each fault fails
   RESET EDGES PASS at 0.9 and 1.0 ns; the planted faults: RESET EDGES FAIL (14 and 3 errors)
   bench at 0.9 ns: 12 passed, 0 failed; bench-fast-test: 0 passed, 1 failed
   supply feed: 97.4 mA and 108 mohm at 0.9 ns, 93.1 mA and 113 mohm at 1.0 GHz; the fault is refused
   own power: 68.494 mW at 0.9 ns, 65.415 mW at 1.0 ns, 62.728 mW on the merge run at 0.9 ns

Not run
-------

``make signoff`` was not run again at the record commit, whose only change from 9f56caf is
``runs/signoff.csv``; the ``--release`` runs above stand for its sign-off part. The merge run's own
power at 1.0 ns, a chip-level run with the views and the ``shift`` mode in the Liberty check were not
run, as in release 4.1.
