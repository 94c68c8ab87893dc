r24: the layout of release 4.1
==============================

Run r24 is ``make signoff`` on the working tree at commit ba58fa3 with the constraints of commit
8366a7e, which bound ``scan_en`` as an asynchronous input in ``shift`` and in the layout's constraints
(run r23). Its build inputs equal those of every later commit of release 4.1, and its final DEF is the
release's (run r25). A first try stopped in placement, where the placement check counted the 9,788
loads of ``scan_en`` as unconstrained endpoints while ``scan_en`` had a bound but no clocked arrival; the
layout's constraints now put its arrival on ``core_clk``.

Results
-------

Both configurations passed every check but ``record``, which failed on the figures that the new
exceptions and layout move. ``signoff run ... --record`` of both configurations on this build then gave
SIGNOFF PASS (28 passed each, ``record`` not applicable) and wrote ``runs/signoff.csv``. Every own check
of ``make signoff`` passed, each planted fault failed as it must, and the bench at 0.9 ns passed all 12
runs.

.. code-block:: text

   SIGNOFF FAIL flip_decoder (not signed off): 28 passed; failed: record
        fail excepted_endpoints: 21179, recorded as 1523; exceptions: 18, recorded as 17;
        timed_endpoints: 50476, recorded as 39248
   PASS  constrained  19 of 19 items passed
        note: timed by set_max_delay alone, with no port budget: core_rst_n, presetn, scan_en
   0.9 ns  setup/func/SS +72.8 ps (retire_ready to the enable of u_core.u_counters.u_input_gate);
           setup/shift/SS +407.1 ps (scan_en to a memory's scan enable, its bound)
   both    hold/func/FF and hold/shift/FF +11.9 ps, u_core.u_retire.weight_s6[7] to weight_s6[8]
   both    clocks | skew 22.7 ps, port skew 8.3 ps, latency 267.8 ps, slew 32.2 ps at TT
   0.9 ns  power 68.12 mW (clock network 4.26 mW); 1.0 ns 65.07 mW (3.87 mW)
   own     clock tree SS: registers 265.0 to 290.9 ps, spread 25.8 ps; FF: 18.8 ps (limit 35 ps)
   own     RESET X PASS; four-state-test: reset x: pready unknown at 19.9 ns
   own     RESET EDGES PASS at 0.9 and 1.0 ns; the planted fault: RESET EDGES FAIL (7 errors)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (run r21)
     - First 4.1 layout (run r22)
     - Release 4.1 (this run)
   * - setup at SS in ``func``, 0.9 ns
     - +82.5 ps
     - +77.5 ps
     - +72.8 ps
   * - setup at SS in ``shift``, 0.9 ns
     - +728.5 ps, gated flops untimed
     - +727.8 ps
     - +407.1 ps, ``scan_en`` bounded at 900 ps
   * - hold at FF, both modes
     - +12.7 ps
     - +11.9 ps
     - +11.9 ps
   * - sign-off skew, port skew
     - 29.6 ps, 8.0 ps
     - 41.7 ps, 23.7 ps
     - 22.7 ps, 8.3 ps
   * - clock latency at SS
     - 254.2 ps
     - 255.1 ps
     - 267.8 ps
   * - hold buffers
     - 863
     - not counted
     - 738 (485 of them the kit's hold cells)
   * - power at 0.9 ns, clock network
     - 67.36 mW, 3.62 mW
     - 67.35 mW, 3.43 mW
     - 68.12 mW, 4.26 mW
   * - spare groups
     - 57, 1.88%
     - 62, 2.0%
     - 61, 2.003%

The tree balanced to the specification's skew costs 0.64 mW of clock power at 0.9 ns: the builder
delays the early branches to the latest gated ones, and the latency rises by 13.6 ps. The spare count
follows the placement and lies 0.003 points above the specification's 2%. The worst ``func`` setup at
0.9 ns is the enable of the counters' input gate from ``retire_ready``, as in release 4.0's own
gate-enable check, 27.8 ps beyond the 45 ps target. The own check reads it at +76.8 ps on the flow's
parasitics, against the sign-off's own extraction.

Not checked
-----------

The APB inputs' hold was not reported apart by the own timer in this run (release 4.0: +22.7 ps at FF,
run r20). The larger clock-tree clusters and useful skew were not tried again with the new skew limit.
