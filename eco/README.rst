Functional ECO
==============

A functional ECO changes the routed database of the main flow instead of laying the block out again.
We write the change as patches of the RTL and the testbench, synthesize the patched copy, and add to
the routed layout only the logic whose function differs. Every other cell keeps its place, and only
the nets that change are routed again. Run r12 records the last ECO made with these stages.

Defining an ECO
---------------

An ECO is named by ``ECO_NAME`` and has three inputs.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/NAME/*.patch``
     - patches of ``rtl/``, ``tb/`` and ``model/``, applied in name order with ``patch -p1``
   * - ``eco/NAME/design.json``
     - design description of the patched copy, whose files are in ``build/eco/NAME/src``
   * - ``signoff/flip_decoder_NAME.toml``
     - sign-off configuration of the ECO layout

The sign-off configuration includes the locked limits, names the ECO's synthesis as the equivalence
reference and reads the DEF and GDS from ``build/eco/NAME/flow``. Its ``[frozen]`` table starts from
the main flow's final DEF and keeps ``pins``, ``pin_order``, ``outline`` and ``placement``. The cells
that the patch removes are listed under ``except`` with a reason, and the ECO record
(``build/eco/NAME/flow/eco_record.txt``) gives their names. We also report the figures
``cells_added`` and ``nets_rerouted`` as goals.

``make eco-signoff ECO_NAME=NAME`` runs every stage. Every ``eco-*`` target stops at once with a
message when ``ECO_NAME`` is not set, and a stage stops when one of its inputs is missing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result in ``build/eco/NAME``
   * - ``eco-source``
     -
     - patched copy of ``rtl/``, ``tb/`` and ``model/`` in ``src``
   * - ``eco-synth``
     - project synthesis script
     - ``synth/flip_decoder.v``, the equivalence reference
   * - ``eco-patch``
     - ``flow/eco_patch.py``
     - ``patch.tcl`` (new cells, their pins, rewired pins) and its summary ``patch.txt``
   * - ``eco-layout``
     - ``flow/eco_apply.tcl``
     - ``flow/.../6_0_routed.odb``, the scan chain report and ``eco_record.txt.apply``
   * - ``eco-layout``
     - ``flow/eco_timing.tcl``
     - ``flow/.../6_1_fill.odb`` and ``eco_record.txt``
   * - ``eco-layout``, ``eco-views``
     - the flow's final stages
     - final DEF, GDS, SPEF, route picture and hand-off views
   * - ``eco-signoff``
     - sign-off, ``eco-checks``
     - sign-off report and the own checks in ``checks``

``eco-bench`` runs the bench of the patched copy, and ``eco-signoff-function`` the sign-off's lock,
design and bench checks, neither of which needs a layout.

The patch is found by function, because two syntheses map unchanged logic differently. Every net of
both netlists is simulated on the same 8,192 random patterns at registers, clock gates, memories and
ports, which keep their names from one synthesis to the next. New registers and clock gates, and
register inputs whose function changed, take their fan-in cones from the patched netlist. Inside a
cone, a net whose patterns and support match a net that the routed layout still carries is taken
from the layout. The script fails when nothing differs or when an output port changed its function.

The apply stage adds the cones to the routed database. Flops become their scan twins, and gates that
drove only the replaced logic are removed. A new register starts by the logic it samples and a new
gate by the registers it feeds, and the new cells are legalized with every start cell locked. New
clock sinks hang on new leaf buffers, new scan enables on buffers of their own, and each new flop
joins its clock's scan chain before the nearest chain flop. Slew, load and setup are repaired on the
placed patch, and the nets that changed are routed again.

The timing stage repairs setup, hold and slew with every start cell and start net held. Where the
first route left markers, every signal net takes a new global route and is routed again after the
repair, while clock nets and cells stay as they are. The stage then places fill and routes the nets
near any remaining markers again, for up to three rounds.

Metal-only ECO
--------------

A metal-only ECO connects spare cells (``spare_NN_kind``, on nets ``spare_NN_low``, placed after
global placement) and leaves the base layers unchanged. It is chosen by a wiring table,
``eco/NAME/wiring.tsv``, in which each row puts one pin of a spare or of an existing cell on a net; nets
named after the ECO (``NAME_*``) are new, and every other net must already be in the layout. Its stages
replace the patch, apply and timing stages of a functional ECO:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result in ``build/eco/NAME/flow``
   * - wire
     - ``flow/eco_spare_wire.tcl``
     - ``6_0_wired.def`` with the pins moved and the changed nets' wires removed, the chain report
       with any spare flop that joined a chain, and the record's ``rewired``, ``linked`` and ``changed``
       lines
   * - route
     - ``flow/eco_spare_route.tcl``
     - ``6_0_nets.def``: a scratch session from the wired DEF turns every other net into special
       wiring and routes only the changed nets, on ``ECO_BOTTOM_LAYER`` to ``ECO_TOP_LAYER``
   * - splice
     - ``flow/eco_splice.py``
     - ``6_0_routed.def``: the changed nets' wiring put into the wired DEF, so that every other net keeps
       its start wires exactly; it fails if a net is unrouted or above the top layer
   * - load
     - ``flow/eco_spare_load.tcl``
     - ``6_1_fill.odb``, from which the flow's final stages go on
   * - reference
     - ``flow/eco_rename.py``
     - ``synth/flip_decoder_spares.v``: the patched synthesis with each register of
       ``eco/NAME/registers.tsv`` named after the spare flop that carries it

The router moves neighbouring wires while it repairs, whatever their type, which is why the other nets
are held as special wiring in a scratch session instead. The sign-off configuration keeps
``base_layers``, ``pins``, ``pin_order`` and ``outline`` in its ``[frozen]`` table and bounds
``nets_rerouted``. After the sign-off, the metal-only checks time the worst path through every changed
net at SS and FF in both modes (``checks/eco_paths.tcl``), check the spare groups with the used ones
named, compare the abstract with the start's and the GDS with the start's layer by layer
(``flow/mask_compare.py``, which fails on a change at M1 or below), and prove the routed netlist equal to
the patched RTL. Release 2.1 (``eco/framing``) is the first such ECO.
