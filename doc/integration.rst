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
only the supply pins, so sibling slices abut there.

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

Run r08 of the runs table gives 70.8 mW at TT on the sustained workload (release 1.0, run r09, gives 70.6
mW on a layout that differs only in the read registers' places), with 3 mW a memory added to the
memories' own Liberty power. That is 101.2 mA on each net, shared between 68 pins on each long edge. The
current of each pin is listed in ``doc/supply_pin_currents.csv``, which ``checks/pin_currents.py`` writes
from the sign-off's static IR analysis:

.. list-table::
   :header-rows: 1

   * - Net
     - South edge (68 pins)
     - North edge (68 pins)
   * - ``VDD``
     - 50.5 mA, 0.20 to 2.73 mA a pin
     - 50.7 mA, 0.11 to 2.05 mA a pin
   * - ``VSS``
     - 51.3 mA, 0.21 to 2.78 mA a pin
     - 49.9 mA, 0.10 to 1.93 mA a pin

The pins near the memories carry the most, because the memories are the largest loads (55.8 of the
70.8 mW). The memories have a typical timing and power view only, and their extra 3 mW is assumed, so
every current in these notes is an estimate.


IR drop between the levels
==========================

Static drop must stay within 3% of 0.7 V (21.0 mV) on each rail, from the chip's supply to every cell.
The block is analysed with every M7 pin held at the ideal supply, so its own drop is the part from the
pins inward, and the chip's drop up to the pins adds to it.

The whole sign-off of release 1.0 (run r09, commit b0d11ac) measured 17.2 mV (2.45%) inside the block,
as did run r08. That leaves 3.8 mV (0.54%) for the chip. The block's share rose from 12.0 mV in run r06, because the M6
straps were thinned to give their tracks to the buses (run r07); the chip's share is small, and its
feed must be close to every slice.

.. list-table::
   :header-rows: 1

   * - Share of the 3% limit
     - mV
     - % of 0.7 V
   * - Block, pins inward (r08)
     - 17.2
     - 2.46
   * - Chip, supply to the block's pins
     - 3.8
     - 0.54

Straps of one column
--------------------

The straps of the slices in a column meet only end to end on M7, so we estimated what a column fed only
at its two outer edges would drop. The M7 sheet resistance is 0.401 ohm per square. The derived
platform's technology LEF gives no resistance for M7, so it comes from ``setRC.tcl`` (12.53 ohm/um at
the 0.032 um default width), which is also the figure the sign-off's IR analysis uses. A strap of
0.544 um is then 0.737 ohm/um, or 45.8 ohm over the 62.10 um height of one slice. The 68 straps of a net
in parallel make 0.673 ohm a slice.

Each slice is taken as 101.2 mA a net, drawn at its two edges as the pin table gives. Every joint between
two slices then draws the north pins of one and the south pins of the other. The worst joint is the
middle one, which drops N\ :sup:`2` / 8 times the current and resistance of one slice for a column of
N slices, 32 times for sixteen.

.. list-table::
   :header-rows: 1

   * - Column of sixteen slices
     - ``VDD``
     - ``VSS``
   * - Current of a slice (estimate)
     - 101.2 mA
     - 101.2 mA
   * - Resistance of the straps over one slice
     - 0.673 ohm
     - 0.673 ohm
   * - Fed at the two outer edges only, straps sharing the current
     - 2.18 V
     - 2.18 V
   * - Fed at the two outer edges only, worst strap alone
     - 4.72 V
     - 4.78 V
   * - Fed at every second joint
     - 34.1 mV
     - 34.1 mV
   * - Fed at every joint and both outer edges
     - 0 in the straps
     - 0 in the straps

A column fed at its ends would drop three times the supply by this linear model, so it cannot work at
all. Feeding every second joint still drops 33 mV at the joints between, more than three times the
chip's share.

Feed required from the chip
---------------------------

The chip must therefore feed every slice at both of its long edges:

- Both nets are fed at all 17 lines of the column, the 15 joints between slices and the two outer edges.
- Every M7 pin of a line is fed (68 ``VDD`` and 68 ``VSS``). With M8 and M9 dropped there is no grid
  above the block, so the current must land on the M7 pin shapes at each line from the chip's package
  connection on M7, not along the straps of the neighbouring slices.
- An inner joint takes 101.2 mA a net. The south edge of the column takes 50.5 mA of ``VDD`` and 51.3
  mA of ``VSS``, and the north edge 50.7 mA and 49.9 mA.
- A single pin pair at a joint takes at most 3.22 mA of ``VDD`` and 3.26 mA of ``VSS``. Where a flipped
  slice puts two south edges together this rises to 5.46 mA and 5.55 mA, and where two north edges meet
  to 4.10 mA and 3.86 mA.
