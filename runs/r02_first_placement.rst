r02: first placement
====================

The first placement of the ``UNITS = 4`` netlist (10 macros, 34,264 instances with 3,179 taps and 9,233
scan flops) missed 1.0 ns at SS by 213 ps after global placement:

.. code-block:: text

   Startpoint: retire_ready (input port clocked by core_clk)
   Endpoint: u_core.u_counters.value[...] (rising edge-triggered flip-flop clocked by core_clk)
   slack (VIOLATED)                                    -206

Cause: the stall events (``ingest_valid`` and ``retire_ready`` with the ports' 400 and 450 ps budgets)
fed the 32-bit counter increment in the same cycle. The next worst paths were the flip-count popcount
in the flipping unit (-60 ps) and unit 4's bit term into the retire weight (-57 ps).

Fix: the counter events and flip counts are registered before the adders (the counters lag their
events by one cycle, which no output can see), and setup is repaired once at placement.

=================================  ===========  ==========
Figure                             before       after
=================================  ===========  ==========
WNS at SS, func, ideal clocks      -213 ps      +31.3 ps
TNS                                n/a          0
Utilization after placement        55.3%        55.3%
=================================  ===========  ==========

The worst path left is the S4 merge of group 3 into group 4 (row select, XOR, slide), the risk that the
plan names. Groups 3 and 4 end up about 90 um apart, because the placer spreads the spine unevenly and
the units sit between groups k+1 and k+2 rather than over group k+1. Region guides were not used,
because the placer treats every region as a fence.

Not checked here: the clock tree, hold and routing.
