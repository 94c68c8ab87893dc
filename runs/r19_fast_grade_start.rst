r19: where 0.9 ns fails, before any change
==========================================

Release 4.0 must close core_clk at 0.9 ns with at least +45 ps of setup at SS in ``func`` on a layout
that also signs off at 1.0 GHz (Flip decoder specification, Speed grades). Before any change we timed
two layouts at 0.9 ns, both with release 3.0's RTL (frozen at 8f32500) and floorplan:

- release 3.0's own layout, built at 1.0 ns and timed at 0.9 ns. The flow at commit 49b751b with
  ``CORE_PERIOD=1000`` rebuilt it on this machine with a final DEF equal byte for byte to run r18's
  (SHA-256 ``28410b91…26a2``), so these are release 3.0's figures;
- release 3.0's RTL and floorplan laid out at 0.9 ns: synthesis, placement, tree, route and the routed
  repair run with ``CORE_PERIOD=900`` (commit 49b751b, the flow otherwise release 3.0's).

The sign-off figures come from ``signoff run signoff/flip_decoder_fast.toml`` (``--only
slack,clocks,power`` on the first, the whole run on the second). The endpoint classes come from ``make
setup-classes`` (``flow/setup_paths.tcl``: every endpoint of ``func`` at SS, one path each, classed as
memory access, clock-gate enable, port, wire where nets take 40% of the data path or more, else logic
depth). The own timer reads 8 to 13 ps less than the sign-off on port paths, because its port budgets
count from the ideal clock edge where the sign-off counts from the mean clock arrival.

Figures at 0.9 ns
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0's layout at 0.9 ns
     - Release 3.0's RTL laid out at 0.9 ns
   * - Setup at SS, ``func``, sign-off
     - +9.5 ps
     - +82.5 ps
   * - Setup at SS, own timer, placement / routed
     - +9.2 / +1.2 ps
     - +54.7 / +69.2 ps
   * - Failing endpoints (slack below 0), placement / routed
     - 0 / 0
     - 0 / 0
   * - Endpoints under the +45 ps target, placement / routed
     - 16 / 35
     - 0 / 0
   * - Hold at FF, sign-off
     - +10.5 ps
     - +12.7 ps
   * - Clock skew at SS, sign-off
     - 32.4 ps
     - 29.6 ps
   * - Power at TT, workload at 0.9 ns, sign-off
     - 67.21 mW
     - 67.36 mW
   * - IR drop at that power
     - not run
     - 1.23% (8.59 mV)

No endpoint fails at 0.9 ns in either layout, and release 3.0's own layout misses only the margin. The
whole sign-off of the layout at 0.9 ns passed every check in both configurations except ``record``,
whose rows are release 3.0's (setup +0.1825 ns at 1.0 ns against the recorded +0.1095, wire length
381,130 against 392,350 um) and, for the fast configuration, absent.

Release 3.0's layout at 0.9 ns by class
---------------------------------------

The 35 routed endpoints under the target, by the module of the endpoint:

=================================  =================  =========
Module                             Class              Endpoints
=================================  =================  =========
``u_core.u_counters``              logic depth        16
``u_core.u_counters``              clock-gate enable  1
``u_core.g_unit[1]`` to ``[4]``    logic depth        11
``u_core.u_step_control``          logic depth        2
``u_core.g_group[4]``              logic depth        1
``u_core.g_pair[3]``               clock-gate enable  1
ports (``fallback``, ``retire_valid``)  port          2
``u_core.u_retire``                port               1
=================================  =================  =========

No path is long in wire (the worst ten spend 1 to 2% of their data path in nets) and none touches a
memory. The ten worst, routed (own timer; stages are cells on the data path, levels those that are not
buffers or inverters, flavours SLVT/LVT/RVT):

.. code-block:: text

   Rank Slack ps  Class        Stages Levels  Wire  SL/L/R   Startpoint                          Endpoint
      1      1.2  logic depth      27     24    1%  19/7/1   u_counters.event_q[2]               u_counters.value[94]
      2      8.9  logic depth      27     24    1%  19/8/0   u_counters.event_q[2]               u_counters.value[95]
      3     14.1  logic depth      13     11    2%  0/1/12   g_unit[1].u_unit.mask[20]           g_unit[1].u_unit.flips[7]
      4     14.8  logic depth      13     12    2%  0/1/12   g_unit[1].u_unit.mask[20]           g_unit[1].u_unit.flips[8]
      5     20.5  logic depth      28     26    1%  22/6/0   u_counters.event_q[1]               u_counters.value[63]
      6     21.2  logic depth      25     21    1%  17/1/7   u_counters.event_q[0]               u_counters.value[25]
      7     21.9  logic depth      12     10    1%  0/2/10   g_unit[4].u_unit.mask[53]           g_unit[4].u_unit.flips[18]
      8     22.0  logic depth      12      9    1%  0/2/10   g_unit[4].u_unit.mask[53]           g_unit[4].u_unit.flips[17]
      9     23.6  logic depth      26     23    1%  19/5/2   u_counters.event_q[2]               u_counters.value[93]
     10     25.1  logic depth      26     24    1%  22/4/0   u_counters.event_q[4]               u_counters.value[159]

At placement the same layout had 16 endpoints under the target: the reset copy into ``fallback``
(+9.2 ps, 6 stages), unit 2's flip count (5), the retire weight behind the step control (7), two
counters and ``retire_valid``.

What each class would take
--------------------------

- Counters, logic depth. A 32-bit add of a registered amount, mapped as a carry chain of 24 to 26
  levels, already 19 of 27 cells SLVT in release 3.0's layout. The layout at 0.9 ns keeps the chain
  (25 levels to ``value[127]``) and makes it up from SLVT cells with larger drives and an SLVT capture
  flop with a shorter setup: the data arrive 70 ps earlier at ``value[94]`` (1,014.8 against 1,084.5 ps)
  and are required 37 ps later. A split carry in the RTL would gain more, at the cost of a stage.
- Units' flip counts, logic depth. The S5 count of four 16-bit quarters of the flip mask, 12 to 13
  cells, all but one RVT, 31 to 44 ps short: sizing and LVT. In the layout at 0.9 ns, synthesized for
  that period, the same endpoint (unit 1's ``flips[7]``) has +185.8 ps.
- Step control into the group read rows and the retire weight, logic depth. A decoded step bit with
  fanout, 10 to 19 cells, mostly RVT: sizing and LVT.
- Ports. The reset copies gate ``fallback`` and ``retire_valid`` at the port, and ``retire_ready`` feeds
  the output valid flop: 6 to 9 cells each, sized and swapped by the timer.
- Clock-gate enables. The counters' input gate and pair 3's data gate, whose enables must settle
  before the gate's own setup: sizing on the enable's cone, or an enable taken a cycle earlier.

Every class is logic depth or a port path that the timer can size and swap, and the layout at 0.9 ns
shows that this happens without a change to the RTL or the floorplan: none of its 20,343 endpoints is
under the target. Run r20 judges each fix.

Not run
-------

The IR analysis and the rest of the sign-off were not run on release 3.0's layout at 0.9 ns, which is
not a candidate. The hold figures of that layout are the sign-off's at 0.9 ns, which equal its 1.0 ns
figures, since hold does not depend on the period.
