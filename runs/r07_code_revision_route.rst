r07: revised code through global route
======================================

The revised code (commit d661cd1 and the drafts before it) was taken from
synthesis to global route in the main work folder, one cause at a time. Global
route was the first stage to fail, so this record covers that class. Timing was
met at placement throughout (+75.6 ps at SS in ``func`` with ideal clocks for
the first draft) and is not a class of its own.

Cause
-----

The first draft used shift tables that depend on the block only, with any
value up to 63, and each rotator selected one of eight fixed rotations. Global
route then left 403 gcell edges over capacity, 769 tracks, with a peak of 144%
of what detailed routing fills at (134.5, 33.1) um, the middle of the core
where the units sit and the buses cross between the north and south halves:

.. code-block:: text

   [INFO GRT-9010] 403 gcell edges exceed the adjusted capacity by 769 tracks; all have free tracks.
   [WARNING GRT-9012] 16% of the die asks for more than detailed routing can fill, up to 144% near (134.5, 33.1) um.

The overflow sat around the two gaps where a north pair of memories meets a
south pair, at x = 100 to 110 and 135 to 145 um, both vertical and horizontal.
Each rotator of a table shift crosses the 64-bit word once for every
selectable rotation, and the first build's shifts, q(2a + 1), needed only three
small stages. A barrel rotator of six 2:1 levels was no better (465 edges),
because its levels span up to 32 bits.

Fixes
-----

- Shift values below 8 gave three 2:1 levels spanning 1, 2 and 4 bits, and
  the overflow fell to 14 edges. The model then showed that any block-only
  table has weight-6 codewords over three positions (design review case 21),
  so the shifts became per-column tables, first with values below 16 (four
  levels, the RTL of commit d661cd1) and then below 8 (three levels).
- M6 straps of 0.16 um every 10.8 um instead of 0.288 um every 5.4 um. M6 is
  the only horizontal layer over the memories, and its straps only tie M5 to
  the M7 straps 3.6 um apart. Their share of M6 fell from 16% to 6% (56 of 937
  tracks at each boundary).
- The gap blockages now reach 3 um past the memory corners, where the buses
  turn into the gaps, and the reserves are 0.20 on M2 and 0.15 on M3.
- The global route check stops the flow on any gcell edge over its reserve
  where a cell stands, and lists those without a cell. The reserves keep room
  for reaching cell pins, which a gcell in a memory's halo, in a gap or in the
  core margin does not have. It was seen to fail on the run before the last
  fix (an edge at (136.23, 29.07) um with 5 cells).

Tried and dropped: a pin channel of 8 um instead of 10 (19 edges, the peak
moved into the channel), 60 rounds of congestion iterations (the router
stopped at round 28 either way), spreading the pairs by 2 um (40 edges before
repair), a routability target of 0.9 in the placer (2 edges, no better).

.. list-table::
   :header-rows: 1

   * - Run
     - Rotators
     - Grid and reserves
     - Cells after synthesis
     - Start utilization
     - Edges over capacity
   * - first draft
     - block table, 8-way select
     - M6 0.288 @ 5.4, M2 0.25, M3 0.20
     - 29,846
     - 51.0%
     - 403 (769 tracks)
   * - barrel
     - block table, 6 levels
     - as above
     - 31,896
     - 52.3%
     - 465
   * - small shifts
     - block table below 8, 3 levels
     - as above
     - 29,031
     - 50.0%
     - 14 (29 tracks)
   * - thin M6
     - as above
     - M6 0.16 @ 5.4
     - 29,031
     - 50.0%
     - 1
   * - column tables
     - per column below 16, 4 levels
     - M6 0.16 @ 5.4
     - 30,548
     - 51.1%
     - 23 (56 tracks)
   * - M6 pitch
     - as above
     - M6 0.16 @ 10.8
     - 30,548
     - 51.1%
     - 1
   * - reserves
     - as above
     - M2 0.20, M3 0.15
     - 30,548
     - 51.1%
     - 1 (5 cells in the gcell)
   * - blockages
     - as above
     - gap blockages past the corners
     - 30,548
     - 51.1%
     - 9 listed, none where cells stand
   * - three levels
     - per column below 8, 3 levels
     - as above
     - 29,441
     - 50.2%
     - 1 listed, none where cells stand

