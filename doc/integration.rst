=================
Integration notes
=================

``flip_decoder`` is handed to chip integration as a hard block for the column of sixteen decoder
slices. The slices abut north and south, take their data on the west edge and send it on from the east
edge. Each is 247.59 x 62.10 um, built flat on ASAP7 with the metal stack cut to M1 to M7, and runs
``core_clk`` at 1.0 GHz or, in the faster speed grade, at 0.9 ns (1.11 GHz, 71.1 Gb/s a slice). One
layout serves both grades. These notes give what the top needs to place the block, feed it and time it.
The function, ports and registers are given in *Flip decoder specification* and *Flip decoder
interface*.

The hand-off holds the views of the routed block (GDS, LEF abstract, final netlist, Liberty models,
SPEF and the constraints of both modes at each grade), the stack set-up script
``flow/stack/derive_platform.py`` and the supply pin pitch and offsets given below.

These notes describe release 4.2 (run r27) in the section Release 4.2, in Supply currents, in the
release 4.2 figures of IR drop between the levels, in Straps of one column, Feed required from the chip,
Clocking and Resets and scan, and in the views and the Liberty check. Release 4.2 keeps release 4.1's
pins, pin order, outline, supply pins, pitch, grid, register map and port budgets, and its RTL differs
from release 4.1's only in the ``fallback`` pulse around a core reset. The section Release 4.1 gives
release 4.1 (run r25), whose RTL differs from release 4.0's only in how the handshake outputs follow a
reset. The section Release 4.0 gives release 4.0 (run r21), which keeps release 3.0's RTL (frozen at
commit 8f32500), and the section Release 3.0 gives release 3.0 (run r18). The other sections give
release 2.0 (run r14), which releases 3.0 to 4.2 follow in pins, outline, supply pins, grid, register
map and interface, and release 2.1 (run r15) where the section Release 2.1 says so: it is release 2.0
with one register changed in metal. Release 2.0 is a new full layout of the RTL frozen at commit
f5d3350. That RTL contains the register CORRECTED_BITS at 0x34, which release 1.2 (run r12) had added
by a functional ECO on the routed database of release 1.1 (commit e956f78, run r11), so the register map
is release 1.2's and ends at 0x34 (*Flip decoder interface*, Registers). The floorplan now holds 58
groups of spare cells for metal-only fixes, each of 12 RVT cells named ``spare_NN_kind`` (*Flip decoder
specification*, Spare cells and Using the spares). The outline and the supply pins with their pitch and
offsets are those of release 1.2. Every signal pin keeps release 1.2's layer and shape, so the abstract
equals release 1.2's pin by pin (see Outline and pins and Hand-off views).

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


Release 4.2
===========

Release 4.2 (run r27) is a new layout of the RTL at commit 6f20491, built at 0.9 ns by the flow of
commit 9f56caf and signed off in both grades by the same two configurations as release 4.1. The
registers, ports, pins, pin order, outline, supply pins, pitch, grid and port budgets are release 4.1's,
and the function differs from release 4.1's only in the ``fallback`` pulse below. Two steps of the
layout flow are new. During global placement one register in eight of check group 0 and of check group 6
is held on the middle line of its group's zone and is freed afterwards (commit 3224252). The routed ECO
adds a hold cell before each clock-gate enable that has less than 50 ps of hold at FF (commit 9f56caf),
which on this layout is one ``HB2xp67`` cell before the enable of the retire pulse gate. For the chip
the release changes the following:

- A ``retire_last`` beat transferred on the second rising edge of ``core_clk`` after ``core_rst_n``
  falls now gets its ``fallback`` pulse, from that edge to the third, and ``fallback`` is 0 from the
  fourth edge. Release 4.1 gave such a beat no pulse. At power-up ``fallback`` is undefined until the
  third rising edge after ``core_rst_n`` falls, which the minimum core reset of 16 cycles covers (see
  Resets and scan).
- The ``core_clk`` tree reaches the flip-flops 274.8 to 307.1 ps after the port at SS (265.0 to
  290.9 ps), so the demapper and deframer registers of the chip should see ``core_clk``
  correspondingly later (see Clocking).
- The 0.9 ns grade draws 97.4 mA a net and the 1.0 GHz grade 93.1 mA (97.3 and 93.0 mA). A column
  needs at most 108 mohm from the chip's supply to each line at 0.9 ns and 113 mohm at 1.0 GHz, as for
  release 4.1, so a chip fed for release 4.1 serves the same grade of release 4.2 (see Feed required
  from the chip).

Release 4.1's figures (run r25) are given in brackets where they differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.2 at 0.9 ns (run r27)
     - Release 4.2 at 1.0 ns (run r27)
   * - Power at TT on the workload, 3 mW a memory
     - 68.2 mW (68.1)
     - 65.2 mW (65.1)
   * - Power on the merge run (own power run, many flips)
     - 62.7 mW
     - not run
   * - Static IR drop inside the block
     - 8.61 mV, 1.23% (8.56 mV, 1.22%)
     - 8.30 mV, 1.19% (8.26 mV, 1.18%)
   * - Setup at SS, ``func``
     - +103.3 ps (+72.8)
     - +203.3 ps (+172.8)
   * - Hold at FF, both modes
     - +14.1 ps (+11.9)
     - +14.1 ps (+11.9)
   * - Clock skew and slew (sign-off)
     - 34.4 ps, 30.6 ps (22.7 ps, 32.2 ps)
     - 34.4 ps, 30.6 ps (22.7 ps, 32.2 ps)
   * - Clock latency at SS
     - 274.5 ps (267.8)
     - 274.5 ps (267.8)
   * - Clock network power at TT on the workload
     - 4.28 mW (4.26)
     - 3.89 mW (3.87)

The workload runs 5,567 ns at 0.9 ns and 6,057 ns at 1.0 ns, as in release 4.1. Hold, skew, slew and
latency are those of the one layout and do not change with the grade. The sign-off's clock skew lies
0.6 ps inside the specification's 35 ps (see Clocking).

The abstract is release 4.1's file byte for byte, and the LEF comparison against release 4.1's abstract
passes (see Hand-off views). The Liberty views pass the Liberty check at SS,
TT and FF, all 1,212 port checks within 1 ps, the largest difference 0.80 ps (``retire_weight[0]``,
clock to output at SS). The layout holds 59 groups of spare cells, 708 cells in all (release 4.1: 61
groups). The supply currents, the column drop, the chip's feed, the clock tables and the scan chains
below are release 4.2's (run r27) at both grades, with release 4.1's beside them.


Release 4.1
===========

Release 4.1 (run r25) is a new layout of the RTL at commit 4fc8a87, built at 0.9 ns and signed off in
both grades by the same two configurations as release 4.0. The function, registers, ports, pins, pin
order, outline, supply pins, pitch and grid are release 4.0's, and so are the port budgets in ps of
every port but ``scan_en``, which takes a bound instead. For the chip the release changes the following:

- The handshake outputs ``ingest_ready``, ``retire_valid``, ``fallback`` and ``pready`` change only
  after a rising edge of their clock, also when a reset port falls. A power-up reset must therefore span
  two rising edges of its own clock, up to 20 ns for ``presetn`` (see Resets and scan).
