=================
Integration notes
=================

``flip_decoder`` is handed to chip integration as a hard block for the column of sixteen decoder
slices. The slices abut north and south, take their data on the west edge and send it on from the east
edge. Each is 247.59 x 62.10 um, built flat on ASAP7 with the metal stack cut to M1 to M7, and runs
``core_clk`` at 1.0 GHz. These notes give what the top needs to place the block, feed it and time it.
The function, ports and registers are given in *Flip decoder specification* and *Flip decoder
interface*.

The hand-off holds the views of the routed block (GDS, LEF abstract, final netlist, Liberty models,
SPEF and the constraints of both modes), the stack set-up script ``flow/stack/derive_platform.py`` and
the supply pin pitch and offsets given below.

These notes describe release 3.0 (run r18) in the section Release 3.0, in Supply currents, in the
release 3.0 figures of IR drop between the levels, in Straps of one column, Feed required from the chip
and Clocking, and in the views and the Liberty check. The other sections give release 2.0 (run r14), which release 3.0
follows in pins, outline, supply pins, grid, register map and interface, and release 2.1 (run r15)
where the section Release 2.1 says so: it is release 2.0 with one register changed in metal. Release 2.0 is a new full layout of the
RTL frozen at commit f5d3350. That
RTL contains the register CORRECTED_BITS at 0x34, which release 1.2 (run r12) had added by a functional
ECO on the routed database of release 1.1 (commit e956f78, run r11), so the register map is release
1.2's and ends at 0x34 (*Flip decoder interface*, Registers). The floorplan now holds 58 groups of spare
cells for metal-only fixes, each of 12 RVT cells named ``spare_NN_kind`` (*Flip decoder specification*,
Spare cells and Using the spares). The outline and the supply pins with their pitch and offsets are
those of release 1.2. Every signal pin keeps release 1.2's layer and shape, so the abstract equals
release 1.2's pin by pin (see Outline and pins and Hand-off views).

Run r14 replaces release 2.0's first layout (run r13), whose views failed the Liberty check. The flow
differs in two steps. Every port's buffer and a root buffer on each clock port are fixed at the pin
once global placement ends (commit e0199b8), and the nets from the pins to these cells are held from
timing repair (commit 5611ed4). See Outline and pins and Liberty check.

Where a section compares releases, release 1.2's figure (run r12) is given in brackets or beside
release 2.0's, and release 1.1's (run r11) where the section had it. The Liberty check compares with
run r13 instead. A figure that was not measured on release 2.0 names the run it comes from.

Release 1.1 had the outline, pins, supply pin pitch and offsets, interface and views of release 1.0
(commit b0d11ac, run r09). Its power grid inside the block was new, so its supply currents and its
share of the IR budget differed. Releases 1.2 and 2.0 keep release 1.1's grid.


Release 3.0
===========

Release 3.0 (run r18) is a new layout of the RTL frozen at commit 8f32500. It keeps release 2.1's
function, registers, ports and timing budgets: FRAMING_ERRORS counts misframed positions as in release
2.1, now in the RTL. The block takes less power. A unit's decision write-back without flips is
skipped, and check rows and the units' check row banks hold when they would not change (*Flip decoder
specification*, Power). The chip sees these changes only in the block's power and supply currents,
which now depend more on the error rate: the workload's figure holds at 0 to 4 errors a position, and
many flips take most decision writes again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run r18)
     - Release 2.1 (run r15)
   * - Power at TT on the workload, 3 mW a memory
     - 64.2 mW
     - 70.7 mW
   * - Power on the merge run (own power run, many flips)
     - 59.6 mW
     - 61.0 mW
   * - Static IR drop inside the block
     - 8.28 mV (1.18%)
     - 9.64 mV (1.38%)
   * - Setup at SS, ``func``
     - +109.5 ps
     - +115.8 ps
   * - Hold at FF, both modes
     - +10.5 ps
     - +10.2 ps
   * - Clock skew and slew (sign-off)
     - 32.4 ps, 30.4 ps
     - 38.8 ps, 27.4 ps
   * - Clock latency at SS
     - 256.5 ps
     - 252.1 ps

The pins, pin order, outline, supply pins and pitch are release 2.1's, and the abstract equals release
2.1's pin by pin (``LEF COMPARE PASS: 248 pins equal, outline 247.59 x 62.1``). The Liberty views pass the Liberty check at SS, TT and FF, all 1,212
port checks within 1 ps, the largest difference 0.76 ps (``retire_weight[6]``, clock to output at SS).
The supply currents, the column drop, the chip's feed and the clock tables below are release 3.0's (run
r18), with release 2.0's beside them. The grid is release 2.1's, and the chip's feed that release 2.1
needed also serves release 3.0's lower currents.


Release 2.1
===========

Release 2.1 (run r15) changes one register and is made in metal alone on release 2.0's routed layout.
FRAMING_ERRORS (0x30) counts misframed positions instead of misframed words: it adds one for each
position in which at least one taken word's ``ingest_last`` disagrees with the ingest's column, in the
cycle of the first such word (*Flip decoder specification*, Framing errors). A slip of the demapper's
framing by one word now adds one a position instead of two, and a stray marker still adds one. No
other register, port, pin or timing budget changes, and the block's software reads the register as
before.

The fix wires eight cells of spare group 07 to 15 nets, 8 of them new, on M2 to M5 (*Framing errors by
position (release 2.1)*). Every cell, fill and tap cell stands where release 2.0 has it, and the sign-off
holds the base layers, pins, pin order and outline of release 2.0 (``[frozen]``). A comparison of the
two GDS files layer by layer gives the masks that change:

.. list-table::
   :header-rows: 1

   * - Layers
     - Release 2.1 against release 2.0
   * - Front-end layers, V0, M1
     - unchanged (new vias land inside M1 pins, so the merged M1 is the same)
   * - V1, M2, V2, M3, V3, M4, V4, M5
     - changed: the chip's masks of these eight layers must be made again
   * - V5, M6, V6, M7
     - unchanged

