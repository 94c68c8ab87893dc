r21: release 4.0 from a clean checkout
======================================

Run r21 builds release 4.0 from a clean clone of commit 3ae5bf5 (tagged ``v4.0`` in the checkout),
with ``build/`` empty and the locked limits beside the checkout. It answers the release's last target:
one ``make signoff`` builds the one layout at 0.9 ns and gives SIGNOFF PASS in both configurations with
every own check passing, and ``--release`` passes in both on the same build. A rehearsal on a clean
clone of commit bdb814c, whose build inputs equal the release commit's (the later commits change
documents only), gave the same results in 46 min 25 s. Both runs' final DEF equals the working build's
of run r20 byte for byte (SHA-256 ``f0f1dee1…b0e7``), and every figure below is the same in both.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command (in the clean clone)
     - Wall time
     - Result
   * - ``make signoff``
     - 50 min 34 s
     - exit 0; ``flip_decoder``: SIGNOFF PASS, 29 passed; ``flip_decoder_fast``: SIGNOFF PASS, 29
       passed; every own check passing
   * - ``signoff run signoff/flip_decoder.toml --release --out build/signoff-release``
     - 17 min 37 s for both, one after the other
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/flip_decoder_fast.toml --release --out build/signoff-release-fast``
     - (with the run above)
     - SIGNOFF PASS, 29 passed
   * - ``make bench-fast`` beside them
     - 2 min
     - 11 passed, 1 failed (``core_reset`` at its watchdog, open point); ``bench-fast-test`` passes
   * - ``make lef-compare REFERENCE_LEF=<release 3.0's abstract>``
     - seconds
     - LEF COMPARE PASS
   * - ``.ci/run`` on a second clean clone, empty HOME
     - 8 min 54 s
     - 10 passed, 0 failed

The CI run and ``make bench-fast`` ran beside the ``--release`` runs, so their wall times are upper
bounds (the CI run of commit 4c2306d, which differs in documents only, took 8 min 24 s beside the
rehearsal's ``--release`` runs). ``make signoff`` ran at the committed thread counts (4 for synthesis, placement and checks, 8 for
routing); it synthesizes, lays out and routes in about 3 minutes, and the two sign-off runs and the own
checks take the rest. Release 3.0's abstract came from a clean clone of its commit 5d1d291 with ``make
views``, whose final DEF equals run r18's byte for byte (SHA-256 ``28410b91…26a2``).

Sign-off reports (excerpt)
--------------------------

.. code-block:: text

   SIGNOFF PASS flip_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS flip_decoder_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   0.9 ns  slack | setup/func/SS  0.082508 ns, retire_ready to u_core.u_retire.output_valid$_SDFF_PP0_/D
   0.9 ns  slack | setup/shift/SS 0.728466 ns;  setup/func/TT 0.151668 ns;  setup/func/FF 0.182508 ns
   1.0 ns  slack | setup/func/SS  0.182508 ns;  setup/shift/SS 0.828466 ns; setup/func/TT 0.251668 ns
   both    slack | hold/func/FF   0.012659 ns, u_core.u_counters.value[126] to value[127]/SI (also shift)
   both    slack | hold/func/SS   0.029034 ns;  hold/func/TT 0.017589 ns
   both    clocks | skew 29.6 ps, slew 29.5 ps at TT, latency 254.2 ps, port skew 8.0 ps
   0.9 ns  power | 67.357 mW on test=workload +period_ns=0.9 (macros 51.82, clock 3.62); 5,567 ns
   1.0 ns  power | 64.373 mW on test=workload (macros 50.16, clock 3.29); 6,057 ns
   0.9 ns  ir | drop/VDD 1.2264 % (8.585 mV) at u_core.g_pair[0].u_pair.u_received.u_macro
   1.0 ns  ir | drop/VDD 1.1827 % (8.279 mV)
   both    mutants | all 28 of 30 caught; control 18 of 20 caught
   both    coverage | lines 328 of 328, branches 113 of 113
   both    rtl | registers 9592 of 9666 next states proved; 74 compare points on 20000 random cycles
   both    drc | drc_violations 0, 33285 markers in 14 rules that stock blocks break; routing 0 violations
   0.9 ns  goals | power_mw 67.36 (at most 70); ir_drop_pct 1.2264 (at most 1.5)
   1.0 ns  goals | power_mw 64.37 (at most 67); ir_drop_pct 1.1827 (at most 1.5)
   both    record | 19 of 19 figures within 2% of runs/signoff.csv