With four levels the global route passed the check with 9 edges listed, but
detailed routing ended after 20 minutes with 31 violations, 17 of them M6
shorts, all on the east edge of pair 2's north memories (x = 137.1 um) and the
west edge of pair 3's south memories (x = 145.4 um), the two edges of the gap
at the middle of the core. Three rounds of an ECO that routes the violating
nets again thrashed between 59 and 361 violations and were stopped. Keeping a
fifth of M6 free over every memory (715 M6 edges over), a wider halo (19 edges
where cells stand) and spreading the pairs by 3 or 6 um (4 and 7) made global
route worse. Three rotator levels took the global route to +69.1 ps of setup
and one listed edge, and detailed routing to 0 violations in about a minute:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   ECO: timing and limits are met, and the routed design is kept as it is

The rotator cost of the code is therefore what sets the routing here, and the
tables keep every shift below 8. Their lightest codewords have weight 10 over
two positions, against 12 for the four-level tables (design review case 24).

Track use at the group boundaries
---------------------------------

``make track-use`` on the final global route (three rotator levels), against
the specification's budget for U = 4 (wires that must cross). Demand counts
route guides across the boundary; free tracks leave out those under macros
and supply straps. The boundary lies midway between the placed cells of the
two groups.

.. list-table::
   :header-rows: 1

   * - Boundary
     - x um
     - Budget
     - M4 demand / free
     - M6 demand / free
     - M4 + M6 use
   * - 0 | 1
     - 29.1
     - 192
     - 213 / 1,249
     - 128 / 881
     - 16.0%
   * - 1 | 2
     - 51.3
     - 512
     - 235 / 1,249
     - 252 / 881
     - 22.9%
   * - 2 | 3
     - 83.8
     - 1,152
     - 284 / 1,249
     - 528 / 881
     - 38.1%
   * - 3 | 4
     - 168.2
     - 1,216
     - 362 / 664
     - 624 / 881
     - 63.8%
   * - 4 | 5
     - 200.6
     - 1,216
     - 191 / 663
     - 378 / 881
     - 36.9%
   * - 5 | 6
     - 220.6
     - 267
     - 279 / 1,249
     - 166 / 881
     - 20.9%

The inner boundaries carry less than the budget (812, 986 and 569 wires
against 1,152 and 1,216), because group 3 sits east of the units that read
it, so part of its traffic crosses 3 | 4 instead of 2 | 3. The outer ones
carry more than the budget because the control wires and the repair buffers
of the ingest and retire come on top. Boundary 3 | 4 passes beside a macro and
is the fullest, at 71% of the free M6 tracks. On the four-level run the same
boundary read 74% of M6.

The power grid for the routing it leaves
----------------------------------------

On the final global route the supply takes 39.5% of the M7 tracks, 14.6% of
M5 and 6.0% of M6. M7 and M5 are vertical and 16% used, so their straps cost
the buses nothing, while M6 (42% used, 71% at 3 | 4) is where the buses run
short. The grid therefore keeps M7 at 0.544 um every 3.6 um, which
the drop needs (the first floorplan saw the drop rise above 3% with M7 at
5.4 um or M5 at 2.7 um, and removing every other M7 pair read 18.7 mV instead
of 12.0 mV in an estimate on run r06's layout), and gives M6 back instead.

Placement against the data flow
-------------------------------

``make placement-picture`` on the final placement (``doc/placement.png``).
The groups run west to east in order, the ingest sits at the west edge and the
retire at the east edge. Units 2 and 4 sit over group k + 1, units 1 and 3 do
not:

.. list-table::
   :header-rows: 1

   * - Unit
     - Centroid x, y um
     - Group k + 1 cells, x um
     - Inside
   * - 1
     - 113.9, 30.2
     - 51.7 to 79.3
     - no
   * - 2
     - 129.6, 28.4
     - 87.9 to 165.6
     - yes
   * - 3
     - 156.6, 26.9
     - 170.5 to 201.3
     - no
   * - 4
     - 208.3, 26.3
     - 200.4 to 220.9
     - yes

Every unit reads the words of all five memory pairs (640 wires), which stand
along the whole length, and writes three groups. The placer pulls unit 1
east and unit 3 west, towards the middle pairs, by one compartment between
memories. We left this to the placer: timing is met with margin and the inner
boundaries stay under the budget, so no region guide was tried.

The whole sign-off of this layout is run r08.
