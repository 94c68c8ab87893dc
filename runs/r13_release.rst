r13: release 2.0, a new layout with CORRECTED_BITS in the RTL and spare cells
=============================================================================

Release 2.0 lays the block out again from the RTL frozen at commit f5d3350, which holds release 1.2's
CORRECTED_BITS patch as it stood, with spare-cell groups designed into the floorplan (*Flip decoder
specification*, Spare cells). The flow is release 1.1's with the spare stage, release 1.2's pins drawn
from a table, the router's time limit and a routed repair to a setup margin added. Each attempt below
was judged at global route where it could be.

Attempts
--------

==========================================  ======================================================================
Layout                                      Result
==========================================  ======================================================================
no spares (f5d3350)                         global route +58.5 ps setup, +12.0 ps hold at SS in the flow's timing;
                                            stopped for the spare runs
spares placed, no edge margin               global route stopped (FLW-0941): one gcell edge one track over at
                                            (139.65, 32.49) um, where a group sat at the corner of memory pair 2;
                                            groups moved off a pair now keep 2 um from its halo
spares placed, margin 2 um                  global route +51.2 / +12.0 ps; detailed route stopped by the router with
                                            1,090 markers (below); three rounds of rerouting left 20 to 35 each
spares fixed on legal sites                 stopped at global placement (FLW-0961): a group beside pair 1 met the
                                            read registers fixed in front of the macro; each group row now takes
                                            the free row span nearest its point
M6 kept back by a fifth over the memories   global route left 21 gcell edges over capacity where cells stand, at
                                            the edges of pairs 1 to 3; taken back
router time limit of 2,400 s                global route +52.4 / +12.0 ps; detailed route 0 markers after 963 s;
                                            sign-off timing: setup +63.3 ps at SS, hold +12.4 ps at FF
routed repair to 100 ps, SLVT capture       23 cells resized and 12 capture registers swapped to SLVT: setup
registers                                   +101.0 ps, hold +12.4 ps; whole sign-off PASS, but the LEF comparison
                                            with release 1.2 failed: 246 of 248 pins placed anew
release 1.2's pins by centre and size       route closed at once; 99 M6 pins came out 0.070 um wide instead of
                                            0.069, so the comparison still failed
release 1.2's pin shapes as they stand      released layout (below)
==========================================  ======================================================================

The first full layouts fixed only the edge of each pin, so the pin placer chose new heights, order and
layers for the new netlist: 246 of 248 pins differed from release 1.2's abstract, which the chip's
floorplan holds. The pins are now drawn from a table of release 1.2's shapes (``flow/pin_table.tcl``
writes it from that release's final DEF, ``flow/pins.tcl`` draws it), and with them the layout is
quieter: the route closes in one pass, setup at the global route is +29.6 ps and after the routed
repair +110.5 ps, and the clock tree needs 83 fewer buffers.

The router's own stop on the first full layout:

.. code-block:: text

   [WARNING DRT-9910] 1090 violations are left after 7 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (4561 to 2120 in 16 passes). Cure: fewer
   wires over blocks (most over u_core.g_pair\[2\].u_pair.u_received.u_macro) ...

Most markers were shorts and end-of-line spacing on M6 over pairs 1 to 3 (283 shorts, 302 end-of-line
markers on M6 of 1,076), the only horizontal layer over a memory, where the received-word buses that
CORRECTED_BITS adds cross; 3 lay over a spare cell. Keeping part of M6 back there moved the overflow to
the pairs' edges, since every bus that crosses a pair's span has only M6 over the pair, so the route
was given time instead (``tools/backend.mk``). It stays for the released layout, whose route needs none
of it.

Setup at the first routed layout was +63.3 ps at SS. The worst paths ran from unit 2's ``mask[58]`` to
group 3's ``row_q``: an SDFHx1 drove 12.7 fF at a slew of 205 ps and an INVx1 rebuffer 9.5 fF at 151 ps,
so that the two stages took 307 ps. The flow's own timing read the path 50 ps lower (+13.7 ps), with
larger extracted loads. The routed repair (``flow/eco.tcl``, margin 100 ps) sized those drivers up and
left the ``retire_ready`` port's path into the retire FIFO at +98.7 ps, which no gate change improved,
so capture registers short of the margin take the SLVT master. A faster clock gate on that FIFO clocked
its registers earlier and cost ``write_ready`` 10 ps, so clock gates keep their flavour. On the released
layout the routed repair took the flow's timing from +55.7 to +99.2 ps, with no register left short of
the margin to swap.

Release runs
------------

``make signoff`` ran from a clean checkout of commit a8a592d, the release commit, in an empty build
folder beside the locked limits, in 51 minutes: synthesis, layout, GDS and views, the whole sign-off and
the own checks. Its final DEF is identical to the working build's below (apart from the header), so every
figure of this record is also the release run's. It ended with make's error, because the Liberty check
failed:

.. code-block:: text

   SIGNOFF PASS flip_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 9 chains, 2360 cycles
   RESET X PASS: 6 control outputs known from reset release to 874.5 ns     (RTL and netlist)
   SLVT SHARE PASS: 2.02% (at most 25%)
   CLOCK TREE PASS                                                          (SS and FF)
   LIBERTY CHECK FAIL: 35 port checks beyond 1.0 ps, 0 that could not be compared
   IR SPLIT PASS                                                            (and its planted fault failed)
   PASS  spare group within 23 um of every core cell   farthest 22.01 um
   equivalence: 2023 of 2023 compare points proved, none open or undecided, certificate accepted
   equivalence-final-test: the planted fault is found

``signoff run signoff/flip_decoder.toml --release --out build/signoff-release`` then ran on the same
build (the release bars, with nothing open), in 22 minutes, and its report reads ``"release": true,
"verdict": "PASS"`` with no check left unrun:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS flip_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks are not part of the sign-off command, so the release bars pass while the Liberty check,
one of the project's own, fails.

Sign-off of the working build
-----------------------------

``signoff run signoff/flip_decoder.toml --record`` on the working build of the released layout wrote
the rows of ``runs/signoff.csv`` (commit a8a592d):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
           note: 33759 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 79 of 30432 compare points rest on 20000 random cycles
           (u_core.g_unit[1].u_unit.flips[11], u_core.g_unit[1].u_unit.flips[12], ... and 76 more)
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 10 (all): rtl/fd_clock_gate.sv:9 ... scan_en inverted at pin SE
           note: survivor 97 (control): rtl/fd_step_control.sv:135 ... rst_sync_n stuck at 1
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flip_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==================  ==================  ==================
Figure                         release 1.1 (r11)   release 1.2 (r12)   release 2.0 (r13)
=============================  ==================  ==================  ==================
setup at SS, func / shift      +109.7 / +828.4 ps  +104.4 / +807.5 ps  +110.5 / +825.4 ps
setup at FF, func / shift                          +259.9 / +910.7 ps  +267.7 / +918.5 ps
setup at TT, func                                  +214.6 ps           +222.3 ps
hold at FF, both modes         +9.8 ps             +4.2 ps             +14.6 ps
hold at SS                     +33.3 ps            +30.3 ps            +41.3 ps
hold at TT                     +20.2 ps            +17.1 ps            +24.6 ps
clock skew at SS               54.7 ps                                 24.7 ps
clock slew (TT)                36.8 ps             56.2 ps             36.6 ps
port skew at SS                14.7 ps             17.8 ps             6.2 ps
clock latency at SS            260.4 ps            265.6 ps            258.6 ps
IR drop VDD / VSS              9.64 / 9.66 mV      9.63 / 9.64 mV      9.64 / 9.64 mV (1.38%)
power at TT                    70.8 mW             71.1 mW             71.0 mW (clock 3.7 mW)
SLVT share                     2.12%               2.50%               2.02%
utilization (routed)                               61.3%               61.1%
function cells                                     38,404              36,626 (1,224 hold buffers)
spare cells                    none                none                696 in 58 groups
instances with taps, macros                        41,604              39,826, and 40,522 with spares
wire length                    391,104 um                              382,350 um
=============================  ==================  ==================  ==================

The sign-off's ``rtl`` check leaves the next states of 79 registers to random runs, because its proof
does not settle their popcount and adder logic. It found no difference in 64 runs of 20,000 cycles,
and its ``equiv`` check proves all 9,640 registers of the routed netlist equal to the synthesized one:

.. code-block:: text

   u_core.g_unit[1].u_unit.flips[1, 2, 6, 7, 8, 11, 12, 13, 16, 17]
   u_core.g_unit[2].u_unit.flips[1, 2, 6, 7, 11, 12, 13, 16, 17]
   u_core.g_unit[3].u_unit.flips[1, 2, 6, 7, 11, 12, 16, 17, 18]
   u_core.g_unit[4].u_unit.flips[1, 2, 6, 7, 8, 11, 12, 13, 16, 17]
   u_core.g_unit[4].u_unit.difference[1, 2, 6, 7, 8, 11, 12, 13, 16, 17]
   u_core.u_retire.weight_s5[1, 2, 3, 6, 7, 11, 12, 16, 17, 21, 22, 23, 26, 27, 28, 31, 32, 33, 36, 37, 38]
   u_core.u_retire.weight_s6[0 to 9]

The project's own check proves the routed netlist against the RTL with every point settled
(``make equivalence-final``, the equivalence checker), so these registers are not listed as open; ``signoff/pending``
could not hold them anyway, since the sign-off accepts one list of open items and ``tb/pending`` is the
locked one:

.. code-block:: text

   equivalence: .../6_final.v equals the RTL
   equivalence: 2023 of 2023 compare points proved, none open or undecided, certificate accepted, 22.3 s
   equivalence: planted fault: _38123_ (XOR2x2_ASAP7_75t_R) made XNOR2x2_ASAP7_75t_R     (found, exit 1)

The own checks of ``make signoff`` on the same layout:

.. code-block:: text

   SCAN SHIFT PASS: 9 chains, 2360 cycles
   RESET X PASS: 6 control outputs known from reset release to 874.5 ns     (RTL and netlist)
   SLVT SHARE PASS: 2.02% (at most 25%)
   CLOCK TREE PASS                                                          (SS and FF)
   IR SPLIT PASS                 (VDD 9.64 mV at pair 0's decision memory: M7 2.76, M6 1.86, M5 1.67, M4 1.60)
   IR SPLIT FAIL on its planted fault (the worst VDD terminal 2 mV lower)
   spare group within 23 um of every core cell: farthest 22.01 um          (spare check, 6 of 6 passed)
   LIBERTY CHECK FAIL: 35 port checks beyond 1.0 ps, 0 that could not be compared
   (its planted fault failed it too, with 36)

The Liberty check fails on the released views. At FF, 34 APB outputs (``pready`` and ``prdata``, clock
to output max) read 1.07 to 1.14 ps lower slack in the model than in flat timing, and at SS ``fallback``
reads 1.05 ps lower:

.. code-block:: text

   corner  port               kind           flat      model     diff    tol interp  drive
   fast    pready             out max    4763.863   4762.720    -1.14   1.85   0.37   1.47
   fast    prdata[14]         out max    4828.991   4827.903    -1.09   1.67   0.19   1.47
   slow    fallback           out max    -137.484   -138.538    -1.05   1.78   1.32   0.46

The model holds ``pclk``'s 11.4 fF as one pin load, while flat timing sees the port net's resistance to
the tree's root cells (an ICG and three buffers, up to 28 um from the pin), so the port's driving cell
is 1.1 ps slower in the model (10.0 against 8.9 ps at FF). For ``fallback`` the model's table is 1.3 ps
off at its operating point. Every difference is pessimistic for the model and within its own bound, but
beyond the check's 1 ps; the miss stays open. A buffer beside the ``pclk`` pin, which would keep the
port net short, was not tried.

The Liberty check first failed on the views of the first full layout: three outputs (``retire_last``,
``retire_valid``, ``retire_weight[6]``) had tables with two index points, from which the check derives
no error bound, and it counted their 18 port checks as not compared. The bound is reported and does not
decide, so the check now compares such ports within 1 ps and lists them apart.

The LEF comparison with release 1.2's abstract (built at f4d8d1d, run r12):

.. code-block:: text

   LEF COMPARE PASS: 248 pins equal, outline 247.59 x 62.1

Clock tree
----------

The clock-tree check at SS, with the routed SPEF and no derates:

.. code-block:: text

   clock      buffers  gates  sinks levels   min (ps)   max (ps)  skew (ps)
   core_clk       684    155   9315      7     242.71     284.88      42.17
   core_clk  registers arrival 256.5 to 284.9 ps, spread 28.3 ps
   core_clk  memories  arrival 270.5 to 280.7 ps, spread 10.2 ps
   core_clk  port regs 360, arrival 261.2 to 276.3 ps, at most 7.6 ps from the mean of 268.8 ps
   pclk            31      2    441      4     105.69     120.29      14.60

The counter's flops are in the tree from its build, so no leaf buffer of release 1.2's ECO remains. The
tree has 684 buffers against 636 in release 1.1; the spare flops take leaves of their own (design review
case 38).

Spare groups
------------

58 groups: 20 on the grid, 23 more in bins of 100 or more registers of the units, retire and the
counters, and 15 around the memory pairs' channels; 696 cells, 1.9% of the 36,626 function cells. The
spare check on the routed DEF:

.. code-block:: text

   PASS  spare groups complete, each cell of its kind and fixed, no SLVT   58 groups, 696 cells (696 R),
                                                                       1.9% of 36626 function cells
   PASS  spare inputs tied to the group's low net, outputs open           1334 inputs tied, 116 flop clocks
                                                                       from core_clk
   PASS  spare groups in every bin outside the pair keep-outs             bins 18.88 x 19.98 um, 27 free,
                                                                       12 at least half under 5 pair keep-outs
   PASS  spare group within 23 um of every core cell                     farthest 22.01 um,
         u_core.g_pair\[1\].u_pair.received_read\[7\]$_DFF_P_ to spare_21; 51 cells beyond 20 um

Not done
--------

- The Liberty check fails (above); the port buffer for ``pclk`` was not tried.
- No metal-only fix was made on the spares (design review case 40).
- The chip-level run with the views and the ``shift`` mode in the Liberty check.