Own checks of ``make signoff``
------------------------------

All passed, and each planted fault failed as it must:

.. code-block:: text

   SCAN SHIFT PASS: 9 chains, 2366 cycles
   RESET X PASS: 6 control outputs known from reset release to 874.5 ns   (RTL and synthesized netlist)
   SLVT SHARE PASS: 3.09% (at most 25%)               of 37,109 cells
   CLOCK TREE PASS  SS: core_clk 726 buffers, 164 gates, 9,339 sinks, 8 levels; registers 250.9 to
                    280.8 ps, largest clock slew 38.3 ps; FF: registers 152.7 to 173.9 ps
   LIBERTY CHECK PASS: 1212 port checks within 1.0 ps   largest 0.77 ps (retire_last, SS)
   IR SPLIT PASS (1.0 ns and 0.9 ns)                    (planted 2 mV offset: IR SPLIT FAIL, as required)
   spare check: 6 passed, 0 failed   57 groups, 684 cells, 1.9% of 36425 function cells, farthest 21.98 um
   port cells: 2 passed, 0 failed    farthest 2.23 um
   equivalence: 2050 of 2050 compare points proved, none open or undecided, certificate accepted
   bench on the final netlist: 12 passed, 0 failed
   gating check: passes on the workload; its 4 planted faults each fail it
   bank power-up: BENCH PASS; its planted fault without the reset term fails
   GATE ENABLES PASS: worst 84.1 ps (SS, 0.9 ns), 184.1 ps (SS, 1.0 ns), 76.3 ps (FF hold)
   SNAPSHOT AGE PASS (0.9 and 1.0 ns); RESET IN FLIGHT PASS (0.9 and 1.0 ns); each planted fault fails
   supply feed: 96.2 mA a net and at most 109 mohm at 0.9 ns; 92.0 mA and 114 mohm at 1.0 ns
   own power, routed layout: 67.615 mW at 0.9 ns, 64.612 mW at 1.0 ns, 61.918 mW on the merge run
   at 0.9 ns; a wrong scope is refused

The sign-off's mutants 24 and 104 in the gate enables survive, because no port shows them; the gating
check and the banks' power-up check, which kill them, ran in this ``make signoff`` with their planted
faults.

Own power on the workload at 0.9 ns (excerpt):

.. code-block:: text

   group                    cells  internal mW  switching mW  leakage mW  total mW
   memory macros (assumed)  10                                            30.000
   memory macros (Liberty)  10     20.485       0.000         1.289       21.774
   registers                9646   5.466        0.995         0.006       6.467
   clock buffers            752    1.414        2.090         0.003       3.507
   clock gates              166    0.159        0.044         0.003       0.206
   combinational logic      24779  1.258        3.941         0.015       5.214
   hold buffers             863    0.078        0.142         0.000       0.220
   port buffers             219    0.030        0.043         0.000       0.074
   spares                   684    0.154        0.000         0.000       0.154
   total                    37119  29.045       7.256         1.315       67.615

At 1.0 ns the same groups give 20.117, 5.919, 3.189, 0.186, 4.794, 0.201, 0.067 and 0.139 mW, 64.612
mW in all. The workload's throughput at 0.9 ns is 64.00 cycles a position in and out, on the RTL
(``bench-fast``) and on the routed netlist (the own power run).

LEF comparison with release 3.0:

.. code-block:: text

   reference: MACRO flip_decoder, 247.59 x 62.1 um, 248 pins, 13 obstruction shapes on 13 layers
   compared:  MACRO flip_decoder, 247.59 x 62.1 um, 248 pins, 13 obstruction shapes on 13 layers
   LEF COMPARE PASS: 248 pins equal, outline 247.59 x 62.1

Not done in r21
---------------

- The bench runs at 1.0 ns in both sign-off configurations. ``make bench-fast`` runs it at 0.9 ns
  beside ``make signoff``, and its ``core_reset`` run fails for a reason of the locked bench (*Design
  review*, case 61).
- The views were not read by a chip-level run, and the Liberty check does not cover the ``shift`` mode.
