r18: release 3.0 from a clean checkout
======================================

Run r18 builds release 3.0 from a clean clone of commit 5d1d291 (tagged ``v3.0`` in the checkout), with
``build/`` empty and the locked limits beside the checkout, on an otherwise idle machine apart from the
two runs named below. It answers the release's last target: one ``make signoff`` gives SIGNOFF PASS
with every own check passing, and ``--release`` passes on the same build.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command (in the clean clone)
     - Wall time
     - Result
   * - ``make signoff``
     - 27 min 58 s
     - exit 0, SIGNOFF PASS, 29 passed, every own check passing
   * - ``signoff run signoff/flip_decoder.toml --release --out build/signoff-release``
     - 7 min 51 s
     - SIGNOFF PASS, 29 passed
   * - ``make lef-compare REFERENCE_LEF=<release 2.1's abstract>``
     - seconds
     - LEF COMPARE PASS
   * - ``.ci/run`` on a second clean clone of 5d1d291, empty HOME
     - 7 min 46 s
     - 10 passed, 0 failed

``make signoff`` ran at the committed thread counts (4 for synthesis, placement and checks, 8 for
routing). The CI run and the build of release 2.1's views (below) ran beside it, so its wall time is an
upper bound. Release 2.1's abstract came from a clean clone of release 2.1's commit 46a0bd5 with ``make
eco-views ECO_NAME=framing`` (4 min 20 s, exit 0), as the README's table of releases says.

The working build of run r17, on which ``runs/signoff.csv`` was written with ``--record``, was lost
with the machine it stood on before the clean run finished, so the final DEF of r18 was not compared
byte by byte with the working build's. Instead the sign-off's ``record`` check compared all 19 recorded
figures of r18 with the recorded rows and passed, and every recorded figure is equal to the digit: power
64.2399 mW, setup +0.1095 ns, hold +0.010494 ns, wire length 392,350 um, 30,371 synthesized cells,
39,248 timed endpoints. The own power run of the routed layout gives 64.498 mW on the workload and
59.641 mW on the merge test, as on the working build. SHA-256 of r18's final DEF:
``28410b91fa5ba15460fd5a7fe72a1ec91d7f2bbed1f223db1f82b876485526a2``.

Sign-off report (excerpt)
-------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS flip_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   slack | setup/func/SS  0.1095 ns, u_core.u_counters.event_q[2]$_SDFF_PP0_/QN to u_core.u_counters.value[94]$_SDFF_PP0_/D
   slack | setup/shift/SS 0.82652 ns
   slack | hold/func/FF   0.010494 ns, pwdata[4] to u_registers.threshold[4]$_SDFFE_PP1P_/D
   slack | hold/func/SS   0.025791 ns;  hold/func/TT 0.018877 ns;  setup/func/TT 0.23466 ns; setup/func/FF 0.29151 ns
   clocks | slew/func/TT  30.422 ps (at most 60)
   clocks | port_skew/func/SS/core_clk 0.013046 ns (at most 0.05); clock_skew 32.4 ps; latency 256.5 ps
   ir | drop/VDD 1.1827 % (at most 3), 8.28 mV at u_core.g_pair[0].u_pair.u_received.u_macro
   ir | drop/VSS 1.15 %, 8.05 mV at u_core.g_pair[1].u_pair.u_decision.u_macro
   power | total 64.24 mW on the run test=workload, mode func, corner TT (macros 50.16, clock 3.13)
   mutants | all 28 of 30 caught; control 18 of 20 caught
   coverage | lines 328 of 328, branches 113 of 113
   rtl | registers 9589 of 9666 registers' next states proved equal to the RTL; random: 0 differences in 64 runs of 20000 cycles
   drc | drc_violations 0, stock markers 33682
   goals | power_mw 64.24 (at most 67); ir_drop_pct 1.1827 (at most 1.5)

