r15: release 2.1, FRAMING_ERRORS by position in metal alone
============================================================

Release 2.1 makes FRAMING_ERRORS count misframed positions instead of misframed words. It is the block's
first metal-only change: release 2.0's routed layout (run r14) with eight spare cells of group 07 wired in,
every cell, fill and tap cell where it was, and only the 15 nets of the fix routed again, on M2 to M5.
The plan is *Framing errors by position (release 2.1)*; the rule is in *Flip decoder specification*,
Framing errors.

Stages
------

The wire stage moved 27 pins by the wiring table, created 8 nets and linked the spare flop into scan
chain 7. The route stage read the wired DEF in a scratch session, turned the other 37,951 routed nets into
special wiring and routed the 15 changed ones:

.. code-block:: text

   ECO: 27 pins rewired, 8 new nets, 15 nets to route
   ECO: 1 spare flops linked into the scan chains
   ECO: 37951 nets held as special wiring, 15 nets to route
   [INFO GRT-0014] Routed nets: 15
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 87 um.
   [INFO LPN-0001] detailed_route: wall 6.78 s, cpu 12.57 s, peak 492 MB

The splice put their wiring back into the wired DEF, so every other net keeps release 2.0's wires to the
byte. The sign-off's ``frozen`` check confirms it: cells added, removed, resized and moved 0, nets
rerouted 15 (goal at most 40).

.. list-table::
   :header-rows: 1

   * - Net
     - Layers
     - Why it changed
   * - ``_11581_`` (``~take``)
     - M2 to M4
     - gains ``spare_07_inv0/A``
   * - ``_11594_`` (``column == 63``)
     - M2 to M4
     - gains ``spare_07_nand0/B``
   * - ``_11643_`` (``aligned``)
     - M2 to M4
     - gains ``spare_07_nand1/A``
   * - ``_14024_`` (the counters' old event)
     - M2, M3
     - gains ``spare_07_inv1/A``, leaves ``event_q[4]/D``
   * - ``_00755_`` (``hold[31]`` QN)
     - M2 to M5
     - gains ``spare_07_flop0/SI``, leaves ``hold[3]/SI`` (scan link)
   * - ``net4896`` (scan enable)
     - M2 to M4
     - gains ``spare_07_flop0/SE``
   * - ``spare_07_low`` (tie)
     - M2, M3
     - loses the 17 inputs that the fix took
   * - ``framing_take``, ``framing_end_n``, ``framing_clear``, ``framing_event_n``,
       ``framing_seen_next``, ``framing_seen_n``, ``framing_seen``, ``framing_count``
     - M2 to M4
     - new, between the spares, ``event_q[4]/D`` and ``hold[3]/SI``

No net of the fix uses M6 or M7. The nets of the fix that carry ``take``, the misframed word or the core's
reset run on M6 and M7 across the core in release 2.0, so the fix reads the local nets beside them
instead. The picture ``doc/eco_framing.png`` (``make eco-picture ECO_NAME=framing``) shows the group and
the wires.

Group choice
------------

Group 08, 5 um north of the nets that the fix reads, was tried first (wiring on it routed clean, 16 nets).
The spare check over the groups left complete then failed:

.. code-block:: text

   FAIL  complete spare group within 23 um of every core cell  farthest 23.03 um,
         u_core.u_step_control.u_slot_gate.u_cell to spare_14; 60 cells beyond 20 um

With group 07 in use instead, 8 um west, the farthest cell stays 21.98 um from a complete group, as in
release 2.0.

Equivalence
-----------

The first sign-off of the layout (working build, RTL patch with the counters' gate opening on the new
event) failed ``equiv`` and ``rtl``:

.. code-block:: text

   FAIL  equiv  fail registers: 2 of 9640 registers' next states differ from the synthesised netlist:
                u_core.u_counters.corrected_q, u_core.u_counters.event_q[4]
         note: 1 registers of the synthesised netlist have no partner: u_core.u_ingest.position_misframed
         note: 1 registers of the final netlist have no partner: spare_07_flop0

and the equivalence checker ended ``INCONCLUSIVE (exit 2)``, "no relation between the registers was
found". Two causes, each a review case:

- The layout's input gate of the counters still opens on every misframed word, built from the ingest's
  copy of ``advance``, while the RTL opened it on the new event, which only equals the layout's while the
  counters' copy of ``advance`` agrees (case 46). The RTL now names the misframed word on the gate.
- The sign-off pairs registers by name, and the spare keeps its own (case 47). The reference of ``equiv``
  is the patched synthesis with that flop named ``spare_07_flop0``, and ``rtl`` lists the RTL's register
  under ``[[retimed]]``.

Then ``equiv`` passed 6 of 6 and ``rtl`` 7 of 7 (81 of 30,435 points on 20,000 random cycles, all units'
``flips`` and ``difference`` and retire's weights, as in release 2.0), and the checker proved the routed
netlist as it stands:

.. code-block:: text

   equivalence: 2023 of 2023 compare points proved, none open or undecided, certificate accepted, 99.1 s

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r14)
     - Release 2.1 (r15)
   * - Setup SS func / shift
     - +115.8 / +823.5 ps
     - +115.8 / +823.5 ps
   * - Setup FF func / shift, TT func
     - +276.7 / +917.5, +235.8 ps
     - +276.8 / +917.5, +235.9 ps
   * - Hold FF func and shift
     - +11.6 ps
     - +10.2 ps
   * - Hold SS, TT
     - +40.3, +22.3 ps
     - +40.3, +22.1 ps
   * - Clock skew, slew, port skew at SS
     - 38.8, 27.4, 10.2 ps
     - 38.8, 27.4, 10.2 ps
   * - Power at TT (clock), IR drop
     - 70.7 (3.4) mW, 9.64 mV, 1.38%
     - 70.7 (3.4) mW, 9.64 mV, 1.38%
   * - Wire length, utilization
     - 382,687 um, 60.9%
     - 382,742 um, 60.9%

The fix's own paths (``eco-paths``), worst through each changed net:

.. code-block:: text

   at SS, func (setup)                       at FF, func (hold)
   _11581_            181.4  column[5]/D     _00755_            10.2  spare_07_flop0/SI
   framing_seen_next  278.1  spare/D         framing_seen_n     14.6  hold[3]/SI
   framing_count      285.2  event_q[4]/D    framing_count      38.7  event_q[4]/D
                                             framing_seen_next  45.0  spare_07_flop0/D

The hold path that moved is the new scan link into the spare (+10.2 ps in both modes at FF):
``hold[31]`` launches at 141.8 ps, the spare captures at 164.6 ps late, less 6.5 ps of reconvergence
credit, and the spare's leaf is 0.1 to 0.4 ps earlier than ``hold[31]``'s. The clock tree is untouched, so
skew and slew are release 2.0's.

Masks
-----

``make eco-masks ECO_NAME=framing`` compares release 2.0's GDS with release 2.1's layer by layer:

.. code-block:: text

   M1 19/0          unchanged  0 shapes and 58 instances differ, but their XOR is empty
   M2 20/0          changed    117 shapes and 154 instances differ, XOR 72 polygons
   V1 21/0          changed    0 shapes and 58 instances differ, XOR 58 polygons
   V2 25/0          changed    0 shapes and 106 instances differ, XOR 106 polygons
   M3 30/0          changed    109 shapes and 153 instances differ, XOR 63 polygons
   V3 35/0          changed    0 shapes and 47 instances differ, XOR 47 polygons
   M4 40/0          changed    28 shapes and 49 instances differ, XOR 22 polygons
   V4 45/0          changed    0 shapes and 2 instances differ, XOR 2 polygons
   M5 50/0          changed    1 shape and 2 instances differ, XOR 3 polygons
   MASK COMPARE PASS: changed layers M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0

Every front-end layer, V0, M1, V5, M6, V6 and M7 is unchanged. The new V1 vias land inside the cells' M1
pins, so the merged M1 is release 2.0's. Only ``_00755_`` reaches M5, in 3 polygons and 2 vias.

Spares
------

.. code-block:: text

   INFO  spares in use   spare_07_aoi0, spare_07_flop0, spare_07_inv0, spare_07_inv1, spare_07_nand0,
                         spare_07_nand1, spare_07_nor0, spare_07_nor1 (and their nets)
   INFO  spares left in the groups in use  spare_07: buf0 flop1 xor0
   PASS  spare inputs tied to the group's low net, outputs open, in every group not in use
         ..., 57 complete groups of 58
   PASS  complete spare group within 23 um of every core cell  farthest 21.98 um,
         u_core.g_pair\[1\].u_pair.received_read\[4\]$_DFF_P_ to spare_21; 55 cells beyond 20 um

Function
--------

The patched bench passes its 12 runs; its framing run adds markers on columns 0 and 63, one-word slips
that lose and add a word, a core reset in mid-position with traffic and reads of FRAMING_ERRORS in the
first cycle after a core and an APB reset, and fails on release 2.0's RTL (``framing slips:
FRAMING_ERRORS 14, expected 8``). The mutant draw on the patched RTL gives 29 of 30 and 19 of 20, with
release 2.0's survivors 10 and 97; no drawn mutant falls in the new logic, so six faults of it were run by
hand, and the framing run catches each. The patched model's decoder tests pass, and the new one fails on
release 2.0's model.