A chip whose base-layer masks hold release 2.0 therefore takes release 2.1 with new masks for V1 to M5
and keeps all others. Run r15's comparison (``make eco-masks ECO_NAME=framing``) found M2 72, V1 58,
V2 106, M3 63, V3 47, M4 22, V4 2 and M5 3 polygons of difference.

The views of release 2.1 come from the ECO's database (``make eco-views ECO_NAME=framing``, in
``build/eco/framing/flow/views``). Its abstract equals release 2.0's (``LEF COMPARE PASS: 248 pins
equal, outline 247.59 x 62.1``), and its Liberty models pass the Liberty check with the same largest
difference as release 2.0 (0.65 ps, ``pready`` at SS). Setup, clock tree, power and IR drop are release
2.0's within the reports' rounding; the one figure that moves is hold at FF, +10.2 ps in both modes
(release 2.0: +11.6 ps) on the new scan link into the spare flop, which the chip sees only through the
block's own chain.


Metal stack
===========

The block uses M1 to M7 only, as does the whole chip on this SKU, where M8 and M9 are dropped. The technology the
block was built with is derived from the installed ASAP7 platform by ``flow/stack/derive_platform.py``.
We run it through the Makefile:

.. code-block:: text

   make stack          # writes build/platform/asap7_m7 from $(FLOW_HOME)/platforms/asap7
   make stack-test     # shows the check refusing the kit as installed and a copy with V7 put back

It can also be run on its own, as ``derive_platform.py derive OUT --kit KIT`` or ``derive_platform.py
check PLATFORM --kit KIT``.

The script removes M8 and M9 with their vias V7 and V8, and also V9 and Pad, which sit on M9 and would
otherwise land on M7. It edits five files of the kit and copies every other file unchanged:

- the technology LEF loses those layers and every via and via rule that touches them,
- ``setRC.tcl`` loses their resistance and capacitance lines,
- ``rcx_patterns.rules`` keeps only the tables of metals 1 to 7 and states ``LayerCount 7``,
- ``openRoad/make_tracks.tcl`` loses their tracks,
- ``config.mk`` sets ``MAX_ROUTING_LAYER`` to M7.

The GDS layer maps, the DRC deck and the cell views keep naming M8 and M9 as the kit has them, so the
kit's decks still apply to the block.

The script builds the new platform in a scratch folder and checks it before it replaces the old one.
It refuses its own result, and leaves the old platform in place, when:

- the routing layers of the technology LEF are anything but M1 to M7,
- any file that the layout flow reads for layers, RC, tracks, taps or the grid names a removed layer
  outside a comment,
- ``MAX_ROUTING_LAYER`` is not M7, or the RC rules hold a table above metal 7,
- a cell or macro LEF uses a removed layer,
- any other file differs from the kit, or a file is not in the kit.

It also stops when a LEF block has no ``END`` or ``config.mk`` holds other than one
``MAX_ROUTING_LAYER``. The same check is run on any folder by ``check``.

The routed GDS holds no shape on M8, M9, V7 or V8. ``flow/gds_layers.py check`` tests this on every GDS
the flow writes and again on the GDS of the hand-off, and fails the target otherwise.


Outline and pins
================

The die is 247.59 x 62.10 um (4:1) with its long edges running east and west. It was sized from the
synthesized area at a starting utilization of 48% and is fixed at RTL freeze. Signal pins are on the
west and east edges only, on M4 and M6, 168 on the west edge and 78 on the east. North and south carry
only the supply pins, so sibling slices abut there. Release 2.0 keeps every signal pin of release 1.2
with its layer and shape. The floorplan draws the pins from the table ``flow/pins_release_1_2.tsv``,
which ``flow/pin_table.tcl`` writes from release 1.2's final DEF, and stops if a port has no row in the
table. A chip floorplan made with release 1.2's abstract therefore holds for release 2.0 (see Hand-off
views).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Budget (from the mean clock arrival)
   * - west
     - ``core_clk``, ``core_rst_n``, demapper (``ingest_*``)
     - 400 ps in and out, minimum 0
   * - west
     - APB (``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``)
     - 5 ns in and out at 10 ns, minimum 0
   * - west
     - ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 5 ns in and out at 10 ns, ``shift`` mode only
   * - east
     - deframer (``retire_*``)
     - 450 ps in and out, minimum 0
   * - east
     - ``fallback``
     - 550 ps out, minimum 0

Inputs are driven by a ``BUFx2`` (clocks by a ``BUFx4``) and outputs see 4 fF (``fallback`` 10 fF).
The budgets count from the mean clock arrival at the block's flip-flops, not from its clock port. The
mode constraints of the hand-off name the flip-flop whose arrival is nearest that mean as the
``-reference_pin`` of every port delay.

Each port connects to one cell at its pin. A data port has its own buffer (an inverter on three scan
inputs), and each clock port drives a single root buffer, ``BUFx12f_ASAP7_75t_L``, named
``core_clk_root*`` or ``pclk_root*``. These cells are fixed on the free site nearest the pin, within
3 um of the core's edge, once global placement ends. Their port nets are held from timing repair as
well, so the repair can add no cell between a pin and its port cell, and a hold buffer on an input
path stands behind the port buffer. In run r14 the port buffers of 65 of the 66 ingest inputs drive
hold buffers.

The floorplan check requires each port's cell within 5 um of its pin, and ``make signoff`` also runs
this check on the routed layout. It covers 225 ports, leaving out ``scan_mode``, which feeds several
cells, and the 20 unconnected ``pwdata`` bits. In run r14 the farthest cell is 2.23 um from its pin
(``presetn``), on the placement and on the routed layout alike. In the routed layout the clock port
nets are about 1.3 um of wire and the other port nets at most 2.4 um, except ``scan_mode``, which is
held at 0 in ``func`` mode. In run r13 the ports that the Liberty check compares had nets of up to
about 39 um.