The ``--release`` run on the same build gave the same figures and ``SIGNOFF PASS flip_decoder: 29
passed``.

Own checks of ``make signoff``
------------------------------

All passed on r18, and each planted fault failed as it must:

.. code-block:: text

   SCAN SHIFT PASS: 9 chains, 2366 cycles
   RESET X PASS: 6 control outputs known from reset release to 874.5 ns        (RTL and synthesized netlist)
   SLVT SHARE PASS: 3.00% (at most 25%)            RVT 90.34%, LVT 6.66%, SLVT 3.00%
   CLOCK TREE PASS   SS: core_clk 699 buffers, 164 gates, 9,347 sinks, 8 levels; registers 248.1 to 284.0 ps,
                     largest clock slew 38.8 ps; FF: registers 151.4 to 174.1 ps
   LIBERTY CHECK PASS: 1212 port checks within 1.0 ps   (planted late setup: LIBERTY CHECK FAIL, as required)
   IR SPLIT PASS                                        (planted 2 mV offset: IR SPLIT FAIL, as required)
   spare check: 6 passed, 0 failed   61 groups, 732 cells, 2.0% of 36421 function cells, farthest 21.90 um
   port cells: 2 passed, 0 failed    farthest 2.23 um
   equivalence: 2050 of 2050 compare points proved, none open or undecided, certificate accepted, 7.3 s
                                                        (planted fault: not every compare point is proved)
   bench on the final netlist: 12 passed, 0 failed
   gating check: passes on the workload; its 4 planted faults each fail it
   bank power-up: BENCH PASS; its planted fault without the reset term: BENCH FAIL (32 errors)
   own power, routed layout: 64.498 mW on the workload, 59.641 mW on the merge test; a wrong scope is refused

Own power run on the workload (excerpt):

.. code-block:: text

   group                    cells  internal mW  switching mW  leakage mW  total mW
   memory macros (assumed)  10                                            30.000
   memory macros (Liberty)  10     18.828       0.000         1.289       20.117
   registers                9646   4.962        0.975         0.004       5.942
   clock buffers            732    1.149        1.879         0.003       3.031
   clock gates              166    0.153        0.039         0.003       0.195
   combinational logic      24981  1.159        3.654         0.012       4.825
   hold buffers             674    0.062        0.113         0.000       0.175
   port buffers             222    0.027        0.036         0.000       0.063
   spares                   732    0.149        0.000         0.000       0.149
   total                    37163  26.490       6.697         1.311       64.498

LEF comparison with release 2.1:

.. code-block:: text

   reference: MACRO flip_decoder, 247.59 x 62.1 um, 248 pins, 13 obstruction shapes on 13 layers
   compared:  MACRO flip_decoder, 247.59 x 62.1 um, 248 pins, 13 obstruction shapes on 13 layers
   LEF COMPARE PASS: 248 pins equal, outline 247.59 x 62.1

Integration figures
-------------------

The supply pin currents were regenerated from r18's sign-off IR analysis (``checks/pin_currents.py``,
``doc/supply_pin_currents.csv``): 91.8 mA a net, ``VDD`` 41.9 mA south and 49.8 mA north, ``VSS``
41.2 mA and 50.6 mA. ``checks/column_drop.py`` on them (64.2 mW, block drop 8.28 mV) gives 114 mohm
for the chip's feed at an inner joint and at most 3.31 mA a ``VDD`` strap. The clock tables, the scan
chain lengths, the views and the Liberty check of the integration notes give r18's figures.

Not done in r18
---------------

- The final DEF was not compared byte by byte with the working build's (lost with its machine); the
  recorded figures were compared instead, as above.
- The CI run on 5d1d291 shared the machine with this build. ``.ci/run`` on a clean clone of 9c36476,
  which adds only this record and the renewed documents to 5d1d291, ran on the idle machine: 10 passed,
  0 failed in 5 min 43 s.
- The views of r18 were not read by a chip-level run.
