r08: whole sign-off of the revised code
=======================================

The layout of the frozen RTL (commit 23ef696, with the flow of commit 7c6aa07) was built in the main
work folder and given the whole sign-off with ``--record``, which renewed ``runs/signoff.csv``, and then
the own checks. The only failure on the way was in a sign-off run of the layout before the last flow
fix, which left the ``fallback`` port without a buffer:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: fallback

A repair at placement had rebuilt the AND gate that masks ``fallback`` with the reset, merging the port
buffer into it (``AND3x2`` driving the port). The port buffers are now dont-touch from the placement
repair on (222 buffers), and the run below passes:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: 32210 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS flip_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on the same layout: scan shift through 9 chains (2,306 cycles), four-state reset on the
RTL and the netlist (6 control outputs known), SLVT share 1.15% and the clock tree all pass.

==========================================  ==================================  =====================
Figure                                      r08                                 r05 (first freeze)
==========================================  ==================================  =====================
Setup slack, func, SS / TT / FF             +57.5 / +210.0 / +262.7 ps          +89.2 / +217.9 / +257.6
Setup slack, shift, SS / FF                 +824.5 / +918.2 ps                  +823.3 / +916.6
Setup TNS, both modes and corners           0                                   0
Hold slack, func and shift, FF / TT / SS    +10.4 / +19.6 / +32.9 ps            +5.4 / +12.7 / +24.8
Hold TNS, both modes and corners            0                                   0
Clock skew, latency at SS                   45.4 ps, 257.9 ps                   48.2 ps, 300.3 ps
Clock slew                                  29.9 ps (limit 60)                  39.9 ps
Port skew                                   14.3 ps                             18.1 ps
Global route                                1 edge over its reserve, no cell    0
Router violations, DRC violations           0, 0                                0, 0
LVS                                         pass                                pass
Power at TT on the workload                 70.8 mW (55.8 mW memories)          69.0 mW
Static IR drop                              17.2 mV, 2.46%                      12.0 mV, 1.71%
Synthesized cells                           29,441                              26,752
Cells (no taps, fill or decap)              37,325, of which 1,310 hold buffers 33,148, 1,973
Instances with taps and macros              40,525                              36,348
Starting utilization, final                 50.2%, 60.1%                        48%, 57.0%
SLVT share                                  1.15%                               1.27%
Mutants, all / control                      29 of 30, 19 of 20                  28 of 30, 19 of 20
Coverage, lines / branches                  100% / 100%                         100% / 100%
==========================================  ==================================  =====================

The worst hold at FF (+10.4 ps) runs from the loop's status bundle into a counter flop, and the
APB input ``pwdata[1]`` follows at +10.5 ps. On the first freeze's layout ``make hold-classes`` found
scan links (a flop's output straight into the next flop's scan input) at the head of the list, at
+6.2 ps; repair now keeps about 10 ps in hand on every class, against 5 before. The worst setup path
at SS (+57.5 ps) is the increment of an event counter (``u_core.u_counters.event_q[3]`` to
``value[127]``).

The drop rose with the thinner M6 straps. Memory timing, power, the drop and the supply currents rest on
the macros' typical-only view and are estimates. Not run here: the sign-off's ``--release`` bars and a
build from a clean checkout, which run r09 covers.
