r20: closing 0.9 ns
===================

Run r19 found no endpoint failing at 0.9 ns, and 35 under the +45 ps target in release 3.0's layout,
all of them logic depth or port paths that the 1.0 ns layout had sized for 1.0 ns, with no wire or
memory class among them. We judged each kind of fix that the release allows against that record. Only
one was needed: building the layout at 0.9 ns, so that synthesis maps for the new period and the
repairs of placement, the tree and the routed layout size and swap the cells on the paths that the
timer finds short. The layout is r19's second one (commit 49b751b, ``CORE_PERIOD=900``), and release
4.0 keeps it.

Before and after
----------------

Both columns are timed at 0.9 ns at SS in ``func`` and their power is taken at TT on the workload at
0.9 ns. "Before" is release 3.0's layout, "after" the layout built at 0.9 ns. At placement the slack is
the own timer's with ideal clocks and the power our own (``make power POWER_STAGE=3_place
POWER_PERIOD=900``). The routed figures are the sign-off's, except the own-timer rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement, before
     - Placement, after
     - Routed, before
     - Routed, after
   * - Setup at SS
     - +9.2 ps
     - +54.7 ps
     - +9.5 ps
     - +82.5 ps
   * - Failing endpoints
     - 0
     - 0
     - 0
     - 0
   * - Endpoints under +45 ps (own timer)
     - 16
     - 0
     - 35
     - 0
   * - Power at TT, 0.9 ns
     - 64.45 mW
     - 64.45 mW
     - 67.21 mW
     - 67.36 mW
   * - Cells, taps, macros and spares in the breakdown
     - 35,615
     - 35,442
     - 37,163
     - 37,119
   * - SLVT share of cells
     - 1.78%
     - 3.08%
     - 3.00%
     - 3.09%
   * - LVT share of cells
     - 4.41%
     - 8.25%
     - 6.66%
     - 8.15%
   * - Hold buffers
     - n/a
     - n/a
     - 674
     - 863

The own power of the routed layouts at 0.9 ns is 67.488 mW before and 67.615 mW after. The 0.13 to
0.15 mW that the closure costs are the LVT and SLVT cells' leakage and internal power and 189 more hold
buffers (0.045 mW). The same layout at 1.0 ns takes 64.37 mW by the sign-off (release 3.0: 64.24).

By stage, the layout at 0.9 ns (own timer, SS, ``func``):

==============  =========  ===========================  ==========================================
Stage           WNS ps     Endpoints under +45 ps       Worst endpoint
==============  =========  ===========================  ==========================================
placement       +54.7      0                            ``fallback`` from the reset copy
clock tree      +35.8      4                            unit 3's ``flips[4]``, group 6's read rows
global route    +48.6      0                            ``fallback`` from the reset copy
routed          +69.2      0                            ``fallback`` from the reset copy
sign-off        +82.5      0                            ``retire_ready`` to retire's output valid
==============  =========  ===========================  ==========================================

The four endpoints of the tree stage are its propagated clocks before the repair at global route, which
restored them. Global route listed one gcell edge over its reserve, in a gcell without cells, and no
edge over capacity. The detailed route took 11 iterations and 11.3 s on 8 threads, against the router's
limit of 2,400 s, and ended with 0 violations.

Each kind of fix
----------------

- RTL. No change. The deepest logic, the event counters, has +89.0 ps to ``value[127]`` at route
  (own timer), 44 ps above the target, and unit 1's flip count +185.8 ps. A split carry in the
  counters would add a stage and change what an APB read returns just after an event, for margin that
  the layout already has. The RTL stays frozen at 8f32500.
- Floorplan and placement. No change. The worst ten paths spend 0 to 23% of their data path in nets,
  so no path is in the wire class, and the pins, outline and supply pins stay release 3.0's.
- Threshold voltage and sizing. Chosen by the timer on the short paths, with no blanket swap: at
  placement SLVT grew from 633 to 1,090 cells (1.78% to 3.08%) and LVT from 1,569 to 2,922, while the
  cell count fell by 173. The worst counter path is 25 of 26 cells SLVT, and its capture flop is the
  SLVT scan flop.
- Clock tree. The sign-off's skew at SS is 29.6 ps with release 3.0's tree settings (30 ps limit in the
  tree builder), inside the 35 ps of release 4.0, and the slew 29.5 ps at TT. The clusters stay as they
  are, since run r17 found that larger clusters widen the register spread and add hold buffers. No
  useful skew was used, because no path needs it.
- Hold. The routed repair took 863 hold buffers (674 in release 3.0), and hold at FF is +12.7 ps in
  both modes (release 3.0: +10.5), on a scan link of the counters (``value[126]`` to ``value[127]``'s
  scan input). The APB inputs have +22.7 ps at FF by the own timer (``pwdata[8]``), where release 3.0's
  worst was +10.5 ps on ``pwdata[4]``.

Report lines
------------

.. code-block:: text

   func mode, slow corner, 6_final with extracted parasitics, core_clk period 900.000000 ps
   worst setup slack 69.2 ps, total negative slack 0.0 ps
   endpoints surveyed 20343, failing (slack < 0) 0, under the target of 45.0 ps 0
      1     69.2  port           9  3  16%  9/0/0    u_core_reset.release_stages[1]     fallback
      5     87.7  logic depth   20 17   3%  19/1/0   u_core.u_counters.flips_q[21]      u_core.u_counters.value[287]
      6     89.0  logic depth   26 25   1%  25/1/0   u_core.u_counters.event_q[3]       u_core.u_counters.value[127]

   SIGNOFF FAIL flip_decoder_fast (not signed off): 28 passed; failed: record
   figures: power_mw=67.357 period_ns=0.9 setup_slack_ns=0.082508 hold_slack_ns=0.012659
   SIGNOFF FAIL flip_decoder (not signed off): 28 passed; failed: record
   figures: power_mw=64.373 period_ns=1 setup_slack_ns=0.18251 hold_slack_ns=0.012659

Both runs failed only ``record``, whose rows were release 3.0's, and both were then run with
``--record`` on this build. Run r21 is the release run from a clean checkout.

Not run
-------

The larger clusters, a tighter skew limit and useful skew were judged from run r17 and this run's
figures, not run again at 0.9 ns. The cause of the 189 extra hold buffers was not traced path by path.