- In test, ``scan_en`` is bounded like the resets, within one ``core_clk`` period of the grade to every
  load, and the tester changes it only between shift and capture, away from clock edges. The ``shift``
  constraints of the hand-off carry this bound instead of holding ``scan_en`` at 1.
- The clock trees are built with a skew limit of 25 ps (release 4.0: 30 ps). The ``core_clk`` tree
  reaches the flip-flops 265.0 to 290.9 ps after the port at SS (250.9 to 280.8 ps), so the demapper
  and deframer registers of the chip should see ``core_clk`` correspondingly later (see Clocking).
- The 0.9 ns grade draws 97.3 mA a net and the 1.0 GHz grade 93.0 mA (96.2 and 92.0 mA). A column
  needs at most 108 mohm from the chip's supply to each line at 0.9 ns and 113 mohm at 1.0 GHz (109
  and 114 mohm), so a chip fed only for release 4.0 does not serve the same grade of release 4.1 (see
  Feed required from the chip).

Release 4.0's figures (run r21) are given in brackets where they differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1 at 0.9 ns (run r25)
     - Release 4.1 at 1.0 ns (run r25)
   * - Power at TT on the workload, 3 mW a memory
     - 68.1 mW (67.4)
     - 65.1 mW (64.4)
   * - Power on the merge run (own power run, many flips)
     - 62.7 mW (61.9)
     - not run
   * - Static IR drop inside the block
     - 8.56 mV, 1.22% (8.58 mV, 1.23%)
     - 8.26 mV, 1.18% (8.28 mV)
   * - Setup at SS, ``func``
     - +72.8 ps (+82.5)
     - +172.8 ps (+182.5)
   * - Hold at FF, both modes
     - +11.9 ps (+12.7)
     - +11.9 ps (+12.7)
   * - Clock skew and slew (sign-off)
     - 22.7 ps, 32.2 ps (29.6 ps, 29.5 ps)
     - 22.7 ps, 32.2 ps (29.6 ps, 29.5 ps)
   * - Clock latency at SS
     - 267.8 ps (254.2)
     - 267.8 ps (254.2)
   * - Clock network power at TT on the workload
     - 4.26 mW (3.62)
     - 3.87 mW (3.29)

The workload runs 5,567 ns at 0.9 ns and 6,057 ns at 1.0 ns, as in release 4.0. Hold, skew, slew and
latency are those of the one layout and do not change with the grade.

The abstract equals release 4.0's pin by pin, and is the same file byte for byte (``LEF COMPARE PASS:
248 pins equal, outline 247.59 x 62.1``). The Liberty views pass the Liberty check at SS, TT and FF, all
1,212 port checks within 1 ps, the largest difference 0.74 ps (``retire_weight[1]``, clock to output at
SS). The layout holds 61 groups of spare cells, 732 cells in all (release 4.0: 57 groups). Release
4.1's supply currents, column drop, chip's feed and clock figures (run r25) are given below beside
release 4.2's.


Release 4.0
===========

Release 4.0 (run r21) adds a faster speed grade to the 1.0 GHz grade: ``core_clk`` at 0.9 ns (1.11 GHz,
71.1 Gb/s a slice). Both grades run on one new layout of release 3.0's RTL, frozen at commit 8f32500,
which is built at 0.9 ns and signed off in both grades, by ``signoff/flip_decoder.toml`` at 1.0 GHz and
``signoff/flip_decoder_fast.toml`` at 0.9 ns. The function, registers, ports and port budgets in ps are
release 3.0's, and so are the pins, pin order, outline, supply pins, pitch and grid. For the chip the
release changes the following:

- The constraints take ``core_clk``'s period in ps from ``CORE_PERIOD`` (1000 or 900). The crossing and
  reset bounds (``set_max_delay``) are one ``core_clk`` period of the grade, in both modes.
- The hand-off holds the resolved constraints of each mode at each grade, four files in all (see
  Hand-off views). The Liberty models, abstract, GDS, netlist and SPEF are one set for both grades.
- The minimum reset is still 16 ``core_clk`` cycles, which is 14.4 ns at 0.9 ns (see Resets and scan).
- The 0.9 ns grade draws 96.2 mA a net against 92.0 mA at 1.0 GHz, so its currents set the chip's
  feed. It needs at most 109 mohm from the chip's supply to each line of a column, where 1.0 GHz needs
  114 mohm (see Feed required from the chip).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 at 0.9 ns (run r21)
     - Release 4.0 at 1.0 ns (run r21)
     - Release 3.0 (run r18)
   * - Power at TT on the workload, 3 mW a memory
     - 67.4 mW
     - 64.4 mW
     - 64.2 mW
   * - Power on the merge run (own power run, many flips)
     - 61.9 mW
     - not run in r21
     - 59.6 mW (at 1.0 ns)
   * - Static IR drop inside the block
     - 8.58 mV (1.23%)
     - 8.28 mV (1.18%)
     - 8.28 mV (1.18%)
   * - Setup at SS, ``func``
     - +82.5 ps
     - +182.5 ps
     - +109.5 ps
   * - Hold at FF, both modes
     - +12.7 ps
     - +12.7 ps
     - +10.5 ps
   * - Clock skew and slew (sign-off)
     - 29.6 ps, 29.5 ps
     - 29.6 ps, 29.5 ps
     - 32.4 ps, 30.4 ps
   * - Clock latency at SS
     - 254.2 ps
     - 254.2 ps
     - 256.5 ps
   * - Clock network power at TT on the workload
     - 3.62 mW
     - 3.29 mW
     - 3.13 mW

The workload runs 5,567 ns at 0.9 ns and 6,057 ns at 1.0 ns. Hold, skew, slew and latency are those of
the one layout and do not change with the grade. Setup at 1.0 GHz gains the 100 ps of the longer period
on the layout built for 0.9 ns, and its power is release 3.0's within 0.2 mW.

The abstract equals release 3.0's pin by pin, and is the same file byte for byte (``LEF COMPARE PASS:
248 pins equal, outline 247.59 x 62.1``). The Liberty views pass the Liberty check at SS, TT and FF, all
1,212 port checks within 1 ps, the largest difference 0.77 ps (``retire_last``, clock to output at SS).
The layout holds 57 groups of spare cells, 684 cells in all (release 3.0: 61 groups). Some of release
4.0's supply and clock figures (run r21) are given below beside those of the later releases.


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
2.1's pin by pin (``LEF COMPARE PASS: 248 pins equal, outline 247.59 x 62.1``). The Liberty views pass
the Liberty check at SS, TT and FF, all 1,212 port checks within 1 ps, the largest difference 0.76 ps
(``retire_weight[6]``, clock to output at SS). Some of release 3.0's supply and clock figures (run r18)
are given below beside those of the later releases. The grid is release 2.1's, and the chip's feed that
release 2.1 needed also serves release 3.0's lower currents.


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
     - ``core_clk``, demapper (``ingest_*``)
     - 400 ps in and out, minimum 0
   * - west
     - APB (``pclk``, ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``)
     - 5 ns in and out at 10 ns, minimum 0
   * - west
     - ``core_rst_n``, ``presetn``
     - asynchronous, one ``core_clk`` period to the synchronizer (see Resets and scan)
   * - west
     - ``scan_mode``
     - static, high in test and low in functional use
   * - west
     - ``scan_in[8:0]``, ``scan_out[8:0]``
     - 5 ns in and out at 10 ns, ``shift`` mode only
   * - west
     - ``scan_en``
     - one ``core_clk`` period to every load, ``shift`` mode only (see Resets and scan)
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

