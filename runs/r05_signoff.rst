r05: first whole sign-off
=========================

``make signoff`` built the layout of commit 9b9d428 from a clean build folder (synthesis, floorplan,
placement, tree, routing, ECO stage, GDS and views in about 6 minutes on 4 and 8 threads), then ran the
whole sign-off and the own checks. The first run failed only ``record``, because ``runs/signoff.csv`` did
not exist yet. The same layout was run again with ``--record`` (at commit 88f0f67, which changed only
the own checks and documents), and that run ends:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: 38798 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS flip_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ==================================
Figure                                      r05
==========================================  ==================================
Setup slack, func, SS / TT / FF             +89.2 / +217.9 / +257.6 ps
Setup slack, shift, SS                      +823.3 ps
Hold slack, func and shift, FF / TT / SS    +5.4 / +12.7 / +24.8 ps
Clock skew, latency at SS                   48.2 ps, 300.3 ps
Clock slew                                  39.9 ps (limit 60)
Port skew                                   18.1 ps
Global route overflow                       0
Router violations, DRC violations           0, 0
LVS                                         pass
Power at TT on the workload                 69.0 mW (55.8 mW memories)
Static IR drop                              12.0 mV, 1.71%
Cells (no taps, fill or decap)              33,148, of which 1,973 hold buffers
Instances with taps and macros              36,348 (78,933 with fill and decap)
Utilization                                 57.0%
SLVT share                                  1.27%
Mutants, all / control                      28 of 30, 19 of 20
Lines, branches                             100%, 100%
==========================================  ==================================

The own checks on the routed layout: all nine scan chains shift (1,118 or 1,119 flops on core_clk, 407
on pclk), no control output is unknown after reset in the RTL or the synthesized netlist, and the clock
tree spreads 47.0 ps at the flip-flops of core_clk and 3.2 ps on pclk. The memories are clocked 163 to
302 ps after the core_clk port, ahead of the flip-flops (291 to 338 ps), on purpose. A first version of
the clock check judged the spread over every sink, memories included (184.6 ps), and failed. It now
judges the flip-flops and reports the memories apart.

Weak points that stay: the FF hold margin is 5.4 ps, global route is clean only with the low layer
reserves and the gap blockages of r04, every figure that touches the memories rests on their
typical-only view, and the instance count is about 12,000 under the planned 48,000.

Run r06 repeated the whole of ``make signoff`` from a clean checkout of commit 19a7582, with the locked
limits beside it, in 23 minutes. The layout and every figure above came out the same, ``record`` passed
against ``runs/signoff.csv`` (19 of 19 items), and the verdict was ``SIGNOFF PASS flip_decoder: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``. The scan shift, four-state, SLVT,
clock-tree and GDS layer checks passed in the same run.
