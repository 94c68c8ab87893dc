=================
Integration notes
=================

``flip_decoder`` is handed to chip integration as a hard block for the column of sixteen decoder
slices. These notes give what the top needs to place it, feed it and time it. The function, ports and
registers are given in *Flip decoder specification* and *Flip decoder interface*.

Metal stack
===========

The block uses M1 to M7 only. ``flow/stack/derive_platform.py`` derives the technology at build time
from the installed ASAP7 platform: it removes M8, M9, their vias (V7, V8) and the layers above them from
the technology LEF, the RC data and the routing-layer settings, and changes nothing else, so the kit's
decks still apply. The script refuses its own output if any of those layers is still named. ``make
stack`` writes the derived platform to ``build/platform/asap7_m7``.

Signals route on M2 to M7. The GDS holds no shape on M8, M9 or their vias, which ``flow/gds_layers.py``
checks on every GDS that the flow writes.

Outline and pins
================

The die is 4:1 with its long edges running east and west. Its size follows the synthesized area at a
starting utilization of 48%, and it is fixed at RTL freeze. Signal pins are on the west and east edges
only, on M4 and M6. North and south carry only the supply pins, so sibling slices abut there.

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
The constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``.

Supply pins for abutment
========================

``VDD`` and ``VSS`` enter on M7 straps that run north and south across the whole die and end in pins on
both long edges. The straps are 0.544 um wide and repeat every 3.6 um (``POWER_PIN_PITCH`` in
``flow/config.mk``). In block coordinates the ``VDD`` straps are centred at x = 2.784 + 3.6 k um and the
``VSS`` straps at x = 2.080 + 3.6 k um. A slice that abuts above or below, with the same pitch and
offset, joins its straps to these end to end.

The straps of a column of slices join only through M7, so a column fed at its ends would drop far more
than 3%. The chip must feed every slice at the M7 pins of its own edges. The block's own static drop is
analysed with every M7 pin as a supply point, and that drop is the block's share of the 3% limit. The
top's own drop comes on top of it.

Supply currents
===============

Run r05 of the runs table gives 69.0 mW at TT on the sustained workload, with 3 mW a memory added to the
memories' own Liberty power. That is 98.6 mA on each net, shared between 68 pins on each long edge. The
current of each pin is listed in ``doc/supply_pin_currents.csv``, which ``checks/pin_currents.py`` writes
from the sign-off's static IR analysis:

.. list-table::
   :header-rows: 1

   * - Net
     - South edge (68 pins)
     - North edge (68 pins)
   * - ``VDD``
     - 49.3 mA, 0.19 to 2.35 mA a pin
     - 49.3 mA, 0.14 to 1.71 mA a pin
   * - ``VSS``
     - 49.9 mA, 0.19 to 2.52 mA a pin
     - 48.7 mA, 0.13 to 1.47 mA a pin

The pins near the memories carry the most, because the memories are the largest loads. The static drop
inside the block is 12.0 mV (1.71% of 0.7 V) with ideal supplies at every pin. The memories' power rests
on their Liberty view and the assumed 3 mW, so these currents are estimates.

Hand-off views
==============

``make views`` writes the views of the routed block to ``build/flow/views``: the GDS, the LEF abstract,
Liberty for the slow, typical and fast corners (each written in a session of its own, from the
constraints without ``set_driving_cell``), the final netlist, the SPEF and the SDC. The mode constraints
are ``constraints/func.sdc`` and ``constraints/shift.sdc``.