The sign-off of run r27 (release 4.2) gives 68.2 mW at TT on the sustained workload at 0.9 ns and
65.2 mW at 1.0 GHz, with 3 mW a memory added to the memories' own Liberty power (release 4.1, run r25:
68.1 and 65.1 mW, release 4.0, run r21: 67.4 and 64.4 mW). The pins of each net carry 97.4 mA in all at
0.9 ns and 93.1 mA at 1.0 GHz (release 4.1: 97.3 and 93.0 mA, release 4.0: 96.2 and 92.0 mA, release
3.0: 91.8 mA, release 2.0: 101.1 mA), shared between 68 pins on each long edge. The current of each pin
is listed in ``doc/supply_pin_currents_fast.csv`` for the 0.9 ns grade and in
``doc/supply_pin_currents.csv`` for 1.0 GHz, which ``checks/pin_currents.py`` writes from the static IR
analysis of each sign-off configuration of run r27:

.. code-block:: text

   python3 checks/pin_currents.py build/signoff/flip_decoder_fast/ir --die-height 62.1 --run r27 \
     > doc/supply_pin_currents_fast.csv
   python3 checks/pin_currents.py build/signoff/flip_decoder/ir --die-height 62.1 --run r27 \
     > doc/supply_pin_currents.csv

The currents of the 0.9 ns grade bound the chip's feed. Release 4.1's edge currents (run r25) are given
in brackets. At each grade the south edge carries 0.24 to 0.26 mA more than in release 4.1 and the north
edge 0.11 to 0.13 mA less, and no pin differs from release 4.1's by more than 0.07 mA. At 0.9 ns every
edge carries 2.1 to 2.3 mA more than at 1.0 GHz, and no pin more than 0.11 mA more.

.. list-table::
   :header-rows: 1

   * - Net and grade
     - South edge (68 pins)
     - North edge (68 pins)
   * - ``VDD``, 0.9 ns
     - 44.9 mA (44.6), 0.19 to 2.68 mA a pin
     - 52.6 mA (52.7), 0.12 to 2.97 mA a pin
   * - ``VSS``, 0.9 ns
     - 44.1 mA (43.8), 0.19 to 2.39 mA a pin
     - 53.4 mA (53.5), 0.11 to 2.62 mA a pin
   * - ``VDD``, 1.0 GHz
     - 42.8 mA (42.5), 0.18 to 2.58 mA a pin
     - 50.3 mA (50.4), 0.11 to 2.86 mA a pin
   * - ``VSS``, 1.0 GHz
     - 42.0 mA (41.8), 0.18 to 2.31 mA a pin
     - 51.1 mA (51.2), 0.10 to 2.53 mA a pin

The shares of the edges hardly move with the grade. The south edge carries 46.1% of ``VDD`` and 45.2%
of ``VSS`` at 0.9 ns (46.0% and 45.1% at 1.0 GHz), and the north edge the rest, 53.9% and 54.8% (54.0%
and 54.9%). In release 4.1 the south edge carried 45.8% and 45.0% at 0.9 ns. Release 2.0 (run r14,
which release 2.1 keeps) took 46.2 mA south and 54.9 mA north on ``VDD`` and 45.4 and 55.7 mA on
``VSS``.

The pins near the memories carry the most, because the memories are the largest loads (51.8 of the
68.2 mW at 0.9 ns and 50.2 of the 65.2 mW at 1.0 GHz in run r27). Release 1.1 feeds each memory's M5
straps from M6 at both of its ends, so the memories of the north row draw more of their current from
the north edge than in release 1.0 (50.7 mA north, 50.5 mA south on ``VDD``). The memories have a
typical timing and power view only, and their extra 3 mW is assumed, so every current in these notes
is an estimate. Since release 3.0 the power, and with it these currents, depend more on the error rate
than release 2.0's. On the merge test, whose units flip many bits, the block's own power run reads
62.7 mW at 0.9 ns on release 4.2's layout (run r27), as on release 4.1's (run r25), and read 61.9 mW
on release 4.0's (run r21). Release 3.0's layout read 59.6 mW at 1.0 ns and release 2.1's 61.0 mW, a
saving of 1.4 mW against 6.5 mW on the workload (*Flip decoder specification*, Power).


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
     - release 4.2 (run r27): 8.61 mV on ``VDD`` (1.23%) and 8.33 mV on ``VSS`` (1.19%) at 0.9 ns,
       8.30 and 8.04 mV (1.19% and 1.15%) at 1.0 GHz. Release 4.1 (run r25): 8.56 and 8.36 mV
       (1.22% and 1.19%) at 0.9 ns, 8.26 and 8.06 mV at 1.0 GHz. Release 4.0 (run r21): 8.58 and
       8.34 mV (1.23% and 1.19%) at 0.9 ns, 8.28 and 8.04 mV at 1.0 GHz. Release 3.0 (run r18): 8.28
       and 8.05 mV (1.18% and 1.15%). Release 2.0 (run r14) and 2.1 (run r15): 9.63 and 9.64 mV (1.38%).
       Release 1.2 (run r12): 9.63 and 9.64 mV. Release 1.1 (run r11): 9.64 and 9.66 mV
   * - Chip, supply to the block's pins
     - 10.5
     - 1.5
     - the chip's to meet

Release 1.0 took 17.2 mV (2.45%) inside the block and left the chip 3.8 mV. The drop is worst at the
memories, the largest loads, at the centre of a macro 15.1 um from the nearer edge. In run r14 that is
the decision macro of pair 0 on ``VDD`` and the decision macro of pair 1 on ``VSS``. In runs r18, r21,
r25 and r27, at both grades, it is the received-word macro of pair 0 on ``VDD`` and again the decision
macro of pair 1 on ``VSS``, since release 3.0 skips most decision writes on the workload. ``make
ir-split`` splits the sign-off's worst drop by layer (run r10 for release 1.0, r11 for release 1.1, r12
for release 1.2, r14 for release 2.0, r18 for release 3.0, r21 for release 4.0, r25 for release 4.1 and
r27 for release 4.2 at both grades, which ``make signoff`` runs). On ``VSS``, in mV:

.. list-table::
   :header-rows: 1

   * - Part of the worst drop
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 2.0
     - Release 3.0
     - Release 4.0, 1.0 GHz
     - Release 4.0, 0.9 ns
     - Release 4.1, 1.0 GHz
     - Release 4.1, 0.9 ns
     - Release 4.2, 1.0 GHz
     - Release 4.2, 0.9 ns
   * - M7 straps
     - 7.41
     - 2.79
     - 2.78
     - 2.79
     - 2.42
     - 2.41
     - 2.51
     - 2.41
     - 2.51
     - 2.40
     - 2.51
   * - V6 cuts and M6
     - 2.84
     - 2.48
     - 2.47
     - 2.46
     - 2.00
     - 2.00
     - 2.07
     - 2.00
     - 2.07
     - 2.00
     - 2.06
   * - V5 cuts, memory M5 straps and V4 cuts
     - 4.88
     - 2.23
     - 2.22
     - 2.23
     - 1.86
     - 1.87
     - 1.93
     - 1.88
     - 1.94
     - 1.87
     - 1.95
   * - The macro's own M4 rails
     - 1.94
     - 2.16
     - 2.15
     - 2.16
     - 1.78
     - 1.78
     - 1.84
     - 1.77
     - 1.84
     - 1.78
     - 1.84
   * - The stacks down to M1
     - 0.10
     - 0.01
     - 0.01
     - 0.01
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Drop
     - 17.18
     - 9.66
     - 9.64
     - 9.64
     - 8.05
     - 8.04
     - 8.34
     - 8.06
     - 8.36
     - 8.04
     - 8.33

