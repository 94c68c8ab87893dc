r09: release 1.0
================

``make signoff`` ran from a clean checkout of commit b0d11ac, the release commit, in an empty build
folder: synthesis, floorplan, placement, tree, routing, ECO stage, GDS, views, the whole sign-off and the
own checks, in 22 minutes. A first run of commit 2b5ad9b, whose layout is the same, failed only
``record``, because the read registers' new places had moved setup at SS by more than the record's
20 ps (+57.5 to +92.4 ps); ``signoff run --only slack --record`` on that layout renewed the two slack
figures, which is the only change of b0d11ac.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: 32290 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS flip_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 9 chains, 2306 cycles
   RESET X PASS: 6 control outputs known from reset release to 874.5 ns
   SLVT SHARE PASS: 1.35% (at most 25%)
   CLOCK TREE PASS

``signoff run signoff/flip_decoder.toml --release`` then ran on the same build (the release bars, with
nothing open), and its report reads ``"release": true, "verdict": "PASS"`` with no check left unrun:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS flip_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================================  ==================================
Figure                                      r09, release 1.0
==========================================  ==================================
Setup slack, func, SS / TT / FF             +92.4 / +217.7 / +262.9 ps
Setup slack, shift, SS / FF                 +829.1 / +919.6 ps
Setup TNS, both modes and corners           0
Hold slack, func and shift, FF / TT / SS    +10.4 / +17.9 / +32.8 ps
Hold TNS, both modes and corners            0
Clock skew, latency at SS                   48.7 ps, 273.0 ps
Clock slew                                  42.7 ps (limit 60)
Port skew                                   13.3 ps
Global route                                1 edge over its reserve, no cell
Router violations, DRC violations           0, 0
LVS                                         pass
Power at TT on the workload                 70.6 mW (55.8 mW memories)
Static IR drop                              17.2 mV, 2.45%
Synthesized cells                           29,441
Cells (no taps, fill or decap)              37,626, of which 1,677 hold buffers
Instances with taps and macros              40,826
Utilization                                 60.3%
SLVT share                                  1.35%
Mutants, all / control                      29 of 30, 19 of 20
Coverage, lines / branches                  100% / 100%
==========================================  ==================================

The views of ``make views`` in this run: GDS 63.5 MB, abstract LEF 58 kB, netlist 5.1 MB, SPEF 63.0 MB,
Liberty at SS, TT and FF 603, 613 and 599 kB, the SDC of ``func`` and ``shift`` 112 and 116 kB. The
memory figures are estimates, since the macros have a typical-only view.
