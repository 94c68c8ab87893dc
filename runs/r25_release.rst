r25: release 4.1 from a clean checkout
======================================

Run r25 builds release 4.1 from a clean clone of commit a7c5e91 (tagged ``v4.1`` in the checkout), with
``build/`` empty and the locked limits beside the checkout. One ``make signoff`` builds the one layout
at 0.9 ns and gives SIGNOFF PASS in both configurations with every own check passing, and ``--release``
passes in both on the same build. A rehearsal on a clean clone of commit c2af1f4, whose build inputs
equal the release commit's (the release commit changes documents only), gave the same results. Both
runs' final DEF equals the working build's of run r24 byte for byte (SHA-256 ``f0a0390e…e2eb``), every
sign-off figure but the simulation's seconds is the same in all three, and the supply pin tables
written from each equal ``doc/supply_pin_currents*.csv``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command (in the clean clone)
     - Wall time
     - Result
   * - ``make signoff``
     - 51 min 53 s (rehearsal: 54 min 26 s)
     - exit 0; ``flip_decoder``: SIGNOFF PASS, 29 passed; ``flip_decoder_fast``: SIGNOFF PASS, 29
       passed; every own check passing, each planted fault failing
   * - ``signoff run signoff/flip_decoder.toml --release --out build/signoff-release``
     - 17 min 18 s for both, one after the other
     - SIGNOFF PASS, 29 passed, ``"release": true``
   * - ``signoff run signoff/flip_decoder_fast.toml --release --out build/signoff-release-fast``
     - (with the run above)
     - SIGNOFF PASS, 29 passed
   * - ``make lef-compare REFERENCE_LEF=<release 4.0's abstract>``
     - seconds
     - LEF COMPARE PASS, and the abstract is release 4.0's byte for byte
   * - ``.ci/run`` on a second clean clone of a7c5e91, PATH only and an empty HOME
     - 9 min 41 s
     - 10 passed, 0 failed

The runs went side by side: the rehearsal, the CI run and the release run overlapped, so the wall times
are upper bounds. ``make signoff`` ran at the committed thread counts (4 for synthesis, placement and
checks, 8 for routing). Release 4.0's abstract came from a clean clone of its commit 3ae5bf5 with ``make
views``, whose final DEF equals run r21's byte for byte (SHA-256 ``f0f1dee1…b0e7``).

Sign-off reports (excerpt)
--------------------------

.. code-block:: text

   SIGNOFF PASS flip_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS flip_decoder_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   0.9 ns  slack | setup/func/SS  0.072775 ns, retire_ready to u_core.u_counters.u_input_gate (enable)
   0.9 ns  slack | setup/shift/SS 0.407050 ns, scan_en to a memory's scan enable (bound of 900 ps)
   0.9 ns  slack | setup/func/TT  0.152210 ns;  setup/func/FF 0.180990 ns;  setup/shift/FF 0.620840 ns
   1.0 ns  slack | setup/func/SS  0.172775 ns;  setup/shift/SS 0.507050 ns; setup/func/TT 0.252210 ns
   both    slack | hold/func/FF   0.011925 ns, u_core.u_retire.weight_s6[7] to weight_s6[8] (also shift)
   both    slack | hold/func/SS   0.031460 ns;  hold/func/TT 0.019770 ns
   both    clocks | skew 22.7 ps, slew 32.2 ps at TT, latency 267.8 ps, port skew 8.3 ps
   both    constrained | timed by set_max_delay alone, with no port budget: core_rst_n, presetn, scan_en
   0.9 ns  power | 68.121 mW on test=workload +period_ns=0.9 (macros 51.82, clock 4.26); 5,567 ns
   1.0 ns  power | 65.066 mW on test=workload (macros 50.16, clock 3.87); 6,057 ns
   0.9 ns  ir | drop/VDD 1.2236 % (8.565 mV) at u_core.g_pair[0].u_pair.u_received.u_macro
   1.0 ns  ir | drop/VDD 1.1801 % (8.261 mV)
   both    mutants | all 28 of 30 caught; control 18 of 20 caught (survivors 10, 22, 96, 103)
   both    coverage | lines 328 of 328, branches 113 of 113
   both    rtl | 76 of 30510 compare points rest on 20000 random cycles
   both    drc | drc_violations 0, 33698 markers in 12 rules that stock blocks break; routing 0 violations
   0.9 ns  goals | power_mw 68.12 (at most 70); ir_drop_pct 1.2236 (at most 1.5)
   1.0 ns  goals | power_mw 65.07 (at most 67); ir_drop_pct 1.1801 (at most 1.5)
   both    record | 19 of 19 figures within 2% of runs/signoff.csv

Own checks of ``make signoff``
------------------------------

All passed, and each planted fault failed as it must:

.. code-block:: text

   SCAN SHIFT PASS: 9 chains, 2366 cycles
   RESET X PASS: 6 control outputs known from reset release to 874.5 ns      (RTL and netlist)
   four-state-test: reset x: pready unknown at 19.9 ns                        (APB reset of one pclk edge)
   SLVT SHARE PASS: 4.32% (at most 25%)
   clock tree SS: core_clk registers arrival 265.0 to 290.9 ps, spread 25.8 ps; CLOCK TREE PASS
   clock-tree-test: core_clk skew at the flip-flops 25.8 ps is above 10 ps
   clock tree FF: core_clk registers arrival 163.2 to 182.0 ps, spread 18.8 ps; CLOCK TREE PASS
   LIBERTY CHECK PASS: 1212 port checks within 1.0 ps (largest 0.74 ps, retire_weight[1] at SS)
   IR SPLIT PASS at both grades, each after its planted fault
   spare groups: 61 groups, 732 cells, 2.0% of 36547 function cells; farthest 22.22 um (6 passed)
   port cells: 225 ports, farthest 2.23 um (2 passed)
   equivalence: 2050 of 2050 compare points proved; equivalence-final-test: the planted fault is found
   gating check on 12 runs, its four faults fail; bank power-up BENCH PASS, its fault BENCH FAIL (32 errors)
   GATE ENABLES PASS: worst 76.8 ps at SS at 0.9 ns, 176.8 ps at 1.0 ns, hold 54.4 ps at FF; the fault fails
   SNAPSHOT AGE PASS and RESET IN FLIGHT PASS at 0.9 and 1.0 ns, each fault fails
   RESET EDGES PASS at 0.9 and 1.0 ns; the planted fault: RESET EDGES FAIL (7 errors)
   bench at 0.9 ns: 12 passed, 0 failed; bench-fast-test: 0 passed, 1 failed
   supply feed: 97.3 mA and 108 mohm at 0.9 ns, 93.0 mA and 113 mohm at 1.0 GHz; the fault is refused
   own power: 68.405 mW at 0.9 ns, 65.328 mW at 1.0 ns, 62.671 mW on the merge run at 0.9 ns

Not run
-------

The merge run's own power at 1.0 ns, a chip-level run with the views and the ``shift`` mode in the
Liberty check were not run, as in release 4.0.