Release 1.1 feeds each memory's M5 straps from M6 pairs at both ends and the middle of its row, and
widens those straps from 0.12 to 0.408 um. The M7 straps, pins, pitch and offsets, and the number and
width of the M6 straps, are those of release 1.0. The grids that were weighed are in run r10. Release
2.0 has release 1.1's grid, and its split differs from release 1.2's by at most 0.01 mV a part.
Release 3.0 keeps the same grid, and each part falls with the lower current (the parts of run r18 add
to 8.06 mV as rounded here, against the sign-off's 8.05 mV). Release 4.0 keeps it again. At 1.0 GHz
its parts are release 3.0's within 0.02 mV, and at 0.9 ns every part rises with the current. The
parts of run r21 add to 8.06 and 8.35 mV as rounded here, against the sign-off's 8.04 and 8.34 mV.
Release 4.1 keeps the grid as well, and each of its parts is release 4.0's within 0.01 mV at the same
grade. The parts of run r25 add to the sign-off's 8.06 and 8.36 mV. Release 4.2 keeps the grid again,
and each of its parts is release 4.1's within 0.01 mV at the same grade. The parts of run r27 add to
8.05 and 8.36 mV as rounded here, against the sign-off's 8.04 and 8.33 mV.

Straps of one column
--------------------

The straps of the slices in a column meet only end to end on M7, so ``checks/column_drop.py`` estimates
what a column fed only at its two outer edges would drop. The M7 sheet resistance is 0.401 ohm per square. The derived
platform's technology LEF gives no resistance for M7, so it comes from ``setRC.tcl`` (12.53 ohm/um at
the 0.032 um default width), which is also the figure the sign-off's IR analysis uses. A strap of
0.544 um is then 0.737 ohm/um, or 45.8 ohm over the 62.10 um height of one slice. The 68 straps of a net
in parallel make 0.673 ohm a slice.

Each slice is taken as 97.4 mA a net in the 0.9 ns grade and 93.1 mA at 1.0 GHz (run r27), drawn at
its two edges as the pin tables give. Every joint between two slices then draws the north pins of one
and the south pins of the other. The worst joint is the middle one, which drops N\ :sup:`2` / 8 times
the current and resistance of one slice for a column of N slices, 32 times for sixteen. Release 4.1's
figures (run r25) are given in brackets where they differ.

.. list-table::
   :header-rows: 1

   * - Column of sixteen slices
     - ``VDD``, 0.9 ns
     - ``VSS``, 0.9 ns
     - ``VDD``, 1.0 GHz
     - ``VSS``, 1.0 GHz
   * - Current of a slice (estimate)
     - 97.4 mA (97.3)
     - 97.4 mA (97.3)
     - 93.1 mA (92.9)
     - 93.1 mA (93.0)
   * - Resistance of the straps over one slice
     - 0.673 ohm
     - 0.673 ohm
     - 0.673 ohm
     - 0.673 ohm
   * - Fed at the two outer edges only, straps sharing the current
     - 2.10 V
     - 2.10 V
     - 2.01 V (2.00)
     - 2.00 V
   * - Fed at the two outer edges only, worst strap alone
     - 5.10 V (5.13)
     - 4.57 V (4.59)
     - 4.90 V (4.92)
     - 4.39 V (4.41)
   * - Fed at every second joint
     - 32.8 mV
     - 32.8 mV
     - 31.3 mV
     - 31.3 mV
   * - Fed at every joint and both outer edges
     - 0 in the straps
     - 0 in the straps
     - 0 in the straps
     - 0 in the straps

A column fed at its ends would drop about three times the supply by this linear model (300% at 0.9 ns,
286% at 1.0 GHz), so it cannot work at all. Feeding every second joint still drops 32.8 mV at the
joints between in the 0.9 ns grade, about three times the chip's share. For release 2.0 (run r14) the
same model gave 101.1 mA a slice, 2.18 V with the straps sharing the current, 5.76 and 5.15 V for the
worst strap alone and 34.0 mV fed at every second joint.

Feed required from the chip
---------------------------

The chip must therefore feed every slice at both of its long edges. The figures below are those of
the 0.9 ns grade, which bound the feed, with those of 1.0 GHz in brackets:

- Both nets are fed at all 17 lines of the column, the 15 joints between slices and the two outer edges.
- Every M7 pin of a line is fed (68 ``VDD`` and 68 ``VSS``). With M8 and M9 dropped there is no grid
  above the block, so the current must land on the M7 pin shapes at each line from the chip's package
  connection on M7, not along the straps of the neighbouring slices.
- An inner line takes 97.4 mA a net (93.1 mA). The south edge of the column takes 44.9 mA of ``VDD``
  and 44.1 mA of ``VSS`` (42.8 and 42.0 mA), and the north edge 52.6 and 53.4 mA (50.3 and 51.1 mA).
- A single pin pair at a line takes at most 3.48 mA of ``VDD`` and 3.12 mA of ``VSS`` (3.35 and
  3.00 mA). Where a flipped slice puts two south edges together this is 5.36 and 4.78 mA (5.16 and
  4.62 mA), and where two north edges meet 5.93 and 5.24 mA (5.72 and 5.05 mA). Release 4.1 took
  3.50 and 3.13 mA a pin pair at 0.9 ns, 5.37 and 4.78 mA where south edges meet and 5.96 and 5.26 mA
  where north edges meet (run r25).
- The chip's drop from its supply to every line must stay within its 10.5 mV, which is at most
  108 mohm at the current of an inner line (113 mohm at 1.0 GHz). Earlier releases needed 108 mohm
  (release 4.1 at 0.9 ns, 113 mohm at 1.0 GHz), 109 mohm (release 4.0 at 0.9 ns, 114 mohm at
  1.0 GHz), 114 mohm (release 3.0), 104 mohm (releases 2.0 and 2.1), 103 mohm (release 1.2), 104 mohm
  (release 1.1) and 38 mohm (release 1.0).

A chip fed for release 4.1 serves the same grade of release 4.2, whose limits round to the same
108 and 113 mohm. Before rounding they fall from 107.9 to 107.8 mohm at 0.9 ns and from 113.0 to
112.8 mohm at 1.0 GHz, so a feed made exactly to release 4.1's limit drops at most 0.015 mV more than
the chip's 10.5 mV with the currents of release 4.2. A chip fed for release 2.0 or 2.1 (104 mohm) serves
both grades of release 4.2. A chip fed for release 4.0's 0.9 ns grade (109 mohm) serves the 1.0 GHz
grade of release 4.2 but not its 0.9 ns grade, and one fed only for 114 mohm (release 3.0, or release
4.0 at 1.0 GHz) serves neither grade.

