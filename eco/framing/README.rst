Framing errors by position (release 2.1)
========================================

Release 2.0 counts every taken word whose ``ingest_last`` disagrees with the
ingest's column. A slip of the demapper's framing by one word then adds two to
FRAMING_ERRORS in every position (the word marked last at column 62 and the
unmarked word at column 63), and a single stray marker adds one, so the chip's
link monitor cannot tell misframed positions from the count. Release 2.1 counts
positions instead. The rule is stated in *Flip decoder specification* (Ingest)
and *Flip decoder interface* (Registers). Release 2.1 is made in metal alone
on release 2.0's spare cells, so that a chip whose base-layer masks hold
release 2.0 takes it in metal and via masks.

Logic
-----

The ingest keeps one bit, ``position_misframed``, that is set once a taken
word of the position in progress was misframed. The counter's event is the
first such word.

.. code-block:: text

   misframed   = take & (head_last != (column == 63))
   end         = take & (column == 63)
   event       = misframed & ~position_misframed
   next        = aligned & ~end & (position_misframed | (misframed & rst_sync_n))

The bit clears while the ingest is not aligned. A core reset clears
``aligned``, and the ingest stays unaligned until the first word marked last
after the reset has been dropped, so the first position after every reset
starts clear. A word taken in the first cycle of a reset, before ``aligned``
falls, is neither counted nor remembered, because the counters' own event
register is held at zero by ``rst_sync_n`` in that cycle.

The patch ``01_rtl.patch`` writes the register into ``fd_ingest``, which passes
it to ``fd_counters`` beside the misframed word; the counters form the event
there. The register runs on the ungated ``clk``, because the spare flop that
carries it sits on core_clk's tree and not behind the ingest's control gate,
and it takes its next value every cycle.

The counters' input clock gate still opens on every misframed word, as in
release 2.0, since its logic is not rewired. The RTL says so: the gate's enable
names ``framing_error`` beside the events. A misframed word is taken only with
``advance``, which opens the gate anyway, but the ingest and the counters read
different copies of ``advance``, so an enable on the new event alone would
equal the layout's only while the copies agree, which no equivalence check
takes for granted.

Mapping on the spares
---------------------

The fix reads five nets of release 2.0, all within 2 um of each other at the
ingest's control logic (x 36 to 38 um, y 50 to 52 um), and writes one pin.

.. list-table::
   :header-rows: 1

   * - Net of release 2.0
     - Function
     - Driver
   * - ``_11581_``
     - ``~take``
     - OR3 of the head's valid, ``aligned`` and ``advance``
   * - ``_11594_``
     - ``column == 63``
     - inverter after the column's OR5
   * - ``_11643_``
     - ``aligned``
     - inverter after the ``aligned`` flop
   * - ``_14024_``
     - ``rst_sync_n & misframed``, the old event
     - AND2 in front of ``event_q[4]``
   * - ``_00755_``
     - scan chain 7 between ``hold[31]`` and ``hold[3]`` of the loop's status bundle
     - QN of ``hold[31]``

The event's old net ``_14024_`` leaves the D pin of
``u_core.u_counters.event_q[4]``, which takes the new event instead. Every
net that the fix reads is routed on M1 to M5 in release 2.0, so rerouting it
changes no M6 or M7 shape. Nets that carry ``take``, ``misframed`` or the
core's reset run on M6 and M7 across the core and are not touched.

The cells are those of spare group 07 (x 28 to 31 um, y 51 um), with the
group's SDFHx1, whose QN gives ``~position_misframed``:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_07_inv0``
     - ``take`` from ``~take``
   * - ``spare_07_nand0``
     - ``~end``
   * - ``spare_07_nand1``
     - ``~aligned | end``, the clear term
   * - ``spare_07_inv1``
     - ``~(rst_sync_n & misframed)``
   * - ``spare_07_aoi0``
     - ``next``, with A1 on QN, A2 on the inverted event and B1, B2 on the clear term
   * - ``spare_07_flop0``
     - ``position_misframed``, D on the AOI22, QN carrying the complement
   * - ``spare_07_nor0``
     - ``position_misframed`` from QN (both inputs on QN)
   * - ``spare_07_nor1``
     - the new event, ``rst_sync_n & misframed & ~position_misframed``, to ``event_q[4]``

Group 07's ``flop1``, ``xor0`` and ``buf0`` stay on its tie net
``spare_07_low``.

Group 08, north of the source nets, is 2 um nearer than group 07. With group
08 in use, a clock gate of the step control (``u_slot_gate``) would lie
23.03 um from the nearest complete group, beyond the specification's bound of
23 um; with group 07 in use the largest distance stays 21.98 um, as in release
2.0.

Scan, clock and hold
--------------------

The spare flop keeps its clock pin on core_clk's tree, on the leaf that it
shares with the loop's ungated flops, so no clock wire changes. It joins scan
chain 7 between ``hold[31]`` and ``hold[3]`` of the loop's status bundle, 2
to 3 um away, whose leaf arrives 0.1 to 0.4 ps after the spare's at FF; its
SE takes the neighbours' scan-enable net ``net4896``. The chain report gains
the flop at position 819, so chain 7 is one flop longer, and the scan shift
check flushes it. The link needs no buffer: the flop whose clock arrives no
earlier than the spare's drives the spare, as *Flip decoder specification*
(Spare cells) asks.

Equivalence
-----------

The spare flop keeps its name, ``spare_07_flop0``, since renaming it would
count as one cell removed and one added, and the RTL's register is
``u_core.u_ingest.position_misframed``. The sign-off's ``equiv`` pairs
registers by name and left both without a partner, so that ``event_q[4]``,
which reads the register, could not be proved. Its reference is therefore the
patched RTL's synthesis with that one flop named after the spare
(``registers.tsv``, renamed by ``flow/eco_rename.py``). The sign-off's ``rtl``
check compares with the RTL itself, where the register is listed under
``[[retimed]]``, so that what it feeds rests on the random runs if the
registers are not paired.
