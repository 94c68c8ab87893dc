r14: release 2.0 with the port buffers and clock roots at the pins
==================================================================

Release 2.0's first layout (run r13, commit a8a592d) passed the sign-off, but its Liberty views failed
the own check: 35 of 1,212 port checks lay 1.05 to 1.14 ps from flat timing, beyond the check's 1 ps.
Run r14 lays the block out again from the same netlist with the port cells held at their pins, and every
check passes on it.

Cause
-----

The block's timing model holds a port net as one load at its pin, while flat timing sees the wire's
resistance between the pin and the cells on the net. In r13 the port nets were long:

- ``pclk``'s port net carried 11.4 fF to an ICG and three root buffers up to 28 um in, so the chip's
  driving cell took 10.0 ps in the model and 8.9 ps in flat timing at FF. Every APB output lost that
  1.1 ps (``pready`` -1.14 ps, ``prdata`` -1.07 to -1.09 ps).
- ``fallback`` at SS lost 0.35 ps the same way on ``core_clk``, whose first buffer stood 18 um from the
  pin, and 0.70 ps in its own arc. With the clock slew set at the port on both sides, the model's table
  read 0.70 ps above flat timing at its own index points (525.48 against 524.79 ps). The model adds the
  delay of the port's driver from its table at the lumped load, while flat timing sees the 13 um of wire
  between that driver (``rebuffer3994``, a BUFx3) and the pin.
- Timed placement left port buffers anywhere between the pin and their logic: the floorplan's new port
  check, run on r13's placement, finds 47 ports beyond 5 um and ``scan_out[6]``'s buffer 149.8 um away.

Fix
---

``flow/port_buffers.tcl`` runs once global placement ends, after the read registers and before the
spare groups. It inserts a root buffer (BUFx12f, LVT) on each clock port and fixes it, and each data
port's buffer (an inverter on three scan inputs), on the free site nearest the pin, within 3 um of the
core's edge in the pin's row or the nearest row with room. The port buffers are held from repair, and
the spare flops take their clock from the root buffer's net. The clock tree is built below the root
buffers.

On the first layout of r14 (commit 1e07cb9) the Liberty check passed and the sign-off passed, but the
hold repair after the tree had put its buffers between the pin and the port buffer on 61 ingest inputs,
up to 5.00 um from the pin. The port nets are now held from repair too (commit 5611ed4), so hold
buffers stand behind the port buffer, and the block was laid out once more. The figures below are the
final layout's. The floorplan check holds each port's one cell within 5 um of its pin, on the placement
and (since then) on the routed layout, and its test moves ``fallback``'s buffer 20 um in and sees the
check fail:

.. code-block:: text

   PASS  each port's one cell within 5 um of its pin  225 ports, farthest 2.23 um (presetn to input752);
         on several cells, not judged: scan_mode; on no cell or unplaced: 20
   FAIL  each port's one cell within 5 um of its pin  225 ports, farthest 21.15 um (fallback to
         rebuffer3994); 1 beyond: fallback 21.1 um                                    (planted fault)

``scan_mode`` is held by case analysis and drives six cells with no buffer. The 20 unread bits of
``pwdata`` drive nothing.

Layout
------

The stages ran on 4 threads in a few minutes each. On the final layout, setup in the flow's own timing
was +94.0 ps with +12.5 ps of hold at global route, with one gcell edge over its reserve in a gcell that
holds no cell, and +106.0 ps after detailed routing, which took 44 s and left no violation. The routed
repair found nothing to do. The tree has 641 buffers against 684 in r13.

Register arrivals at SS spread over 38.3 ps against 28.3 ps in r13, and the sign-off's clock skew rose
from 24.7 to 38.8 ps, still below release 1.1's 54.7 ps. The tree builder now starts from the root
buffer at the west pin and puts its first buffer in the middle of the core (105.6, 31.3 um on the first
layout), where r13's stood at the west edge, so the branches to the east and west differ from r13's.
Hold at FF is +11.6 ps (r13 +14.6 ps, release 1.1 +9.8 ps). Its worst path is a scan link in the ingest
FIFO, which the flow repaired to its 12 ps margin in its own timing.

The clock-tree check at SS, with the routed SPEF and no derates:

.. code-block:: text

   clock      buffers  gates  sinks levels   min (ps)   max (ps)  skew (ps)
   core_clk       641    155   9315      8     227.81     282.40      54.59
   core_clk  registers arrival 244.1 to 282.4 ps, spread 38.3 ps
   core_clk  memories  arrival 262.3 to 274.7 ps, spread 12.4 ps
   core_clk  port regs 360, arrival 255.3 to 274.0 ps, at most 11.1 ps from the mean of 262.9 ps
   pclk            21      2    441      5     105.35     120.96      15.61

Liberty check
-------------

All 1,212 port checks lie within 1 ps. The largest difference is -0.65 ps, against -1.14 ps in r13:

.. code-block:: text

   corner  group     kind     ports worst diff  at                 bound there largest bound over bound beyond
   slow    fallback  out max      1      -0.50  fallback                  1.56          1.56          0      0
   slow    APB       out max     34      -0.65  pready                    0.79          0.79          0      0
   fast    APB       out max     34      -0.28  pready                    0.37          0.37          2      0
   LIBERTY CHECK PASS: 1212 port checks within 1.0 ps