The chip's clock driver therefore sees one buffer input and a short stub. The Liberty models give
these clock pin capacitances, in fF:

.. list-table::
   :header-rows: 1

   * - Clock port
     - Cell at the pin
     - SS
     - TT
     - FF
     - Release 1.2, SS to FF
   * - ``core_clk``
     - ``core_clk_root*`` (``BUFx12f_ASAP7_75t_L``)
     - 2.38
     - 2.56
     - 2.84
     - 3.40 to 3.86
   * - ``pclk``
     - ``pclk_root*`` (``BUFx12f_ASAP7_75t_L``)
     - 2.39
     - 2.57
     - 2.85
     - 6.43 to 7.12

In run r13 the clock ports still fed the first cells of their trees directly, and the models gave 4.00
to 4.46 fF on ``core_clk`` and 10.35 to 11.43 fF on ``pclk``.


Supply pins for abutment
========================

``VDD`` and ``VSS`` enter on M7 straps that run north and south across the whole die and end in pins on
both long edges. The straps are 0.544 um wide and repeat every 3.6 um for each net (``POWER_PIN_PITCH``
in ``flow/config.mk``), with 0.16 um between a ``VSS`` strap and the ``VDD`` strap east of it. In block
coordinates the ``VDD`` straps are centred at x = 2.784 + 3.6 k um and the ``VSS`` straps at x = 2.080 +
3.6 k um, for k = 0 to 67. Each pin is a 0.544 x 1.08 um shape over the core margin, at y = 0 to 1.08
and 61.02 to 62.10 um. That gives 68 ``VDD`` and 68 ``VSS`` pins on each long edge.

A slice that abuts above or below, with the same pitch and offset, joins its straps to these end to
end. A slice flipped about the x axis keeps the same x positions, so it joins as well.


Supply currents
===============

The sign-off of run r18 (release 3.0) gives 64.2 mW at TT on the sustained workload, with 3 mW a memory
added to the memories' own Liberty power (release 2.0 and 2.1, runs r14 and r15: 70.7 mW). The pins of
each net carry 91.8 mA in all (release 2.0: 101.1 mA), shared between 68 pins on each long edge. The
current of each pin is listed in ``doc/supply_pin_currents.csv``, which ``checks/pin_currents.py``
writes from the sign-off's static IR analysis of run r18:

.. code-block:: text

   python3 checks/pin_currents.py build/signoff/flip_decoder/ir --die-height 62.1 --run r18 \
     > doc/supply_pin_currents.csv

Release 2.0's edge currents (run r14, which release 2.1 keeps) are given in brackets. Every edge carries
4.2 to 5.1 mA less than in release 2.0, and no pin differs from release 2.0's by more than 0.56 mA:

.. list-table::
   :header-rows: 1

   * - Net
     - South edge (68 pins)
     - North edge (68 pins)
   * - ``VDD``
     - 41.9 mA (46.2), 0.16 to 2.57 mA a pin
     - 49.8 mA (54.9), 0.11 to 2.84 mA a pin
   * - ``VSS``
     - 41.2 mA (45.4), 0.16 to 2.30 mA a pin
     - 50.6 mA (55.7), 0.11 to 2.51 mA a pin

The pins near the memories carry the most, because the memories are the largest loads (50.2 of the
64.2 mW in run r18). Release 1.1 feeds each memory's M5 straps from M6 at both of its ends, so the
memories of the north row draw more of their current from the north edge than in release 1.0 (50.7 mA
north, 50.5 mA south on ``VDD``). The memories have a typical timing and power view only, and their
extra 3 mW is assumed, so every current in these notes is an estimate. Release 3.0's power, and with it
these currents, depend more on the error rate than release 2.0's. On the merge test, whose units flip
many bits, the block's own power runs read 59.6 mW on release 3.0's layout and 61.0 mW on release 2.1's,
a saving of 1.4 mW against 6.5 mW on the workload (*Flip decoder specification*, Power).


IR drop between the levels
==========================

Static drop must stay within 3% of 0.7 V (21.0 mV) on each rail, from the chip's supply to every cell.
The block is analysed with every M7 pin held at the ideal supply, so its own drop is the part from the
pins inward, and the chip's drop up to the pins adds to it. The specification (Power grid) splits the
3% evenly between the levels, and the sign-off configuration holds the block to its half:

.. list-table::
   :header-rows: 1

   * - Share of the 3% limit
     - mV
     - % of 0.7 V
     - Measured
   * - Block, pins inward
     - 10.5
     - 1.5
     - release 3.0 (run r18): 8.28 mV on ``VDD`` (1.18%) and 8.05 mV on ``VSS`` (1.15%). Release 2.0
       (run r14) and 2.1 (run r15): 9.63 and 9.64 mV (1.38%). Release 1.2 (run r12): 9.63 and
       9.64 mV. Release 1.1 (run r11): 9.64 and 9.66 mV
   * - Chip, supply to the block's pins
     - 10.5
     - 1.5
     - the chip's to meet

Release 1.0 took 17.2 mV (2.45%) inside the block and left the chip 3.8 mV. The drop is worst at the
memories, the largest loads, at the centre of a macro 15.1 um from the nearer edge. In run r14 that is
the decision macro of pair 0 on ``VDD`` and the decision macro of pair 1 on ``VSS``; in run r18 the
received-word macro of pair 0 on ``VDD`` and again the decision macro of pair 1 on ``VSS``, since release
3.0 skips most decision writes on the workload. ``make ir-split`` splits the sign-off's worst drop by
layer (run r10 for release 1.0, r11 for release 1.1, r12 for release 1.2, r14 for release 2.0 and r18
for release 3.0, which ``make signoff`` runs). On ``VSS``, in mV:

.. list-table::
   :header-rows: 1

   * - Part of the worst drop
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 2.0
     - Release 3.0
   * - M7 straps
     - 7.41
     - 2.79
     - 2.78
     - 2.79
     - 2.42
   * - V6 cuts and M6
     - 2.84
     - 2.48
     - 2.47
     - 2.46
     - 2.00
   * - V5 cuts, memory M5 straps and V4 cuts
     - 4.88
     - 2.23
     - 2.22
     - 2.23
     - 1.86
   * - The macro's own M4 rails
     - 1.94
     - 2.16
     - 2.15
     - 2.16
     - 1.78
   * - The stacks down to M1
     - 0.10
     - 0.01
     - 0.01
     - 0.01
     - 0.02
   * - Drop
     - 17.18
     - 9.66
     - 9.64
     - 9.64
     - 8.05

Release 1.1 feeds each memory's M5 straps from M6 pairs at both ends and the middle of its row, and
widens those straps from 0.12 to 0.408 um. The M7 straps, pins, pitch and offsets, and the number and
width of the M6 straps, are those of release 1.0. The grids that were weighed are in run r10. Release
2.0 has release 1.1's grid, and its split differs from release 1.2's by at most 0.01 mV a part.
Release 3.0 keeps the same grid; each part falls with the lower current (the parts of run r18 add to
8.06 mV as rounded here, against the sign-off's 8.05 mV).

Straps of one column
--------------------

The straps of the slices in a column meet only end to end on M7, so ``checks/column_drop.py`` estimates
what a column fed only at its two outer edges would drop. The M7 sheet resistance is 0.401 ohm per square. The derived
platform's technology LEF gives no resistance for M7, so it comes from ``setRC.tcl`` (12.53 ohm/um at
the 0.032 um default width), which is also the figure the sign-off's IR analysis uses. A strap of
0.544 um is then 0.737 ohm/um, or 45.8 ohm over the 62.10 um height of one slice. The 68 straps of a net
in parallel make 0.673 ohm a slice.

Each slice is taken as 91.8 mA a net (run r18), drawn at its two edges as the pin table gives. Every
joint between two slices then draws the north pins of one and the south pins of the other. The worst
joint is the middle one, which drops N\ :sup:`2` / 8 times the current and resistance of one slice for a
column of N slices, 32 times for sixteen. Release 2.0's figures (run r14) are given in brackets.

.. list-table::
   :header-rows: 1

   * - Column of sixteen slices
     - ``VDD``
     - ``VSS``
   * - Current of a slice (estimate)
     - 91.8 mA (101.1)
     - 91.8 mA (101.1)
   * - Resistance of the straps over one slice
     - 0.673 ohm
     - 0.673 ohm
   * - Fed at the two outer edges only, straps sharing the current
     - 1.98 V (2.18)
     - 1.98 V (2.18)
   * - Fed at the two outer edges only, worst strap alone
     - 4.85 V (5.76)
     - 4.34 V (5.15)
   * - Fed at every second joint
     - 30.9 mV (34.0)
     - 30.9 mV (34.0)
   * - Fed at every joint and both outer edges
     - 0 in the straps
     - 0 in the straps

A column fed at its ends would drop almost three times the supply by this linear model, so it cannot
work at all. Feeding every second joint still drops 30.9 mV at the joints between, nearly three times
the chip's share.

Feed required from the chip
---------------------------

The chip must therefore feed every slice at both of its long edges:

- Both nets are fed at all 17 lines of the column, the 15 joints between slices and the two outer edges.
- Every M7 pin of a line is fed (68 ``VDD`` and 68 ``VSS``). With M8 and M9 dropped there is no grid
  above the block, so the current must land on the M7 pin shapes at each line from the chip's package
  connection on M7, not along the straps of the neighbouring slices.
- An inner joint takes 91.8 mA a net. The south edge of the column takes 41.9 mA of ``VDD`` and
  41.2 mA of ``VSS``, and the north edge 49.8 mA and 50.6 mA.
- A single pin pair at a joint takes at most 3.31 mA of ``VDD`` and 2.96 mA of ``VSS``. Where a flipped
  slice puts two south edges together this is 5.14 mA and 4.61 mA, and where two north edges meet
  5.68 mA and 5.02 mA.
- The chip's drop from its supply to every line must stay within its 10.5 mV, which is about 114 mohm
  at the current of an inner joint (104 mohm with releases 2.0 and 2.1, 103 mohm with release 1.2,
  104 mohm with release 1.1, 38 mohm with release 1.0). A chip fed for release 2.0 or 2.1 also serves
  release 3.0.

The figures come from ``checks/column_drop.py``, which reads the pin table, the derived platform and
the M7 stripe of ``flow/pdn.tcl``, stops on any missing or unreadable input, and fails if the block's
drop exceeds its share:

.. code-block:: text

   python3 checks/column_drop.py --currents doc/supply_pin_currents.csv --platform build/platform/asap7_m7 \
     --pdn flow/pdn.tcl --die-height 62.10 --power-mw 64.2 --supply 0.7 --limit-pct 3 \
     --block-share-pct 1.5 --block-drop-mv 8.28

The figures above are its output for run r18. The currents, the block's 8.28 mV and every drop and feed
current above rest on the memories' typical-only view and the assumed 3 mW a memory, so they are
estimates. The strap resistance is the kit's. The model takes no account of the chip's own grid, which
is the chip's to analyse within its 10.5 mV.


Clocking
========

The block holds its own clock trees, one from the ``core_clk`` port and one from the ``pclk`` port,
both on the west edge. Each port drives its root buffer at the pin (see Outline and pins), and the tree
builder starts below it. The first buffer of the ``core_clk`` tree stands near the middle of the core.
The figures in the two tables below were measured by the clock-tree check of ``make signoff`` on the
routed layout of release 3.0 (run r18), with its SPEF, in ``func`` mode and without derates, once with
the SS and once with the FF libraries of the cells. They count from the port, through the root buffer.
Release 2.0's figures (run r14, by the same check; release 2.1 keeps release 2.0's tree) are given in
brackets.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - SS, port to sink
     - Spread at SS
     - FF, port to sink
     - Spread at FF
   * - ``core_clk``, flip-flops
     - 248.1 to 284.0 ps (244.1 to 282.4)
     - 35.9 ps (38.3)
     - 151.4 to 174.1 ps (148.8 to 172.3)
     - 22.7 ps (23.5)
   * - ``core_clk``, memory clock pins
     - 260.8 to 276.3 ps (262.3 to 274.7)
     - 15.4 ps (12.4)
     - 159.8 to 167.6 ps (153.8 to 164.6)
     - 7.8 ps (10.8)
   * - ``pclk``, flip-flops
     - 125.7 to 129.5 ps (117.8 to 121.0)
     - 3.8 ps (3.1)
     - 72.2 to 75.7 ps (69.0 to 72.3)
     - 3.5 ps (3.4)

