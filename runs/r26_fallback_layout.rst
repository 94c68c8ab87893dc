r26: first layouts of release 4.2
=================================

Release 4.2 takes the ``fallback`` pulse of a ``retire_last`` beat that leaves on the second rising
edge after ``core_rst_n`` falls (commit 6f20491: ``fallback`` is its pulse register alone; commit
8162a0d: the reset-edges check holds such a beat and fails on release 4.1's RTL). Run r26 is ``make
signoff`` on the working build with that RTL, first at commit 8162a0d and then at commit fa7f169.

Mirrored chain
--------------

Synthesis of the mended RTL gave 30,486 cells against release 4.1's 30,461, with one gate fewer in the
function. Global placement then spread the check groups east to west: group 0 and the groups that the
ingest writes landed by the retire pins, group 6 by the ingest, and the ingest's and retire's buses
crossed the die. The chain's direction was set in the first iterations (weighted wire length at
iteration 20: 308.7 mm against 283.1 mm in run r25), and the global route failed:

.. code-block:: text

   [INFO GRT-9038] Overflow: 204 tracks on 128 gcell edges, 7 edges short of tracks.
   [ERROR FLW-0941] Global route leaves 6 gcell edges over capacity where cells stand

Global placement starts every cell near the middle of the core, so either direction of the chain is a
minimum, and the ports alone did not decide it. Commit 3224252 holds one register in eight of group 0
and of group 6 on the middle line of its zone while the cells are spread, and frees them once global
placement ends. The groups then lie west to east as in release 4.1 (group 0 at 20.1 um, group 6 at
230.6 um), and the global route passes.

Sign-off
--------

With the anchors, both configurations passed every check but ``record``, which failed on the figures
that the new layout moves. Every own check passed but one:

.. code-block:: text

   FAIL  record       17 of 19 items passed
        fail setup_slack_ns: 0.20332, recorded as 0.17278 (within 0.02)
        fail wire_length_um: 4.067e+05, recorded as 3.8645e+05 (within 7.73e+03)
   u_core.u_retire.u_pulse_gate.u_cell      1      32.8  retire_ready
   GATE ENABLES FAIL: 1 kinds under 45.0 ps at FF, func, core_clk 900 ps

The retire pulse gate's enable runs from ``retire_ready`` through an AO221 and one hold cell (55 ps at
FF), while the gate hangs on a leaf reached at 182.8 ps against the ports' reference of 159.4 ps. The
flow repairs hold to 12 ps, so it left the enable at +32.8 ps (release 4.1: +80.6 ps). Commit 9f56caf
gives the routed ECO stage a pass that puts hold cells before every clock gate enable under 50 ps at
FF (run r27).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1 (run r25)
     - Mended RTL, no anchors
     - Mended RTL with anchors
   * - synthesized cells
     - 30,461
     - 30,486
     - 30,486
   * - wire length after global placement
     - 320.8 mm
     - 347.7 mm
     - 330.6 mm
   * - global route overflow
     - 4 tracks on 3 edges, none where cells stand
     - 204 tracks on 128 edges, 6 where cells stand
     - 2 tracks on 2 edges, none where cells stand
   * - setup at SS in ``func``, 0.9 ns (sign-off)
     - +72.8 ps
     - not reached
     - +103.3 ps
   * - hold at FF (sign-off)
     - +11.9 ps
     - not reached
     - +14.1 ps
   * - retire pulse gate enable, hold at FF (own check)
     - +80.6 ps
     - not reached
     - +32.8 ps

Not checked
-----------

A clean-clone run of commit fa7f169 was started beside the working build. Its two sign-off runs gave
the same lines (28 passed each, ``record`` failed), and it was stopped in its own checks once the ECO
pass was chosen. The planted fault of the gate-enable check did not run in this run, because the check
itself stopped its make call first.
