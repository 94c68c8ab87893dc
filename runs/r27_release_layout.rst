r27: the layout of release 4.2
==============================

Run r27 is ``make signoff`` on the working build at commit 9f56caf, whose routed ECO gives every clock
gate enable with under 50 ps of hold at FF hold cells of its own (run r26). The layout up to the route
is run r26's, and the ECO put one HB2 cell before the enable of the retire pulse gate. Its build inputs
equal those of every later commit of release 4.2, and its final DEF is the release's (run r28).

Results
-------

Both configurations passed every check but ``record``, which failed on the figures that the new layout
moves. ``signoff run ... --record`` of both configurations on this build then gave SIGNOFF PASS (28
passed each, ``record`` not applicable) and wrote ``runs/signoff.csv`` (commit 1f60b5c). Every own
check of ``make signoff`` passed, each planted fault failed as it must, and the bench at 0.9 ns passed
all 12 runs.

.. code-block:: text

   SIGNOFF FAIL flip_decoder_fast (not signed off): 28 passed; failed: record
        fail setup_slack_ns: 0.10332, recorded as 0.072775 (within 0.018)
        fail wire_length_um: 4.067e+05, recorded as 3.8645e+05 (within 7.73e+03)
   SIGNOFF PASS flip_decoder_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   0.9 ns  setup/func/SS +103.3 ps, u_core.u_retire.weight_s5[7] to weight_s6[6]
           setup/shift/SS +408.6 ps (scan_en to a memory's write enable, its bound)
   both    hold/func/FF and hold/shift/FF +14.1 ps, u_core.u_retire.difference_s6[3] to difference_s6[4]
   both    clocks | skew 34.4 ps, port skew 9.3 ps, latency 274.5 ps, slew 30.6 ps at TT
   0.9 ns  power 68.21 mW (clock network 4.28 mW); 1.0 ns 65.15 mW (3.89 mW)
   own     GATE ENABLES PASS: worst 51.3 ps in u_core.u_retire.u_pulse_gate.u_cell at FF
   own     clock tree SS: registers 274.8 to 307.1 ps, spread 32.3 ps; FF: 28.9 ps (limit 35 ps)
   own     RESET EDGES PASS at 0.9 and 1.0 ns; the two planted faults: RESET EDGES FAIL (14 and 3 errors)
   own     spare groups: 59 groups, 708 cells, 1.9% of 36495 function cells; farthest 21.98 um

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1 (run r25)
     - Release 4.2 (this run)
   * - setup at SS in ``func``, 0.9 ns
     - +72.8 ps, the counters' input gate from ``retire_ready``
     - +103.3 ps, a retire weight register
   * - hold at FF, both modes
     - +11.9 ps
     - +14.1 ps
   * - retire pulse gate enable, hold at FF (own check)
     - +80.6 ps
     - +51.3 ps, one hold cell added by the ECO
   * - sign-off skew, port skew
     - 22.7 ps, 8.3 ps
     - 34.4 ps, 9.3 ps
   * - clock latency at SS
     - 267.8 ps
     - 274.5 ps
   * - hold buffers
     - 738
     - 716 from repair, one before the pulse gate's enable
   * - power at 0.9 ns, clock network
     - 68.12 mW, 4.26 mW
     - 68.21 mW, 4.28 mW
   * - IR drop at 0.9 ns
     - 1.22%
     - 1.23%
   * - spare groups
     - 61, 2.003%
     - 59, 1.9%
   * - wire length
     - 386.5 mm
     - 406.7 mm

The setup margin grew by 30.5 ps, and the counters' input gate, the worst path of release 4.1, now
reads +105.2 ps in the own gate-enable check. The skew grew by 11.7 ps with the same tree limit of 25
ps and stays 0.6 ps inside the specification's 35 ps. The spare count follows the placement and is
back inside the 1 to 2%. The wire is 5% longer than release 4.1's, on a placement that differs
throughout, and was not broken down further.

Not checked
-----------

A tighter tree limit, the larger clock-tree clusters and useful skew were not tried on this layout. The
APB inputs' hold was not reported apart by the own timer.