The figures come from ``checks/column_drop.py``, which reads the pin table, the derived platform and
the M7 stripe of ``flow/pdn.tcl``, stops on any missing or unreadable input, and fails if the block's
drop exceeds its share. ``make supply-feed`` runs it on a sign-off configuration's currents, with
that configuration's power and worst drop, and ``make supply-feed-test`` requires it to refuse a block
drop of 10.6 mV. In run r27 ``make signoff`` ran the two targets below, which call the script with the
arguments that follow them, on the currents of the two pin tables:

.. code-block:: text

   make supply-feed supply-feed-test                         # 0.9 ns, build/signoff/flip_decoder_fast
   make supply-feed SUPPLY_RUN=build/signoff/flip_decoder    # 1.0 GHz

   python3 checks/column_drop.py --currents build/checks/supply-feed/flip_decoder_fast/supply_pin_currents.csv \
     --platform build/platform/asap7_m7 --pdn flow/pdn.tcl --die-height 62.10 --supply 0.7 --limit-pct 3 \
     --block-share-pct 1.5 --power-mw 68.21 --block-drop-mv 8.61
   python3 checks/column_drop.py --currents build/checks/supply-feed/flip_decoder/supply_pin_currents.csv \
     --platform build/platform/asap7_m7 --pdn flow/pdn.tcl --die-height 62.10 --supply 0.7 --limit-pct 3 \
     --block-share-pct 1.5 --power-mw 65.15 --block-drop-mv 8.30

The figures above are its output for run r27, written to ``column_drop.txt`` beside each run's
currents, and release 4.1's are its output for run r25. The limits before rounding come from the same
model, run on the pin tables of runs r25 and r27. The currents, the block's 8.61 and 8.30 mV and every
drop and feed current above rest on the memories' typical-only view and the assumed 3 mW a memory, so
they are estimates. The strap resistance
is the kit's. The model takes no account of the chip's own grid, which is the chip's to analyse within
its 10.5 mV.


Clocking
========

``core_clk`` runs at 1.0 ns in the 1.0 GHz grade and at 0.9 ns in the faster grade, and ``pclk`` at
10 ns in both. The block holds its own clock trees, one from the ``core_clk`` port and one from the
``pclk`` port, both on the west edge. Each port drives its root buffer at the pin (see Outline and
pins), and the tree builder starts below it. The first buffer of the ``core_clk`` tree stands near the
middle of the core. The figures in the two tables below were measured by the clock-tree check of
``make signoff`` on the routed layout of release 4.2 (run r27), with its SPEF, in ``func`` mode and
without derates, once with the SS and once with the FF libraries of the cells. They count from the
port, through the root buffer. Both grades share the layout and its trees, and latency and skew do not
depend on the period, so the tables hold for both. Release 4.1's figures (run r25, by the same check)
are given in brackets.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - SS, port to sink
     - Spread at SS
     - FF, port to sink
     - Spread at FF
   * - ``core_clk``, flip-flops
     - 274.8 to 307.1 ps (265.0 to 290.9)
     - 32.3 ps (25.8)
     - 164.9 to 193.8 ps (163.2 to 182.0)
     - 28.9 ps (18.8)
   * - ``core_clk``, memory clock pins
     - 284.9 to 297.9 ps (274.4 to 283.0)
     - 13.0 ps (8.6)
     - 171.8 to 183.8 ps (171.6 to 174.6)
     - 11.9 ps (3.0)
   * - ``pclk``, flip-flops
     - 125.2 to 129.5 ps (114.8 to 121.0)
     - 4.4 ps (6.2)
     - 71.6 to 76.5 ps (65.2 to 71.1)
     - 4.9 ps (6.0)

Release 4.0's tree (run r21) reached the ``core_clk`` flip-flops at 250.9 to 280.8 ps at SS and 152.7 to
173.9 ps at FF, its memory clock pins at 259.3 to 279.4 ps and 156.1 to 170.6 ps, and the ``pclk``
flip-flops at 117.1 to 121.6 ps and 67.0 to 72.3 ps. Release 3.0's tree (run r18) reached the
``core_clk`` flip-flops at 248.1 to 284.0 ps at SS and 151.4 to 174.1 ps at FF, its memory clock pins at
260.8 to 276.3 ps and 159.8 to 167.6 ps, and the ``pclk`` flip-flops at 125.7 to 129.5 ps and 72.2 to
75.7 ps. Release 2.0's tree (run r14, which release 2.1 keeps) reached the ``core_clk`` flip-flops at
244.1 to 282.4 ps at SS and 148.8 to 172.3 ps at FF, its memory clock pins at 262.3 to 274.7 ps and
153.8 to 164.6 ps, and the ``pclk`` flip-flops at 117.8 to 121.0 ps and 69.0 to 72.3 ps.

The ``core_clk`` tree has 837 buffers and 164 clock gates in 9 levels for 9,343 sinks, and the ``pclk``
tree 38 buffers and 2 gates in 5 levels for 441 sinks (release 4.1: 758 and 164 in 8 levels for 9,347
sinks, 29 and 2 in 4 levels, release 4.0: 726 and 164 in 8 levels for 9,339 sinks, 26 and 2 in 5
levels, release 3.0: 699 and 164 in 8 levels, 33 and 2 in 5 levels, release 2.0: 641 and 155 in 8
levels, 21 and 2 in 5 levels). The gates added in release 3.0 are those of the units'
check row banks (*Flip decoder specification*, Clock gating and scan). The root buffer is one of the
buffers and its own level in each tree. The tree builder works to a skew limit of 25 ps, as in
release 4.1 (releases 3.0 and 4.0: 30 ps). The largest clock slew at a flip-flop is 38.1 ps at SS and
27.4 ps at FF on ``core_clk``, 30.9 ps and 17.6 ps on ``pclk`` (release 4.1: 43.2 and 28.8 ps, 39.0 and
23.7 ps, release 4.0: 38.3 and 26.8 ps, 37.2 and 23.4 ps, release 3.0: 38.8 and 27.4 ps, 36.5 and
19.9 ps).

At TT on the workload the sign-off gives the clock network 4.28 mW at 0.9 ns and 3.89 mW at 1.0 ns
(release 4.1: 4.26 and 3.87 mW, release 4.0: 3.62 and 3.29 mW, release 3.0: 3.13 mW). The own power
runs of run r27 give the tree's buffers and gates 4.39 mW and 3.99 mW (run r25: 4.36 and 3.96 mW, run
r21: 3.71 and 3.38 mW).

The 118 spare flops of the 59 groups are clocked from the output of the ``core_clk`` root buffer before
the tree is built, and their neighbours are gated, so they hang on leaves of their own. In run r27 they
sit on 22 leaf nets: 9 of these clock spares alone (58 flops), and the other 13 clock 60 spare flops
and 75 other flip-flops (release 4.1: 122 spare flops on 29 leaf nets, 16 of them spares alone,
release 4.0: 114 spare flops on 36 leaf nets, 20 of them spares alone, release 3.0: 122 spare flops on
35 leaf nets, 19 of them spares alone, release 2.0: 116 spare flops on 25 leaf nets).

