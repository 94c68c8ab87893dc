r17: release 3.0's power cuts and layout
========================================

Release 3.0 starts from release 2.1's RTL, with the framing rule in main's RTL, and cuts the wastes that
run r16 found. Each cut was measured alone against the same start on the same workload, with ``make
power`` at the stage named: placement for the RTL cuts (ideal clocks, wires from placement) and the
clock tree for the tree's settings. Every layout ran at 4 threads. The start gave the same placement at 4
and at 8 threads (68.147 mW both).

RTL cuts at placement
---------------------

=====================================================  =========  =======  ==========  ========
Layout                                                 Power mW   Saved    Setup SS    Cells
=====================================================  =========  =======  ==========  ========
Start (release 2.1's RTL)                              68.147              +74.9 ps    35,467
Decision writes without flips skipped (cut 1)          62.531     5.616    +44.5 ps    35,839
Check rows held without flips (cut 2)                  67.521     0.626    +101.2 ps   35,734
Check row banks gated (cut 3)                          67.622     0.525    +78.6 ps    35,630
=====================================================  =========  =======  ==========  ========

Setup is the flow's own at SS with ideal clocks, which lies 40 to 60 ps below the sign-off's. Cut 1
saves almost all of the memories' write power that r16 put at 5.6 mW: the memories' Liberty power fell
from 25.69 to 20.12 mW. In the form measured here, the decision write gate's enable took a 64-bit OR of
the flip mask, and setup at placement fell by 30 ps. The review (*Design review*, case 54) moved that OR
into S3, as four quarter flops beside the mask, and the final layout has +174 ps at the write gates'
enables. Cut 3 was measured before the review's reset term was added (case 53). Cuts 2 and 3 save their
registers' idle clock edges (0.63 and 0.53 mW) and leave the leaf clock buffers to the tree.

Tree settings at the clock tree
-------------------------------

========================================  ========  ======  =======  ============  =========  ========
Tree                                      Power mW  Saved   Buffers  Hold buffers  Setup SS   Spread
========================================  ========  ======  =======  ============  =========  ========
Start, release 2.1's settings             70.996            718      286           +56.1 ps   63.2 ps
Clusters of 32 sinks and 40 um            70.732    0.264   714      288           +52.3 ps   63.8 ps
Clusters of 40 and 80 um, slew aim 55 ps  70.530    0.466   613      366           +39.8 ps   77.5 ps
RVT buffers                               70.786    0.210   738      563           +19.2 ps   73.1 ps
Power recovery above 90 ps of setup       70.996    0       718      286           +56.1 ps
Power recovery above 30 ps of setup       70.940    0.056   718      286           +54.5 ps
========================================  ========  ======  =======  ============  =========  ========

Spread is the registers' clock arrival range at SS, from the clock-tree check on the placement's wires.
The larger clusters gave the most, but widened the spread by 14 ps and put the slew at 55 ps, close to
the 60 ps limit. The RVT tree was 80 ps later and doubled the hold buffers. Power recovery resizes and
swaps threshold voltages only where setup exceeds its margin: at 90 ps it found nothing (the flow's worst
path has 56 ps at this stage), and at 30 ps it resized 2,022 cells for 0.06 mW. Leakage is 0.02 mW of
the cells' power at TT, so a threshold voltage swap has little to give here. None of these was kept as
measured; the clusters were tried again on the whole design below.

The whole design
----------------

All three cuts in their final form, with release 2.1's flow settings, routed clean and signed off with
one failure, the ``record`` check, whose rows are release 2.1's (power 64.36 mW against the recorded
70.74). Setup at SS was +107.1 ps and hold at FF +12.3 ps. The clock skew was 50.5 ps against the 38.8
ps that release 3.0 must keep: the sign-off's register arrivals at SS ran from 235.6 ps (the ingest's
word registers) to 286.1 ps (unit 4's shift registers), and the memories' clock pins, which the
sign-off's skew leaves out, from 167 to 276 ps. The tree builder had balanced only coarsely, so we gave
it a skew limit and tried the tree's settings again on the whole design, each judged by the sign-off's
``clocks`` check:

==============================================  ========  ============  ==========  =========
Layout                                          Skew      Hold buffers  Setup SS    Power mW
==============================================  ========  ============  ==========  =========
Release 2.1's settings                          50.5 ps   1,069         +101.5 ps   64.61
Clusters of 32 and 40 um                        40.9 ps   520           +117.9 ps
Hold buffers (HB) free for every repair         42.7 ps   734           +101.5 ps
Skew limit 30 ps                                32.9 ps   1,053         +104.4 ps   64.60
Skew limit 30 ps, clusters of 32 and 40 um      37.0 ps   1,192         +102.5 ps
Skew limit, clusters, HB free                   38.0 ps   771           +99.2 ps
==============================================  ========  ============  ==========  =========

Setup is the flow's own at SS on the routed layout and power our own at TT. The skew limit of 30 ps met
the target with room and cost no power. The clusters saved power at the tree alone, but with the skew
limit they left less room and more hold buffers, so they were not kept. Freed for every repair, the
kit's hold buffers (HB1 to HB4) cut the hold buffers by a third, but the repairs also took them as port
buffers (205) and rebuffers (294), where a weak driver has no place. The flow now frees them only for
hold repair, in the clock tree stage and in the ECO on the routed layout.

The chosen layout
-----------------

The release layout has the skew limit and hold repaired with the hold buffers, on the same placement
as the skew-limit layout above. Its own power at the routed stage is 64.50 mW against 64.60 mW with
plain hold buffers, so the hold buffers save 0.10 mW: 674 hold cells (276 of them HB1 to HB4) take
0.175 mW where 1,053 took 0.274 mW. ``signoff run signoff/flip_decoder.toml --record`` on this working
build gave SIGNOFF PASS (28 passed) and wrote the rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flip_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================  ===============  ==============  =================
Figure                  Release 2.1      First layout    Release layout
======================  ===============  ==============  =================
Power at TT             70.74 mW         64.36 mW        64.24 mW
Setup at SS, func       +115.8 ps        +107.1 ps       +109.5 ps
Hold at FF              +10.2 ps         +12.3 ps        +10.5 ps
Clock skew              38.8 ps          50.5 ps         32.4 ps
Clock slew (TT)         27.4 ps          35.2 ps         30.4 ps
IR drop                 1.38%            1.18%           1.18%
Hold buffers            1,115            1,069           674
======================  ===============  ==============  =================

Of release 2.1's +115.8 ps of setup at SS the release spends 6.3 ps. The three cuts put new terms only
on clock gate enables, whose worst slack at SS is +130.1 ps (decision write gates), +168.4 ps (bank
gates) and +180.1 ps (row gates) by the flow's timing summary, so none of them sets the worst path.
That path ends in the counters (``u_core.u_counters.value[94]``, +109.5 ps at sign-off), followed by
unit 1's flip count (+121.7 ps), and the difference comes from the new placement and tree.
Our own power run of the routed layout on the merge run, whose units flip 135,768 bits, gives 59.6 mW
against 61.0 mW on release 2.1's layout, so with many flips the cuts save 1.4 mW.
