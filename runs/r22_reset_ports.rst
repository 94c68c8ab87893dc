r22: first layout with the reset ports, shift timing and skew check mended
==========================================================================

Run r22 is ``make signoff`` on the working tree at commit 4fc8a87 with the first versions of the
constraint and check changes (committed, as changed after this run, in 3919fd0, 9c2d9e9 and ba58fa3),
on a machine whose build folder had been lost, so it started from synthesis. It lays out release
4.0's floorplan and settings with three faults of release 4.0 mended:

- the handshake outputs ``ingest_ready``, ``retire_valid``, ``fallback`` and ``pready`` were ANDed with
  the synchronizer's first copy, which clears at once when the reset port falls, so they fell between
  clock edges (*Design review*, case 65);
- ``shift`` held ``scan_en`` at 1, which keeps the kit's clock gate from passing a clock edge in the
  timer, so every gated flop had no clock in that mode (case 66);
- the clock-tree check allowed 10% of the period as skew, 90 ps at 0.9 ns, where the specification
  allows 35 ps at SS (case 67).

The run failed in both configurations and in two own checks. It decided three more changes, which run
r23 takes.

Before the run
--------------

The locked testbench, which now requires the handshake outputs to stay put when a reset port falls,
fails 8 of its 12 runs on release 4.0's RTL (``handshake outputs moved at once with core_rst_n (110 to
000)``, ``pready moved at once with presetn``) and passes all 12 at 1.0 and 0.9 ns on the mended RTL.
The new own check ``reset-edges`` fails on release 4.0's RTL with 7 errors, one for each reset that it
asserts between edges, for example::

   ERROR 434.300 ns: a core_clk output moved 0.700 ns after the last core_clk edge (ingest_ready 0, retire_valid 0, fallback 0)
   ERROR 1615.300 ns: a pclk output moved 7.000 ns after the last pclk edge (pready 0)

and passes on the mended RTL. Two faults of the counters' reset that the testbench describes as unseen,
the add flag without its reset and an add that wins over the clear, were planted again in the mended
RTL and pass all 12 runs, as before.

Results
-------

.. code-block:: text

   SIGNOFF FAIL flip_decoder (not signed off): 27 passed; failed: constrained, record
   SIGNOFF FAIL flip_decoder_fast (not signed off): 27 passed; failed: constrained, record
   FAIL  constrained  18 of 19 items passed
        fail crossings/shift: core_clk to pclk: no bound on the paths to u_apb_reset.clear_stages[0]$_DFF_P_/SE,
        u_apb_reset.clear_stages[1]$_DFF_P_/SE and 439 more; pclk to core_clk: no bound on the paths to
        u_core.g_group[0].u_group.g_row[0].row_q[0]$_SDFF_PP0_/SE, ... and 9385 more
   FAIL  record   excepted_endpoints: 31007, recorded as 1523; timed_endpoints: 50476, recorded as 39248
   clocks | skew 41.7 ps, port skew 23.7 ps, latency 255.1 ps
   own clock tree at SS: registers 245.7 to 285.0 ps, spread 39.4 ps
   reset x: pready unknown at 20.0 ns
   RESET X FAIL: 1 of 6 control outputs unknown after reset

Shift mode now times the gated flops: its worst hold at FF is a chain link between two check row flops
behind one row gate, +11.9 ps, the same as ``func``. Setup at SS was +77.5 ps at 0.9 ns, power 67.35 mW
at 0.9 ns and 64.37 mW at 1.0 ns, IR drop 1.227%.

Causes and fixes
----------------

Crossings in ``shift``. The first ``shift`` constraints made the mixed pairs of ``scan_en`` false (a
change launched against ``core_clk`` and caught by an APB flop, and the reverse). The sign-off requires
every path between the clocks to have a bound and takes a false path as none. Since both clocks and
``scan_en`` come from the tester, the mixed pairs are now bounded at one tester period
(``set_max_delay 10000 -ignore_clock_latency``), which replaces the functional crossing bound for them
only. The layout's constraints keep ``scan_en``'s setup false and its mixed hold false with the
crossings', so their own copies of those false paths were dropped.

Skew. With the 35 ps bound, the clock-tree check failed, and the sign-off's skew rose from 29.6 ps
(run r21) to 41.7 ps. The latest registers were units 3 and 4's ``pair_select`` and alignment
registers behind their S2 gates (285.0 ps), the earliest four spare groups' flops and the counters'
``corrected_next`` (245.7 to 250 ps). The tree builder had reported a tree of 20.6 ps with 22 ps kept
back for routing, and with a limit of 30 ps it may spend what is left on skew on purpose. A trial from
this run's placement with a limit of 20 ps and one with 25 ps gave the same tree: 9.0 ps at the tree
step, routed registers 251.1 to 271.2 ps (20.1 ps), port registers within 7.4 ps of the mean, clock slew
43.1 ps at SS, and the flow's final setup +97.2 ps. The flow takes 25 ps.

Four-state reset. The handshake outputs now come from ``rst_sync_n`` alone, which has no reset of its
own and is unknown at power-up until the second rising edge after the reset port falls. The check held
both ports low from time 0, which the simulator takes as no fall, so the synchronizer cleared only at
the first ``pclk`` edge (5 ns), ``rst_sync_n`` became known at the third (25 ns) and ``pready`` was
unknown after the release at 16 ns. With a real fall at power-up the output is known from the second
edge, but the shortest reset, 16 ``core_clk`` cycles, may hold only one ``pclk`` edge. The specification
and the integration notes now require a power-up reset to span two rising edges of its own clock (up
to 20 ns for ``presetn``), and the check lets both ports fall from unknown and holds ``presetn`` for
two ``pclk`` edges. ``four-state-test`` requires ``pready`` unknown with one edge (*Design review*,
case 68).

Not run
-------

The run was stopped in the own power runs, after the IR split, the spare and port checks, the routed
equivalence, the gating and power-up checks, the gate enables and the snapshot, in-flight and reset
edge checks had passed, because the change of the flow's settings for the trial made its power runs
lay the block out again. The clock tree at FF passed, and the SLVT share, the scan shift and the
four-state netlist check did not run after the failing four-state RTL check in the same make call.
