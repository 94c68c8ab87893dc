r04: clock tree and first routes
================================

The placed design of r03 was taken through the clock tree, global and detailed routing and the final
report in a scratch work folder, one fix at a time, each judged at global route.

Three faults stopped or slowed the first runs:

- The router stopped with DRT-0073 on 1,664 memory pins. The pins sit on a 0.048 um grid inside the
  macro, and the macro origins (y = 33.020 um north, 1.080 um south) put them between the M4 tracks.
  The macro script now moves each macro inward until its pins meet the tracks (32.976 and 1.104 um).
- After the tree, all 429 failing endpoints started at ``scan_en``: the flow's constraints give it a
  500 ps input delay at the functional clock so that shift paths get hold repair, and that budget
  counted from a clock arrival of about 330 ps. In functional mode ``scan_en`` is held at 0, and shift
  mode times it at 10 ns, so the flow keeps only its hold check.
- Global route overflowed over the memories of group 3. With the pairs alternating north and south,
  only M6 crosses above a macro, and the placer filled the four gaps between facing north and south
  corners with logic. Soft blockages over those gaps, and layer reserves of 0.25 on M2, 0.20 on M3,
  0.10 on M4 and none on M5 to M7, brought overflow to zero. With the stock reserve of 0.25 on every
  layer, 2,898 tracks still overflow.

=======================================  ================  ===============
Figure                                   before the fixes  after
=======================================  ================  ===============
Global route overflow                    2,898 tracks      0
Detailed route time (8 threads)          287 s             35 s
Detailed route violations                spacing on M6     0
Hold buffers after the tree              1,629             1,393
Hold buffers in all                      n/a               2,584
=======================================  ================  ===============

After the tree the flow read +76.7 ps of setup at SS and +6.8 ps of hold at FF in ``func``, with
core_clk insertion of 328 to 353 ps at SS. Each memory clock hangs on the register tree through its own
clock gate, about 150 ps ahead of the flops, which leaves +259 ps of hold at the memory inputs. The
sign-off's slack, electrical and clocks checks passed on that layout (setup +110.5 ps, hold +4.7 ps at
FF, port skew 34.9 ps against 50 ps, clock slew 31.8 ps against 60 ps).

Left open here: the FF hold margin is thin (4.7 ps), global route depends on the low reserves, and the
whole sign-off run had not been made. Run r05 takes the committed flow from a clean build.