The port budgets count from the mean arrival at the flip-flops, so the registers on port paths matter
most to the chip. The check takes them as the flip-flops at the ends of paths from inputs with a budget
and at the starts of paths to outputs with a budget, and reports their latency and their largest
distance from the mean arrival of all flip-flops of their clock. It reports these figures and does not
judge them. Release 4.1's largest distances are given in brackets.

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
     - 276.0 to 291.7 ps (mean of all flip-flops 284.0 ps)
     - 8.0 ps (8.3)
     - 165.9 to 182.3 ps (mean 174.1 ps)
     - 8.2 ps (8.0)
   * - ``pclk``
     - 58
     - 127.5 to 129.5 ps (mean 126.9 ps)
     - 2.6 ps (4.2)
     - 71.9 to 76.5 ps (mean 73.2 ps)
     - 3.4 ps (4.3)

Release 4.0's largest distances (run r21) were 9.5 and 8.2 ps on ``core_clk`` and 3.1 and 3.7 ps on
``pclk``, at SS and FF. Release 3.0's largest distances (run r18) were 16.2 and 8.4 ps on ``core_clk``
and 2.4 and 2.4 ps on ``pclk``, at SS and FF, and release 2.0's (run r14) 11.1 and 7.6 ps and 1.2 and
1.3 ps.

The largest port register latency is therefore 291.7 ps at SS and 182.3 ps at FF in release 4.2
(277.3 and 173.5 ps in release 4.1, 265.0 and 165.0 ps in release 4.0, 270.2 and 169.2 ps in release
3.0, 274.0 and 167.4 ps in release 2.0, 283.8 and 178.8 ps in release 1.2). The sign-off of r27
reported a ``core_clk`` port skew of 9.3 ps at SS (8.9 ps at FF) in ``func``, against its limit of
50 ps at 1.0 GHz and 45 ps at 0.9 ns, 9.3 ps at most over both modes, a clock skew of 34.4 ps, 0.6 ps
within the 35 ps of the 0.9 ns grade (*Flip decoder specification*, Speed grades), and a clock latency
of 274.5 ps at SS (r25: 7.5, 8.3, 8.3, 22.7 and 267.8 ps, r21: 7.9, 7.0, 8.0, 29.6 and 254.2 ps, r18:
13.0, 7.2, 13.3, 32.4 and 256.5 ps, r14: 10.2, 7.2, 38.8 and 252.1 ps). It measures them its own way,
under the derates, so its figures are not the check's. The worst clock slew of the sign-off is 30.6 ps
at TT (r25: 32.2 ps, r21: 29.5 ps, r18: 30.4 ps, r14: 27.4 ps).

Each memory clock passes its own clock gate, which is taken off the tree builder's sinks and hung on the
register tree after it is built, so that the memories do not form a tree of their own. The gates land
where the register tree has room. In release 4.2, as in releases 2.0 to 4.1, the memory clock pins fall
within the arrivals of the flip-flops at both corners (from the table), where in release 1.2 the
memories saw ``core_clk`` up to 59 ps ahead of the flip-flops at SS and 38 ps at FF. Hold is met in
every case, with repair buffers where the clock is not early: 717 in release 4.2, 449 of them the kit's
hold cells, among them the routed ECO's cell before the retire pulse gate's enable (release 4.1: 738
and 485, release 4.0: 863 and 554, release 3.0: 674 and 276, release 2.0: 1,115). The worst hold of
the sign-off of r27 is +14.1 ps at FF in both modes and both grades, on the retire stage's scan link
from ``u_core.u_retire.difference_s6[3]`` to the scan input of ``difference_s6[4]``. The worst APB
input has +21.7 ps at FF in the same timing (``pwdata[11]`` to ``u_registers.threshold[11]``). Release
4.1's worst hold was +11.9 ps on the retire stage's scan link from ``weight_s6[7]`` to ``weight_s6[8]``,
with +18.8 ps on the worst APB input (r25). Release 4.0's worst hold was +12.7 ps on the counters' scan
link from ``value[126]`` to ``value[127]``, with +21.7 ps on the worst APB input (r21). Release 3.0's
worst hold was +10.5 ps on the ``pwdata[4]`` input (r18), r14 had +11.6 ps on a scan link between two
entries of the ingest FIFO and r15 +10.2 ps on the scan link into the spare flop. The memory clocks are
internal to the block and need nothing from the chip.

``make gate-enables`` times the enable of every kind of clock gate on the routed layout in ``func``
mode and fails below 45 ps. In run r27 the worst setup at SS is +105.2 ps at 0.9 ns and +205.2 ps at
1.0 ns, both at the counters' input gate (``u_core.u_counters.u_input_gate``) on a path from the
``ingest_valid`` port (run r25: +76.8 and +176.8 ps from the ``retire_ready`` port, run r21: +84.1 and
+184.1 ps). The worst hold at FF (0.9 ns) is +51.3 ps, at the retire pulse gate
(``u_core.u_retire.u_pulse_gate``) on a path from the ``retire_ready`` port through the routed ECO's
hold cell. The gate's clock arrives there 182.8 ps after the port, against 159.4 ps at the reference
pin of the port budgets. In run r25 the worst hold was +54.4 ps, at the counters' corrected-bits gate
(``u_core.u_counters.u_corrected_gate``) from the register ``corrected_q``, with +68.9 ps as the worst
from a port, and in run r21 +76.3 ps. The paths from ports rest on the port budgets of Outline and
pins.

