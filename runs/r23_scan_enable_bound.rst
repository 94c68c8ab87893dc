r23: skew limit of 25 ps, and the bound on scan_en
===================================================

Run r23 is ``make signoff`` on the working tree at commit ba58fa3, with the tree builder's skew limit
at 25 ps and the mixed clock pairs of ``scan_en`` in ``shift`` bounded at one tester period (10 ns)
instead of false (run r22). It was stopped after the 1.0 GHz configuration, because that configuration
had shown the next fault and the layout had to change again.

Results
-------

.. code-block:: text

   SIGNOFF FAIL flip_decoder (not signed off): 27 passed; failed: sdc, record
   FAIL  sdc   fail limits/shift: set_max_delay: 10 (at most 1)
   PASS  constrained
   clocks | skew 20.2 ps, port skew 12.2 ps, latency 251.6 ps, clock slew 32.5 ps at TT
   slack  | setup/func/SS +197.8 ps at 1.0 ns (+97.8 ps at 0.9 ns), hold +12.3 ps
   power  | 64.74 mW at 1.0 ns

The skew limit did what the trial of run r22 showed: the sign-off's skew fell from 41.7 to 20.2 ps and
the port skew from 23.7 to 12.2 ps.

Cause and fix
-------------

The crossing bound now stood, but the locked limits allow no ``set_max_delay`` above 1 ns (0.9 ns in
the fast configuration), and ``shift`` gives every port a budget of 5 ns against a tester clock. A
tester input whose loads lie in both domains is then a crossing that starts 5 ns into the period, and
no bound of 1 ns can hold it. ``scan_en`` is therefore bounded as the resets are, as an asynchronous
input: ``set_max_delay`` of one ``core_clk`` period from the port to every load, and its hold false,
since the tester changes it only between shift and capture. The sign-off then reports it as timed by
``set_max_delay`` alone, with no port budget.

A trial of that bound on this run's layout (``signoff run --only sdc,constrained,slack,clocks,
exceptions`` on a scratch copy of the fast configuration) passed ``sdc``, ``constrained``, ``clocks`` and
``exceptions``, but failed ``slack``: the tree that carries ``scan_en`` to 9,788 loads had been built
with its setup false, and took up to 1.35 ns at SS.

.. code-block:: text

   fail setup/shift/SS: -0.44618 ns (at least 0), scan_en to u_core.g_group[3].u_group.g_row[7].row_q[25]$_SDFF_PP0_/SE;
        3291 of 30017 endpoints miss, by 493.5 ns in all
   fail setup/shift/TT: -0.011247 ns (at least 0), 16 of 30017 endpoints miss

The layout's constraints now give ``scan_en`` the same bound, so that the tree is built to it (run
r24). Its arrival at the port is put on ``core_clk`` there, because the placement check counts
endpoints reached only through a path delay from an unclocked input as unconstrained (it stopped the
first try of run r24 with 9,788 such endpoints).