Six checks lie within 1 ps but over the model's own error bound (``retire_ready``'s setup at SS, TT and
FF, ``pready`` at TT, ``pslverr`` and ``prdata[0]`` at FF), by 0.11 ps at most. The model is pessimistic
at each of them. Its planted fault, a setup of ``ingest_valid`` 30 ps late, still fails the
check.

Sign-off of the working build
-----------------------------

``signoff run signoff/flip_decoder.toml --record`` on the working build wrote the rows of
``runs/signoff.csv`` (commit 8a0d76b):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 77 of 30432 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
           note: 33579 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flip_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make signoff`` on the same layout:

.. code-block:: text

   SCAN SHIFT PASS: 9 chains, 2360 cycles
   RESET X PASS: 6 control outputs known from reset release to 874.5 ns     (RTL and netlist)
   SLVT SHARE PASS: 1.89% (at most 25%)
   CLOCK TREE PASS                                                          (SS and FF)
   LIBERTY CHECK PASS: 1212 port checks within 1.0 ps                       (its planted fault failed)
   IR SPLIT PASS                                                            (its planted fault failed)
   PASS  spare group within 23 um of every core cell   farthest 21.98 um, 55 cells beyond 20 um
   PASS  each port's one cell within 5 um of its pin    farthest 2.23 um (presetn to input752)
   equivalence: 2023 of 2023 compare points proved, none open or undecided, certificate accepted
   equivalence-final-test: the planted fault is found

=============================  ==================  ==================  ==================
Figure                         release 1.1 (r11)   release 2.0 (r13)   release 2.0 (r14)
=============================  ==================  ==================  ==================
setup at SS, func / shift      +109.7 / +828.4 ps  +110.5 / +825.4 ps  +115.8 / +823.5 ps
setup at FF, func / shift                          +267.7 / +918.5 ps  +276.7 / +917.5 ps
setup at TT, func                                  +222.3 ps           +235.8 ps
hold at FF, both modes         +9.8 ps             +14.6 ps            +11.6 ps
hold at SS                     +33.3 ps            +41.3 ps            +40.3 ps
hold at TT                     +20.2 ps            +24.6 ps            +22.3 ps
clock skew at SS               54.7 ps             24.7 ps             38.8 ps
clock slew (TT)                36.8 ps             36.6 ps             27.4 ps
port skew at SS                14.7 ps             6.5 ps              10.2 ps
clock latency at SS            260.4 ps            258.6 ps            252.1 ps
IR drop VDD / VSS              9.64 / 9.66 mV      9.64 / 9.64 mV      9.63 / 9.64 mV (1.38%)
power at TT                    70.8 mW             71.0 mW             70.7 mW (clock 3.4 mW)
SLVT share                     2.12%               2.02%               1.89%
utilization (routed)                               61.1%               60.9%
function cells                                     36,626              36,446 (1,115 hold buffers)
spare cells                    none                696 in 58 groups    696 in 58 groups
instances with taps, macros                        39,826              39,646, and 40,342 with spares
largest distance to a spare                        22.01 um            21.98 um
farthest port cell, placed                         149.8 um            2.23 um
Liberty check, largest diff                        -1.14 ps (FAIL)     -0.65 ps (PASS)
wire length                    391,104 um          382,350 um          382,687 um
=============================  ==================  ==================  ==================

The LEF comparison with release 1.2's abstract (built at f4d8d1d, run r12) still passes, since the pins
are drawn from release 1.2's shapes:

.. code-block:: text

   LEF COMPARE PASS: 248 pins equal, outline 247.59 x 62.1

Release runs
------------

``make signoff`` ran from a clean checkout of commit 8a0d76b, the release commit, in an empty build
folder beside the locked limits, in 41 minutes: synthesis, layout, GDS and views, the whole sign-off and
the own checks. Its final DEF is byte for byte the working build's, so every figure of this record is
also the release run's:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS flip_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 9 chains, 2360 cycles
   RESET X PASS: 6 control outputs known from reset release to 874.5 ns     (RTL and netlist)
   SLVT SHARE PASS: 1.89% (at most 25%)
   CLOCK TREE PASS                                                          (SS and FF)
   LIBERTY CHECK PASS: 1212 port checks within 1.0 ps
   LIBERTY CHECK TEST PASS: the check failed on the late setup of ingest_valid, and passed on the models
   IR SPLIT PASS                                                            (and its planted fault failed)
   PASS  spare group within 23 um of every core cell   farthest 21.98 um
   PASS  each port's one cell within 5 um of its pin    farthest 2.23 um (presetn to input752)
   equivalence: 2023 of 2023 compare points proved, none open or undecided, certificate accepted
   equivalence-final-test: the planted fault is found

``signoff run signoff/flip_decoder.toml --release --out build/signoff-release`` then ran on the same
build (the release bars, with nothing open), in 15 minutes, and its report reads ``"release": true,
"verdict": "PASS"`` with no check left unrun:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS flip_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not done
--------

- No metal-only fix was made on the spares (design review case 40).
- The chip-level run with the views and the ``shift`` mode in the Liberty check.
- The clock skew was not brought back to r13's 24.7 ps. It meets release 1.1's figure, and no other
  tree was tried.
- The sign-off's ``rtl`` check rests 77 of 30,432 compare points on 20,000 random cycles (79 in r13):
  units 1 to 4's ``flips``, unit 4's ``difference`` and retire's ``weight_s5`` and ``weight_s6``. the equivalence checker
  proves the routed netlist equal to the RTL with every point settled.