- The chip's drop from its supply to every line must stay within 3.8 mV, which is about 38 mohm at the
  current of an inner joint.

The figures come from ``checks/column_drop.py``, which reads the pin table, the derived platform and
the M7 stripe of ``flow/pdn.tcl`` and stops on any missing or unreadable input:

.. code-block:: text

   python3 checks/column_drop.py --currents doc/supply_pin_currents.csv --platform build/platform/asap7_m7 \
     --pdn flow/pdn.tcl --die-height 62.10 --power-mw 70.8 --supply 0.7 --limit-pct 3 --block-drop-mv 17.2

The currents, the block's 17.2 mV and every drop and feed current above rest on the memories'
typical-only view and the assumed 3 mW a memory, so they are estimates. The strap resistance is the
kit's. The model takes no account of the chip's own grid, which is the chip's to analyse within its
3.8 mV.


Clocking
========

The block holds its own clock trees, one from the ``core_clk`` port and one from the ``pclk`` port,
both on the west edge. The figures below were measured on the routed layout of release 1.0 (run r09)
with its SPEF, in ``func`` mode at SS and without derates, by the clock-tree check. The FF figures of
this layout were not measured; on run r06's layout they were about 0.6 times the SS figures.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - SS, port to sink
     - Spread at SS
   * - ``core_clk``, flip-flops
     - 260.1 to 308.1 ps
     - 48.0 ps
   * - ``core_clk``, memory clock pins
     - 188.9 to 262.4 ps
     - 73.5 ps
   * - ``pclk``, flip-flops
     - 105.8 to 108.3 ps
     - 2.5 ps

The ``core_clk`` tree has 621 buffers and 154 clock gates in 9 levels, and the ``pclk`` tree 22 buffers
and 2 gates in 3 levels. The sign-off of r09 reported a port skew of 13.3 ps for the registers on port
paths, and a largest clock latency of 273 ps.

Each memory clock passes its own clock gate, which is taken off the tree builder's sinks and hung on
the register tree after it is built, so that the memories do not form a tree of their own. The gates
land where the register tree has room, so the memories see ``core_clk`` up to 70 ps ahead of the
flip-flops in release 1.0 (about 150 ps in run r06, and within the flip-flops' spread in run r08). Hold
at their inputs is met in every case, with repair buffers where the clock is not early (1,677 hold
buffers in all, hold +10.4 ps at FF). The memory clocks are internal to the block and need nothing from
the chip.

For the chip, the demapper and deframer registers should see ``core_clk`` about as late as the block's
flip-flops (260 to 308 ps after the block's port at SS), since the port budgets count from their mean
arrival. Any difference comes out of the budgets. The Liberty models time every port from the block's
clock port, so a top-level run with them counts the block's tree. Hold inside a block can read a few
picoseconds worse in flat timing at the top, which the 10.4 ps at FF leaves room for.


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
     - 1,118 or 1,119 flip-flops
   * - 8
     - ``pclk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 407 flip-flops

No chain crosses clocks. The scan flops have only an inverted output, so a chain of odd length delivers
its pattern inverted. The first two flops of each reset synchronizer are the only registers outside the
chains.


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

``make views`` wrote the views of release 1.0 (run r09). Their sizes:

.. list-table::
   :header-rows: 1

   * - File
     - Size
   * - ``flip_decoder.gds``
     - 63.5 MB
   * - ``flip_decoder.lef``
     - 58 kB
   * - ``flip_decoder.v``
     - 5.1 MB
   * - ``flip_decoder_nominal_rc.spef``
     - 63.0 MB
   * - ``flip_decoder_func_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 603, 613 and 599 kB
   * - ``flip_decoder_func.sdc``, ``flip_decoder_shift.sdc``
     - 112 and 116 kB

The checks below were made on the views of run r06, written by the same rules. On release 1.0's views
only the GDS layer check and the SDC rule's own guard ran:

- The GDS passed the layer check.
- Each Liberty model carries its own corner (0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C), and
  the clock-to-output of ``retire_valid`` falls from 554 ps at SS to 397 ps at TT and 307 ps at FF at the
  first point of its table.
- Both mode SDCs were read back on the final database, one corner to a session, and gave the worst
  setup and hold slack of the source constraints within 0.4 ps at SS and FF. The small difference comes
  from the reference pin, which is chosen over both corners in the written files.
- The LEF has 246 signal pins, and 136 M7 shapes on each supply pin.

The sign-off does not judge the views. The Liberty models were not compared with a flat timing run of
the block, and no chip-level run has read the views yet.