For the chip, the demapper and deframer registers should see ``core_clk`` about as late as the block's
flip-flops (275 to 307 ps after the block's port at SS and 165 to 194 ps at FF, from the table), since
the port budgets count from their mean arrival. Any difference comes out of the budgets, which are the
same in ps at both grades. The Liberty models time every port from the block's clock port, so a
top-level run with them counts the block's tree. Hold inside a block can read a few picoseconds worse
in flat timing at the top, which the 14.1 ps at FF of run r27 leaves room for. The APB inputs, whose
budget the chip's ``pclk`` timing must meet, keep 21.7 ps.

The check fails when the flip-flops of a clock spread over more than 35 ps, the specification's skew at
SS, at either corner. ``make signoff`` runs it at both corners on the layout that it signs off:

.. code-block:: text

   make -f checks/checks.mk clock-tree DEF=build/flow/results/asap7/flip_decoder/base/6_final.def \
     SPEF=build/flow/results/asap7/flip_decoder/base/6_final.spef
   make -f checks/checks.mk clock-tree CLOCK_CORNER=FF DEF=build/flow/results/asap7/flip_decoder/base/6_final.def \
     SPEF=build/flow/results/asap7/flip_decoder/base/6_final.spef

Both gave ``CLOCK TREE PASS`` on run r27, as on run r25. On run r27 the ``core_clk`` flip-flops spread
over 32.3 ps at SS, 2.7 ps within the limit.


Resets and scan
===============

Each domain has an active-low reset port, ``core_rst_n`` and ``presetn``, asserted asynchronously and
released through a synchronizer inside the block. The chip must meet these requirements:

- A reset of either domain lasts at least 16 ``core_clk`` cycles with both clocks running, which is
  16 ns in the 1.0 GHz grade and 14.4 ns in the 0.9 ns grade. At power-up it also spans two rising
  edges of its own clock after the port falls (up to 20 ns for ``presetn``), because ``ingest_ready``,
  ``retire_valid`` and ``pready`` are undefined until the second; ``fallback`` is undefined until the
  third, which the 16 cycles hold.
- The handshake outputs ``ingest_ready``, ``retire_valid``, ``fallback`` and ``pready`` change only
  after a rising edge of their clock, also at a reset. ``ingest_ready``, ``retire_valid`` and
  ``pready`` fall after the second rising edge after the reset port falls and are 0 from the third, on
  which the domain's registers clear. A ``retire_last`` beat transferred on the first or second edge
  gets its ``fallback`` pulse like any other; the pulse of one transferred on the second runs to the
  third, so ``fallback`` is 0 from the fourth.
- The release of a reset needs no timing at the chip, because the block synchronizes it. The block
  bounds the path from each reset port to its synchronizer at one ``core_clk`` period of the grade,
  1.0 ns or 0.9 ns.
- In functional use ``scan_mode`` and ``scan_en`` are held low. ``scan_in`` is ignored and
  ``scan_out`` carries no data.

In test, ``scan_mode`` is held high, which takes both resets straight from their ports past the
synchronizers. ``scan_en`` high shifts the chains, while the tester holds both resets released. Both
clocks run at 10 ns (100 MHz) while shifting, in either grade, and ``scan_in`` and ``scan_out`` have
5 ns in and out. ``scan_en`` reaches flops of both domains, so it is bounded like a reset: the block
holds its delay to every load within one ``core_clk`` period of the grade, and its hold is not timed.
The tester must change it only between shift and capture, at least that period away from any clock edge.
The ``shift`` constraints time this mode with ``scan_en`` free, so every chain link, every chain end and
the scan-enable tree are timed. They do not time a reset in test, because the resets are held released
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
     - 1,150 or 1,151 flip-flops (releases 3.0 to 4.1 the same, release 2.0: 1,147 or 1,148)
   * - 8
     - ``pclk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 439 flip-flops

The lengths are those of run r27, the same as those of runs r18, r21 and r25. No chain crosses clocks.
The scan flops have only an inverted output, so a chain of odd length delivers its pattern inverted
(chains 2, 5, 7 and 8 in releases 3.0 to 4.2, chains 0 to 6 and 8 in release 2.0). The scan shift check
of ``make signoff`` shifted all nine chains on the routed netlist of run r27 in 2,366 cycles and passed
(``SCAN SHIFT PASS: 9 chains, 2366 cycles``), as it did on runs r18, r21 and r25.

The first two flops of each reset synchronizer and the 118 spare flops (release 4.1: 122, release 4.0:
114, release 3.0: 122, release 2.0: 116) are the only registers outside the chains. A spare flop has its
D, SI and SE tied low by its group's tie cell, so it holds 0 in every mode and adds nothing to a
pattern. A metal fix that links a spare into a chain lengthens that chain, and the chain report is
rewritten with the new link (*Flip decoder specification*, Using the spares).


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
     - ``flip_decoder_func_1000ps.sdc``
     - ``constraints/func.sdc`` with ``CORE_PERIOD=1000``, written out by the timing tool
     - ``func``, 1.0 GHz grade
   * - Constraints
     - ``flip_decoder_func_900ps.sdc``
     - ``constraints/func.sdc`` with ``CORE_PERIOD=900``, written out by the timing tool
     - ``func``, 0.9 ns grade
   * - Constraints
     - ``flip_decoder_shift_1000ps.sdc``
     - ``constraints/shift.sdc`` with ``CORE_PERIOD=1000``, written out by the timing tool
     - ``shift``, 1.0 GHz grade
   * - Constraints
     - ``flip_decoder_shift_900ps.sdc``
     - ``constraints/shift.sdc`` with ``CORE_PERIOD=900``, written out by the timing tool
     - ``shift``, 0.9 ns grade

The GDS, abstract, netlist, SPEF and Liberty models serve both grades. The constraints are written for
each grade and named by ``core_clk``'s period in ps. The two ``func`` files differ only in that period
and in the crossing and reset bounds, which are one period. The two ``shift`` files, where both clocks
run at 10 ns, differ only in the crossing bounds and the bound on ``scan_en``, which are one
``core_clk`` period of the grade. Both grades name the same reference pins.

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
so that they load at any corner. ``make views`` fails if a ``source`` line or a library name is left,
or if a file's ``core_clk`` period is not its grade's (10 ns in ``shift``).

``make views`` (part of ``make signoff``) wrote the views of release 4.2 (run r27) from the routed
layout:

.. list-table::
   :header-rows: 1

   * - File
     - Release 4.2 (run r27)
     - Release 4.1 (run r25)
     - Release 4.0 (run r21)
     - Release 3.0 (run r18)
   * - ``flip_decoder.gds``
     - 64.5 MB
     - 63.2 MB
     - 62.2 MB
     - 63.4 MB
   * - ``flip_decoder.lef``
     - 58 kB, the same bytes as release 4.1's
     - 58 kB, the same bytes as release 4.0's
     - 58 kB, the same bytes as release 3.0's
     - 58 kB
   * - ``flip_decoder.v``
     - 5.1 MB
     - 5.1 MB
     - 5.1 MB
     - 5.1 MB
   * - ``flip_decoder_nominal_rc.spef``
     - 64.9 MB
     - 62.4 MB
     - 61.2 MB
     - 63.2 MB
   * - ``flip_decoder_func_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 606, 610 and 602 kB
     - 604, 607 and 599 kB
     - 606, 610 and 614 kB
     - 600, 608 and 600 kB
   * - ``flip_decoder_func_*.sdc``, ``flip_decoder_shift_*.sdc``
     - 108 and 111 kB at each grade
     - 112 and 116 kB at each grade
     - 112 and 116 kB at each grade
     - 113 and 117 kB (one file a mode)

The checks listed below for run r14 were not repeated on the views of runs r18, r21, r25 and r27 by
hand. ``make signoff`` ran the GDS layer check, the SDC guard and the Liberty check on them, and the LEF
comparison below was run on the builds of runs r18, r21 and r25 on their own. It was not run on run
r27. The views of release 2.0 (run r14) were written the
same way from its routed layout. Their sizes, with release 1.2's (run r12, written from the ECO layout)
and 1.1's (run r11) beside them:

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

On run r27 the comparison took release 4.2's abstract against release 4.1's (written by ``make views``
in the clean checkout of run r25) and passed with the lines below, and the two files are the same byte
for byte. On run r25 the comparison took release 4.1's abstract against release 4.0's (written by ``make
views`` from a clean checkout of release 4.0's commit 3ae5bf5) and passed with the lines below. On run
r21 it compared release 4.0's abstract with release 3.0's (written by ``make views`` from a clean
checkout of release 3.0's commit 5d1d291), on run r18 release 3.0's with release 2.1's (written by
``make eco-views ECO_NAME=framing`` from a clean checkout of release 2.1's commit), and on run r14
release 2.0's with release 1.2's, and all three passed with the same last line:

.. code-block:: text

   reference: MACRO flip_decoder, 247.59 x 62.1 um, 248 pins, 13 obstruction shapes on 13 layers, 199879.407 um2
   compared: MACRO flip_decoder, 247.59 x 62.1 um, 248 pins, 13 obstruction shapes on 13 layers, 199879.407 um2
   LEF COMPARE PASS: 248 pins equal, outline 247.59 x 62.1

Every signal pin keeps release 1.2's layer and shape, because the floorplan draws it from release
1.2's pin table, and the supply pins and the outline are unchanged. A chip floorplan or route made with
release 1.2's abstract therefore holds for release 2.0, one made with release 2.0's or 2.1's abstract
holds for release 3.0, and one made with any of these holds for releases 4.0 to 4.2 at both grades.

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

The check ran at SS, TT and FF on the views of release 4.2 (run r27), through ``make
liberty-check-test`` as ``make signoff`` runs it, and passed, as it did on release 4.1's (run r25),
4.0's (run r21), 3.0's (run r18) and 2.0's (run r14). The models are one set for both grades. The lines
of the make log of run r27:

.. code-block:: text

   slow    ingest_valid       setup       401.482    371.560   -29.92   0.32   0.08   0.23
   LIBERTY CHECK FAIL: 1 port checks beyond 1.0 ps, 0 that could not be compared
   LIBERTY CHECK PASS: 1212 port checks within 1.0 ps
   LIBERTY CHECK TEST PASS: the check failed on the late setup of ingest_valid, and passed on the models

The first two lines are the planted fault's, the copy with a late setup (see below). On run r27 the
largest difference is -0.80 ps (``retire_weight[0]``, clock-to-output max at SS), at TT -0.44 ps
(``retire_last``, clock-to-output max) and at FF -0.29 ps (``pready``, clock-to-output max). Eight
checks differ by more than the model's error bound while within 1 ps. These are the clock-to-output
max of ``retire_weight[0]``, ``[1]``, ``[2]``, ``[4]``, ``[8]`` and ``[9]`` at SS and of ``prdata[0]``
and ``pslverr`` at FF. The model is pessimistic at every one of them, and the largest excess over the
bound is 0.05 ps (``retire_weight[0]`` at SS, -0.80 ps against 0.75). The error bound reaches 1.10 ps
at ``fallback`` at SS, 1.59 ps at TT and 1.22 ps at FF, and is at most 0.83 ps at every other port.
For each group and check, the table gives run r27's difference at the port where it is largest, with
the model's error bound at that port in brackets, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - SS
     - TT
     - FF
   * - ingest
     - setup
     - +0.08 (0.32)
     - +0.05 (0.28)
     - +0.04 (0.17)
   * - ingest
     - hold
     - -0.15 (0.32)
     - -0.10 (0.28)
     - -0.07 (0.17)
   * - ingest
     - clock-to-output max
     - -0.62 (0.70)
     - -0.41 (0.50)
     - -0.22 (0.37)
   * - ingest
     - clock-to-output min
     - -0.05 (0.70)
     - -0.01 (0.50)
     - -0.01 (0.37)
   * - retire
     - setup
     - +0.05 (0.38)
     - -0.31 (0.33)
     - -0.17 (0.27)
   * - retire
     - hold
     - -0.11 (0.37)
     - -0.07 (0.32)
     - -0.04 (0.24)
   * - retire
     - clock-to-output max
     - -0.80 (0.75)
     - -0.44 (0.83)
     - -0.28 (0.41)
   * - retire
     - clock-to-output min
     - +0.11 (0.73)
     - +0.10 (0.54)
     - +0.08 (0.39)
   * - fallback
     - clock-to-output max
     - -0.56 (1.10)
     - -0.15 (1.59)
     - -0.16 (1.22)
   * - fallback
     - clock-to-output min
     - -0.13 (1.10)
     - -0.06 (1.59)
     - -0.11 (1.22)
   * - APB
     - setup
     - +0.05 (0.35)
     - -0.04 (0.30)
     - -0.04 (0.20)
   * - APB
     - hold
     - -0.14 (0.35)
     - -0.09 (0.29)
     - -0.07 (0.18)
   * - APB
     - clock-to-output max
     - -0.54 (0.73)
     - -0.27 (0.42)
     - -0.29 (0.40)
   * - APB
     - clock-to-output min
     - +0.12 (0.65)
     - +0.11 (0.30)
     - +0.09 (0.23)

On run r25 the largest difference is -0.74 ps (``retire_weight[1]``, clock-to-output max at SS), at TT
-0.48 ps (the setup of ``paddr[4]``) and at FF -0.33 ps (the setup of ``paddr[3]``). Ten checks differ
by more than the model's error bound while within 1 ps: the clock-to-output max of ``retire_valid`` at
SS and of ``prdata[0]`` and ``pslverr`` at FF, the setup of ``paddr[3]`` and ``[4]`` at all three
corners, and the setup of ``retire_ready`` at TT. The model is pessimistic at every one of them, and
the largest excess over the bound is 0.23 ps (``retire_valid`` at SS, -0.55 ps against 0.32). The
error bound reaches 1.12 ps at ``fallback`` at SS and 1.09 ps at TT, and is at most 0.90 ps at every
other port.

On run r21 the largest difference is -0.77 ps (``retire_last``, clock-to-output max at SS), at TT
-0.50 ps (``pready``) and at FF -0.38 ps (``retire_last``). Eighteen checks differ by more than the
model's error bound while within 1 ps: the clock-to-output max of ``retire_last`` and seven
``retire_weight`` bits at SS, of ``pready`` at TT and of ``retire_last``, ``prdata[0]`` and
``pslverr`` at FF, and the setup of ``paddr[2]`` and ``[4]`` at SS and of ``paddr[3]`` and ``[4]`` at
TT and FF. The model is pessimistic at every one of them, and the largest excess over the bound is
0.28 ps (``paddr[2]`` at SS, -0.63 ps against 0.35). The error bound reaches 1.47 ps at ``fallback``
at SS.

On run r18 the largest difference is -0.76 ps (``retire_weight[6]``, clock-to-output max at SS), at TT
-0.42 ps (``pready``) and at FF -0.32 ps (``fallback``). Eleven checks differ by more than the model's
error bound while within 1 ps: the clock-to-output max of ``retire_weight[6]`` and ``[4]`` at SS (-0.76
and -0.74 ps against 0.71 and 0.72), the setup of ``retire_ready`` at all three corners, the
clock-to-output max of ``pready`` at TT and of ``prdata[0]``, ``[2]``, ``[25]``, ``[26]`` and ``[28]``
at FF. The model is pessimistic at every one of them, and the largest excess over the bound is 0.11 ps
(``pready`` at TT). The rest of this section gives run r14's figures.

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
the check to fail on the copy and then to pass on the views themselves. On runs r14, r21, r25 and r27
the copy failed as it must, with the setup of ``ingest_valid`` at SS 29.92 ps below flat timing
(29.94 ps in run r25) and no other check beyond 1 ps, and the views then passed. The check and its
test also run on their own:

.. code-block:: text

   make liberty-check                      # the views of make views, report in build/checks/liberty/
   make liberty-check LIBERTY_VIEWS=DIR    # other views: flip_decoder_func_{slow,typical,fast}.lib, flip_decoder.lef
   make liberty-check-test                 # a copy with a late setup must fail, then the views must pass

A check runs two timing sessions a corner, each loading that corner alone. The TT corner joined
the check after run r11, so release 1.1's TT model was not checked. Release 1.2's (r12) and
2.0's (r13 and r14) were. The ``shift`` mode and a top-level run with the views were not checked.
