===================================
Corrected-bit counter (release 1.2)
===================================

Release 1.2 adds the register CORRECTED_BITS for the chip's link monitor, as a
functional ECO on the routed database of release 1.1. The RTL, scripts and
bench of release 1.1 stay as they are, so that ``make`` still rebuilds that
release. The register is specified in *Flip decoder interface* (Registers) and
its logic in *Flip decoder specification* (Corrected bits).

Files
=====

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``corrected_bits_rtl.patch``
     - RTL change: the S4 difference word and S5 counts of unit U, the S6
       column count, running count and pending count in retire, the add
       flag, the counter and its sum formed a cycle ahead by a carry tree, the
       11th status word of the loop and the register map up to 0x34
   * - ``corrected_bits_tb.patch``
     - testbench change: the bench's model counts CORRECTED_BITS, every
       counter read checks it, and the run ``corrected_bits`` tests the decode,
       the resets and the reads after them. The sign-off takes at most 12
       runs, so the two stall seeds run as one run with its second pass
   * - ``design.json``
     - design description of the patched copy, for the ECO's sign-off

``make eco-source`` applies both patches to a copy of ``rtl/`` and ``tb/`` in
``build/eco/src``.

Flow
====

1. The patched RTL is synthesized with the frozen script and settings. Its
   netlist is the ECO's equivalence reference.
2. ``flow/eco_patch.py`` compares that netlist with the frozen synthesis by
   function. Each net of both is simulated on the same 8,192 random patterns
   at registers, clock gates, memories and ports, which keep their names from
   one synthesis to the next. New registers and clock gates, and register
   inputs whose function changed, take their fan-in cones from the patched
   netlist. Inside a cone, a net whose patterns and support match a net that
   the routed layout still carries is taken from the layout.
3. ``flow/eco_apply.tcl`` adds the cones to release 1.1's routed database.
   Registers keep their synthesized names, and flops become their scan twins.
   Gates that drove only the replaced logic are removed. A new register starts
   by the existing logic that it samples (or, reading only new cells, by the
   cells of its module), and a new gate by the registers that it feeds, so that
   only nets between registers cross the core. New cells are legalized with
   every start cell locked. New clock sinks hang on new leaf buffers, copies of the nearest
   leaf's buffer fed from the same net, and new scan enables on buffers of
   their own. Each new flop joins its clock's scan chain before the chain flop
   nearest to it. Slew, load and setup are then repaired on the placed patch,
   with every start cell and every net without a new pin held, and the
   timing on the global routes is reported before the nets that changed are
   routed again incrementally.
4. ``flow/eco_timing.tcl`` repairs setup, hold and slew with every start cell
   and start net held, so that only the patch's cells and nets change. Where
   the first route left no marker, its extracted wires give the repair its
   parasitics and only the nets that the repair touched are routed again.
   Where it left markers, every signal net loses its wires and takes a new
   global route, which gives the repair its parasitics, and is routed again
   after the repair; clock nets that the patch did not touch keep their wires
   and every cell keeps its place. The layout is filled, and the nets that
   router markers name are routed again, with the short nets around them in a
   growing reach, for up to three rounds.
5. The flow's own final stages then write the DEF, GDS and hand-off views of
   the ECO layout in ``build/eco/flow``.

``signoff/flip_decoder_eco.toml`` signs the result off with the same locked
limits, a ``[frozen]`` table on release 1.1's final DEF and its own goals.

Bench of the ECO
================

The sign-off's mutant check on the patched copy (run r12) catches 29 of 30 mutants of the whole design
and 19 of 20 of the control logic. Its survivors 10 and 97 are release 1.1's survivors 10 and 96, drawn
one number later in the patched design; the testbench notes (``tb/README.rst``) give why no legal input
shows them at the ports. Line and branch coverage of the patched RTL are 100% (r12).