The ``core_clk`` tree has 699 buffers and 164 clock gates in 8 levels for 9,347 sinks, and the
``pclk`` tree 33 buffers and 2 gates in 5 levels for 441 sinks (release 2.0: 641 and 155 in 8 levels,
21 and 2 in 5 levels). The root buffer is one of the buffers and its own level in each tree. Release
3.0's gates include those of the units' check row banks, which are new (*Flip decoder specification*,
Clock gating and scan), and its tree was built with a skew limit of 30 ps. The largest clock slew at a flip-flop is 38.8 ps at SS and 27.4 ps at
FF on ``core_clk``, 36.5 ps and 19.9 ps on ``pclk``.

The 122 spare flops of the 61 groups are clocked from the output of the ``core_clk`` root buffer before
the tree is built, and their neighbours are gated, so they hang on leaves of their own. In run r18 they
sit on 35 leaf nets: 19 of these clock spares alone (81 flops), and the other 16 clock 41 spare flops
and 68 other flip-flops (release 2.0: 116 spare flops on 25 leaf nets).

The port budgets count from the mean arrival at the flip-flops, so the registers on port paths matter
most to the chip. The check takes them as the flip-flops at the ends of paths from inputs with a budget
and at the starts of paths to outputs with a budget, and reports their latency and their largest
distance from the mean arrival of all flip-flops of their clock. It reports these figures and does not
judge them. Release 2.0's largest distances are given in brackets.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Latency at SS
     - Largest distance from the mean, SS
     - Latency at FF
     - Largest distance from the mean, FF
   * - ``core_clk``
     - 360
     - 248.1 to 270.2 ps (mean of all flip-flops 264.2 ps)
     - 16.2 ps (11.1)
     - 156.1 to 169.2 ps (mean 164.6 ps)
     - 8.4 ps (7.6)
   * - ``pclk``
     - 58
     - 125.7 to 127.5 ps (mean 128.1 ps)
     - 2.4 ps (1.2)
     - 72.2 to 75.6 ps (mean 74.6 ps)
     - 2.4 ps (1.3)

The largest port register latency is therefore 270.2 ps at SS and 169.2 ps at FF in release 3.0
(274.0 and 167.4 ps in release 2.0, 283.8 and 178.8 ps in release 1.2). The sign-off of r18 reported a
``core_clk`` port skew of 13.0 ps at SS (7.2 ps at FF) in ``func`` against its limit of 50 ps, 13.3 ps
at most over both modes, a clock skew of 32.4 ps against the limit of 38.8 ps, and a clock latency of
256.5 ps at SS (r14: 10.2, 7.2, 38.8 and 252.1 ps). It measures them its own way, under the derates, so
its figures are not the check's. The worst clock slew of the sign-off is 30.4 ps at TT (r14: 27.4 ps).

Each memory clock passes its own clock gate, which is taken off the tree builder's sinks and hung on
the register tree after it is built, so that the memories do not form a tree of their own. The gates
land where the register tree has room. In release 3.0, as in release 2.0, the memory clock pins fall
within the arrivals of the flip-flops at both corners (from the table), where in release 1.2 the
memories saw ``core_clk`` up to 59 ps ahead of the flip-flops at SS and 38 ps at FF. Hold is met in
every case, with repair buffers where the clock is not early: 674 in release 3.0, 276 of them the kit's
hold cells (release 2.0: 1,115). The worst hold of the sign-off of r18 is +10.5 ps at FF in both modes,
from the ``pwdata[4]`` port to ``u_registers.threshold[4]``, where r14 had +11.6 ps on a scan link
between two entries of the ingest FIFO and r15 +10.2 ps on the scan link into the spare flop. The memory
clocks are internal to the block and need nothing from the chip.

