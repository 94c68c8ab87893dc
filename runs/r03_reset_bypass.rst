r03: reset bypass seen from the crossing check
==============================================

The crossing check, run on the placed netlist of r02, failed the core reset:

.. code-block:: text

   crossings:reset/core_rst_n   core_rst_n reaches 4294 clock-gate enables and flops in func

Cause: the test bypass of the reset synchronizer was written as ``scan_mode ? rst_n : stage``, and
synthesis built it as an AND-OR with a third, redundant term (``rst_n & stage``). With ``scan_mode`` held
at 0 that term still joins the raw reset to every synchronous clear.

Fix: the bypass is a wrapper (``fd_test_mux``) of two fixed kit cells (an inverter and an AO22), which
synthesis keeps as drawn, so that ``scan_mode`` low cuts the raw reset off.

The CI run at commit 0538dbd (r03 in the table) placed the fixed netlist: WNS +65.8 ps at SS in ``func``,
55.5% utilization, 34,014 instances (3,190 taps, 10 macros), 3.1% SLVT. The crossing check is run again
in the next whole sign-off run, and the row stays in ``signoff/pending`` until it passes.