Sign-off
--------

``make signoff`` from a clean checkout of commit 46a0bd5, in an empty build folder beside the locked
limits, took 78 minutes and exited 0. It signed off release 2.0 (``SIGNOFF PASS flip_decoder: 29
passed``, every own check passing, its final DEF byte for byte release 2.0's), made the ECO and signed it
off (``SIGNOFF PASS flip_decoder_framing: 30 passed``, record 19 of 19), and ran every own check of the
ECO: scan shift (9 chains, 2,362 cycles), four-state reset of the patched RTL and the netlist, SLVT
1.89%, clock tree at SS (skew 54.6 ps from the first to the last sink, registers' spread 38.3 ps) and
FF, the Liberty check (1,212 of 1,212), the IR split, the fix's paths in both modes at SS and FF
(``ECO PATHS PASS: worst slack 10.2 ps at FF``) and their planted fault, the spare and port checks, the
LEF comparison with release 2.0, the mask comparison and its planted boxes, and equivalence:

.. code-block:: text

   equivalence: 2023 of 2023 compare points proved, none open or undecided, certificate accepted, 122.2 s
   equivalence-final-test: the planted fault is found

The ECO's final DEF of the clean run equals the working build's; the GDS differs only in its header's
date. ``signoff run signoff/flip_decoder_framing.toml --release`` on the same build gave ``SIGNOFF PASS
flip_decoder_framing: 30 passed`` with ``"release": true`` in about 16 minutes. The record of the working build, written before the clean run:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS flip_decoder_framing: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not checked
-----------

- No chip-level run with release 2.1's views; the Liberty check compares them with flat timing only.
- The ``& rst_sync_n`` term of the register's next state cannot be seen at the ports (case 51).
- The rule's "cycle of the first misframed word" is checked at the ports as "counted before the position
  ends", by a read in mid-position and the bounds on reads in traffic.