For the chip, the demapper and deframer registers should see ``core_clk`` about as late as the block's
flip-flops (248 to 284 ps after the block's port at SS and 151 to 174 ps at FF, from the table), since
the port budgets count from their mean arrival. Any difference comes out of the budgets. The Liberty
models time every port from the block's clock port, so a top-level run with them counts the block's
tree. Hold inside a block can read a few picoseconds worse in flat timing at the top, which the 10.5 ps
at FF of run r18 leaves room for; the worst hold path starts at an APB input port, whose budget the
chip's ``pclk`` timing must also meet.

``make signoff`` runs the check at both corners on the layout that it signs off:

.. code-block:: text

   make -f checks/checks.mk clock-tree DEF=build/flow/results/asap7/flip_decoder/base/6_final.def \
     SPEF=build/flow/results/asap7/flip_decoder/base/6_final.spef
   make -f checks/checks.mk clock-tree CLOCK_CORNER=FF DEF=build/flow/results/asap7/flip_decoder/base/6_final.def \
     SPEF=build/flow/results/asap7/flip_decoder/base/6_final.spef

Both gave ``CLOCK TREE PASS`` on run r18 (and on run r14).


Resets and scan
===============

Each domain has an active-low reset port, ``core_rst_n`` and ``presetn``, asserted asynchronously and
released through a synchronizer inside the block. The chip must meet these requirements:

- A reset of either domain lasts at least 16 ``core_clk`` cycles (16 ns) with both clocks running.
- The release of a reset needs no timing at the chip, because the block synchronizes it. The block
  bounds the path from each reset port to its synchronizer at 1.0 ns.
- In functional use ``scan_mode`` and ``scan_en`` are held low. ``scan_in`` is ignored and
  ``scan_out`` carries no data.

In test, ``scan_mode`` is held high, which takes both resets straight from their ports past the
synchronizers. ``scan_en`` high shifts the chains, while the tester holds both resets released. Both
clocks run at 10 ns (100 MHz) while shifting, and every scan port has 5 ns in and out. The ``shift``
constraints time this mode. They do not time a reset in test, because the resets are held released
there.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports (west edge)
     - Length
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 1,150 or 1,151 flip-flops (release 2.0: 1,147 or 1,148)
   * - 8
     - ``pclk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 439 flip-flops

The lengths are those of run r18. No chain crosses clocks. The scan flops have only an inverted output,
so a chain of odd length delivers its pattern inverted (chains 2, 5, 7 and 8 in release 3.0, chains 0
to 6 and 8 in release 2.0). The scan shift check of ``make signoff`` shifted all nine chains on the
routed netlist of run r18 in 2,366 cycles and passed (``SCAN SHIFT PASS: 9 chains, 2366 cycles``).

The first two flops of each reset synchronizer and the 122 spare flops (release 2.0: 116) are the only registers outside
the chains. A spare flop has its D, SI and SE tied low by its group's tie cell, so it holds 0 in every
mode and adds nothing to a pattern. A metal fix that links a spare into a chain lengthens that chain,
and the chain report is rewritten with the new link (*Flip decoder specification*, Using the spares).


Hand-off views
==============

``make views`` writes the views of the routed block to ``build/flow/views`` from the committed files
and the routed layout. Every view is written by the rules of the hand-off views section of
``tools/backend.mk``, through ``flow/views.tcl`` where a timing session is needed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built from
     - Corner or mode
   * - Layout
     - ``flip_decoder.gds``
     - the GDS of ``make gds``, copied once ``flow/gds_layers.py`` finds nothing on M8, M9, V7 or V8
     - all
   * - Abstract
     - ``flip_decoder.lef``
     - an abstract session on the final database
     - all
   * - Netlist
     - ``flip_decoder.v``
     - the final netlist, without fill, decap and tap cells
     - all
   * - Parasitics
     - ``flip_decoder_nominal_rc.spef``
     - the final extraction
     - the kit's single RC model, for SS and FF alike
   * - Timing model
     - ``flip_decoder_func_slow.lib``
     - a session that loads SS alone
     - ``func``, SS, 0.63 V, 100 C
   * - Timing model
     - ``flip_decoder_func_typical.lib``
     - a session that loads TT alone
     - ``func``, TT, 0.70 V, 25 C
   * - Timing model
     - ``flip_decoder_func_fast.lib``
     - a session that loads FF alone
     - ``func``, FF, 0.77 V, 0 C
   * - Constraints
     - ``flip_decoder_func.sdc``
     - ``constraints/func.sdc``, written out by the timing tool
     - ``func``
   * - Constraints
     - ``flip_decoder_shift.sdc``
     - ``constraints/shift.sdc``, written out by the timing tool
     - ``shift``

The kit has one extraction model for every process corner (``rcx_patterns.rules`` with a single
density model, and one set of layer RC in ``setRC.tcl``), so the flow extracts once. There is no slow or
fast SPEF, and the single SPEF is named for what it is. The SS and FF timing of the block, the
sign-off's included, both use it.

Each Liberty model is written in a session that loads its corner alone, because a session with several
corners gives every model the slow clock-to-output. The models are written from ``constraints/func.sdc``
without its ``set_driving_cell`` lines, since a driving cell at the clock port would be counted into every
arc. The models leave out the exceptions that are given with ``-to`` or ``-through`` (the reset bound and
the false path to ``scan_out``), so they can be tighter than the constraints.

The mode constraints are the project's own, read on the final database and written out again. They
hold plain delays with their reference pins and no ``source`` line, so they need nothing outside the
views. The reference pins are clock pins of flip-flops inside the block, so these files apply with the
netlist and SPEF and not with the Liberty models. The library name of each driving cell is taken out,
so that they load at any corner. ``make views`` fails if a ``source`` line or a library name is left.

``make views`` (part of ``make signoff``) wrote the views of release 3.0 (run r18) from the routed
layout: GDS 63.4 MB, LEF 58 kB, netlist 5.1 MB, SPEF 63.2 MB, Liberty models 600, 608 and 600 kB (SS, TT,
FF), mode SDCs 113 and 117 kB. The checks listed below for run r14 were not repeated on them by hand;
``make signoff`` ran the GDS layer check, the SDC guard, the Liberty check and the LEF comparison on
them. The views of release 2.0 (run r14) were written the same way from its routed layout. Their sizes, with release 1.2's (run r12, written from the ECO layout) and 1.1's (run r11)
beside them:

.. list-table::
   :header-rows: 1

   * - File
     - Release 2.0
     - Release 1.2
     - Release 1.1
   * - ``flip_decoder.gds``
     - 62.2 MB
     - 66.8 MB
     - 63.6 MB
   * - ``flip_decoder.lef``
     - 58 kB, the same bytes as release 1.2's
     - 58 kB, the same bytes as release 1.1's
     - 58 kB
   * - ``flip_decoder.v``
     - 5.1 MB
     - 5.2 MB
     - 5.0 MB
   * - ``flip_decoder_nominal_rc.spef``
     - 61.5 MB
     - 68.3 MB
     - 63.6 MB
   * - ``flip_decoder_func_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 608, 614 and 607 kB
     - 617, 621 and 614 kB
     - 620, 615 and 615 kB
   * - ``flip_decoder_func.sdc``, ``flip_decoder_shift.sdc``
     - 112 and 116 kB
     - 112 and 116 kB
     - 112 and 116 kB

On the views of run r14 we checked the following:

- The GDS passed the layer check, with no shape on M8, M9, V7, V8 or V9.
- Both mode SDCs passed the rule's own guard, with no ``source`` line and no library name left.
- Each Liberty model carries its own corner (0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C).
- The LEF has 246 signal pins, 168 on the west edge and 78 on the east, 147 of them on M4 and 99 on
  M6, and 136 M7 shapes on each supply pin.
- The Liberty check below ran at SS, TT and FF.

Two checks were made on the views of run r06 only, written by the same rules. The clock-to-output of
``retire_valid`` fell from 554 ps at SS to 397 ps at TT and 307 ps at FF at the first point of its table.
Both mode SDCs, read back on the final database one corner to a session, gave the worst setup and hold
slack of the source constraints within 0.4 ps at SS and FF. The small difference comes from the
reference pin, which is chosen over both corners in the written files.

The abstract is compared with an earlier release's pin by pin (name, direction, use and every port
shape) and by its outline:

.. code-block:: text

   make lef-compare REFERENCE_LEF=PATH/flip_decoder.lef     # an earlier release's abstract

On run r18 it compared release 3.0's abstract with release 2.1's (written by ``make eco-views
ECO_NAME=framing`` from a clean checkout of release 2.1's commit) and passed with the line below. On run
r14 it compared release 2.0's abstract with release 1.2's and passed with the same line:

.. code-block:: text

   LEF COMPARE PASS: 248 pins equal, outline 247.59 x 62.1

Every signal pin keeps release 1.2's layer and shape, because the floorplan draws it from release
1.2's pin table, and the supply pins and the outline are unchanged. A chip floorplan or route made with
release 1.2's abstract therefore holds for release 2.0, and one made with release 2.0's or 2.1's
abstract holds for release 3.0.

The sign-off does not judge the views, and no chip-level run has read them yet. The Liberty check below
compares the SS, TT and FF models with flat timing of the block.

Liberty check
-------------

The check times each model against the routed database at the model's corner and compares the two port
by port. Each corner has two timing sessions, each loading that corner alone:

- Flat: the final database with the SPEF it was extracted with (``6_final.spef``, which the views copy
  as ``flip_decoder_nominal_rc.spef``) and ``constraints/func.sdc``, with propagated clocks.
- Model: a wrapper netlist that holds one ``flip_decoder`` cell of the view, written from the view's own
  pins, under the same constraints. The wrapper has no clock tree, so the clocks reach the cell through
  the ports' driving cells alone, and the model's arcs hold the tree.

In both sessions the port budgets count from the clock ports. After the tree, ``at_mean_arrival`` ties
them to a flip-flop inside the block, which a model cannot see. Counting from the port moves the slack
of a port by the same amount on both sides, so the difference is unchanged. It also drops the
reconvergence credit that flat timing takes between that flip-flop and the port's own register, which a
model cannot take (10.3 ps for setup and 22.7 ps for hold at ``retire_valid`` at SS in an earlier run,
not measured on run r14). The derates stay on in both sessions, because the model's delay arcs are
written without them and take those of the constraints, while its setup and hold arcs already contain
them.

For every port the sessions give the worst setup and hold slack of the paths from an input, and the
worst slack of the paths to an output at max and at min delay (clock-to-output max and min). The
difference is the model's slack minus the flat slack. The clock ports, the resets, the scan ports and
``pwdata[31:12]`` are listed and not compared. The resets are bounded by ``set_max_delay`` to the
synchronizers' asynchronous pins, which a model cannot hold, the scan ports are held at 0 or false in
``func`` mode, and ``pwdata[31:12]`` is unconnected, with no path on either side. A missing file, a
port or path on one side only, an unread line, a port whose bound cannot be computed or a port group
with nothing compared fails the check.

A port passes when the model's slack is within 1 ps of the flat slack, for each of its checks at each
corner. The tolerance comes from what the views are for: the chip times the block's ports with 30 ps of
setup and 8 ps of hold uncertainty, and the block keeps 11.6 ps of hold at FF (run r14), so an error of
1 ps is at most an eighth of the smallest margin that a chip-level run with the views decides on. Beside
each port the check reports the error that the model's form itself allows, the sum of three bounds:

- Interpolation. The model looks its arcs up in tables of clock slew, data slew and output load.
  Between index points a and b, linear interpolation misses a function with second derivative M by at
  most ``M/2 * |(x - a)(x - b)|``, and beyond the last point by the same formula. M is taken from the
  second differences of the neighbouring index points, and the bound is taken over the slews and loads
  that the two sessions see at the port.
- Driving cells. Both sides drive the ports with the same cells (``BUFx2`` on the inputs, ``BUFx4`` on
  the clocks). In the layout they drive the routed port nets, and in the model the view's lumped pin
  capacitance. The check measures the difference of the driving cells' delays at the data and at the
  clock port, and carries the differences of slew and load through the slopes of the tables.
- Rounding, 0.01 ps, because the view prints its tables to 0.01 ps.

In run r14 this bound is below 1 ps at every port but ``fallback``, where it reaches 1.56 ps at SS.
A port whose difference is within 1 ps but over its bound is listed apart, and does not fail the
check. OCV adds no term. Both sides apply the same 5% derates, and budgets counted from the clock
ports leave launch and capture with no common clock path. A path through a memory would need a term
for its 10% derate, which the model's arcs cannot carry, so the check refuses such a path. No port
path passes one.

The check ran at SS, TT and FF on the views of release 3.0 (run r18), through ``make
liberty-check-test`` as ``make signoff`` runs it, and passed, as it did on release 2.0's (run r14):

.. code-block:: text

   LIBERTY CHECK PASS: 1212 port checks within 1.0 ps

On run r18 the largest difference is -0.76 ps (``retire_weight[6]``, clock-to-output max at SS), at TT
-0.42 ps (``pready``) and at FF -0.32 ps (``fallback``). Eleven checks differ by more than the model's
error bound while within 1 ps: the clock-to-output max of ``retire_weight[6]`` and ``[4]`` at SS (-0.76
and -0.74 ps against 0.71 and 0.72), the setup of ``retire_ready`` at all three corners, the
clock-to-output max of ``pready`` at TT and of ``prdata[0]``, ``[2]``, ``[25]``, ``[26]`` and ``[28]``
at FF. The model is pessimistic at every one of them, and the largest excess over the bound is 0.11 ps
(``pready`` at TT). The rest of this section gives run r14's figures, which were not remeasured for
release 3.0 group by group beyond the check's own table in ``build/checks/liberty/liberty_check.txt``.

The largest difference is -0.65 ps (``pready``, clock-to-output max at SS), at TT -0.42 ps
(``pready`` and ``ingest_ready``) and at FF -0.29 ps (``retire_data[5]``). Six checks differ by more
than the model's error bound while within 1 ps (1 at SS, 2 at TT and 3 at FF). These are the setup of
``retire_ready`` at all three corners, and the clock-to-output max of ``pready`` at TT and of
``pslverr`` and ``prdata[0]`` at FF. The model is pessimistic at every one of them, and the largest
excess over the bound is 0.11 ps (``pready`` at TT, -0.42 ps against 0.31).

Run r13, the first layout of release 2.0, failed the check on 35 of its 1,212 port checks, all
pessimistic: the clock-to-output max of the 34 APB outputs at FF (-1.07 to -1.14 ps) and of
``fallback`` at SS (-1.05 ps). The model lumps each port net at its pin while flat timing sees the
wire's resistance, and in run r13 the data port nets ran up to about 39 um into the block and the
clock port nets reached their first tree cells up to 28 um in. Fixing each port's cell at its pin and
holding its net from repair in run r14 cut every port net to a short stub, and the largest difference
fell to 0.65 ps.

For each group and check, the table gives run r14's difference at the port where it is largest and
the model's error bound at that port, with run r13's in brackets, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - SS difference
     - SS bound
     - FF difference
     - FF bound
   * - ingest
     - setup
     - +0.08 (+0.20)
     - 0.31 (0.72)
     - +0.05 (+0.17)
     - 0.17 (0.63)
   * - ingest
     - hold
     - -0.15 (-0.29)
     - 0.32 (0.73)
     - -0.07 (-0.25)
     - 0.17 (0.64)
   * - ingest
     - clock-to-output max
     - -0.60 (-0.71)
     - 0.84 (0.68)
     - -0.24 (-0.43)
     - 0.62 (0.78)
   * - ingest
     - clock-to-output min
     - +0.11 (+0.10)
     - 0.84 (0.68)
     - +0.07 (+0.07)
     - 0.62 (0.78)
   * - retire
     - setup
     - -0.39 (-0.14)
     - 0.36 (0.72)
     - -0.19 (-0.02)
     - 0.19 (0.64)
   * - retire
     - hold
     - -0.12 (-0.28)
     - 0.35 (0.73)
     - -0.06 (-0.25)
     - 0.18 (0.64)
   * - retire
     - clock-to-output max
     - -0.64 (-0.89)
     - 0.78 (0.76)
     - -0.29 (-0.62)
     - 0.43 (0.59)
   * - retire
     - clock-to-output min
     - +0.11 (+0.29)
     - 0.74 (0.74)
     - +0.08 (+0.23)
     - 0.48 (0.59)
   * - fallback
     - clock-to-output max
     - -0.50 (-1.05)
     - 1.56 (1.78)
     - -0.18 (-0.38)
     - 0.78 (1.40)
   * - fallback
     - clock-to-output min
     - -0.10 (-0.10)
     - 1.56 (1.78)
     - +0.04 (+0.22)
     - 0.78 (1.40)
   * - APB
     - setup
     - +0.05 (+0.47)
     - 0.35 (2.02)
     - -0.05 (+0.57)
     - 0.20 (1.56)
   * - APB
     - hold
     - -0.14 (-0.63)
     - 0.34 (2.07)
     - -0.07 (-0.86)
     - 0.18 (1.58)
   * - APB
     - clock-to-output max
     - -0.65 (-0.90)
     - 0.79 (2.32)
     - -0.28 (-1.14)
     - 0.37 (1.85)
   * - APB
     - clock-to-output min
     - +0.13 (+0.37)
     - 0.63 (2.04)
     - +0.09 (+0.58)
     - 0.23 (1.67)

Release 1.2's check (run r12) passed with all 1,212 port checks (404 a corner) within 1 ps. Its largest
difference was -0.96 ps (``prdata[0]``, clock-to-output max at SS), and two outputs differed by more
than their bound (``ingest_ready``, -0.63 ps against 0.45, and ``retire_valid``, -0.57 ps against
0.42). Release 1.1's check (run r11, SS and FF only) passed with all 808 port checks within 1 ps, the
largest difference -0.96 ps at ``prdata[3]``. The bound leaves out errors of the table values
themselves, which the check does not measure apart. Views older than the layout they are checked
against fail it. On views written from an earlier layout of release 1.0's flow, 579 of 808 port checks
differed by more than the bound, by up to 94 ps.

``make signoff`` writes the views and then runs the test and the check on the layout that it signs off.
The test copies the SS model with both setup tables of ``ingest_valid`` moved 30 ps later, and requires
the check to fail on the copy and then to pass on the views themselves. On run r14 the copy failed as
it must, with the setup of ``ingest_valid`` at SS 29.92 ps below flat timing and no other check beyond
1 ps, and the views then passed. The check and its test also run on their own:

.. code-block:: text

   make liberty-check                      # the views of make views, report in build/checks/liberty/
   make liberty-check LIBERTY_VIEWS=DIR    # other views: flip_decoder_func_{slow,typical,fast}.lib, flip_decoder.lef
   make liberty-check-test                 # a copy with a late setup must fail, then the views must pass

A check runs two timing sessions a corner, each loading that corner alone. The TT corner joined
the check after run r11, so release 1.1's TT model was not checked. Release 1.2's (r12) and
2.0's (r13 and r14) were. The ``shift`` mode and a top-level run with the views were not checked.
