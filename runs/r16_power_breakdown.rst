r16: where release 2.1's power goes
====================================

Release 2.1 signs off at 70.7 mW at TT on the bench's workload run. We took that run again on release
2.1's routed netlist (the framing fix's final netlist and DEF, with its extracted SPEF), wrote every
toggle of the design and timed the power with typical Liberty, by the steps of ``make power`` (the
simulator writes SAIF, ``flow/power_report.tcl`` reports it, ``flow/power_breakdown.py`` groups it).
Our total is 71.02 mW against the sign-off's 70.74 mW. The sign-off counts toggles on its own and we
read them from SAIF, and 0.8% of the pins (the memories' read data nets into their S2 registers) carry
no simulated toggles in our run, so the two figures differ by 0.28 mW (0.4%). The window is the whole
run (6,057 ns), as the sign-off reads it. The files in ``runs/r16_power/`` are this run's output; their
README says which command wrote each.

.. code-block:: text

   activity: 162865 of 164145 pins annotated (0.78% not)
   Group                    Internal    Switching      Leakage        Total
                               Power        Power        Power        Power (Watts)
   Sequential           5.594928e-03 9.805181e-04 3.762992e-06 6.579210e-03  16.0%
   Combinational        1.358961e-03 3.868880e-03 9.378818e-06 5.237220e-03  12.8%
   Clock                1.367592e-03 2.136561e-03 4.904936e-06 3.509058e-03   8.6%
   Macro                2.440391e-02 0.000000e+00 1.289000e-03 2.569291e-02  62.6%
   Total                3.272419e-02 6.985500e-03 1.307033e-03 4.101673e-02 100.0%

By group
--------

============================  =====  ========  =========  =======  =======
Group                         Cells  Internal  Switching  Leakage  Total
============================  =====  ========  =========  =======  =======
Memories, assumed 3 mW each   10                                   30.000
Memories, Liberty             10     24.404    0.000      1.289    25.693
Registers                     9620   5.454     0.981      0.004    6.438
Clock buffers                 662    1.220     2.095      0.003    3.318
Clock gates                   157    0.148     0.041      0.002    0.191
Combinational logic           24672  1.118     3.733      0.009    4.860
Hold buffers                  1115   0.213     0.096      0.000    0.309
Port buffers                  220    0.028     0.040      0.000    0.068
Spares                        696    0.141     0.000      0.000    0.141
Total                         37152  32.725    6.986      1.307    71.018
============================  =====  ========  =========  =======  =======

All figures are mW. Of the registers' 6.44 mW, 4.15 mW is taken at their clock pins (estimated from
registers whose output never changed, per cell type) and 2.29 mW by data. The memories' Liberty power is
almost all clock-pin energy: 1.345 pJ on each rising and each falling edge of ``rclk`` and of ``wclk``,
so 2.69 pJ an access. By threshold voltage, 34,229 cells are RVT (11.33 mW), 2,212 LVT (3.64 mW, among
them the LVT clock tree) and 701 SLVT (0.35 mW). Leakage is 1.3 mW, all but 0.02 mW of it the
memories'.

By module
---------

=======================  ========  =========  ===========  =====  =====
Module                   Memories  Registers  Clock gates  Logic  Total
=======================  ========  =========  ===========  =====  =====
Memory pairs 0 to 4      25.693    1.092      0.043        1.179  28.009
Unit 1                             0.512      0.007        0.596  1.115
Unit 2                             0.604      0.008        0.158  0.770
Unit 3                             0.639      0.008        0.214  0.861
Unit 4                             0.805      0.009        0.440  1.253
Check groups 0 to 2                0.680      0.027        1.436  2.143
Check groups 3 to 6                0.628      0.045        0.562  1.235
Ingest                             0.650      0.016        0.123  0.788
Retire                             0.549      0.016        0.117  0.682
Step control                       0.151      0.004        0.013  0.168
Counters                           0.093      0.008        0.003  0.104
APB side and resets                0.034      0.001        0.000  0.036
=======================  ========  =========  ===========  =====  =====

Cells without a module in their name (logic, repair buffers) are counted to the module of the nearest
register or memory that they drive. Clock and hold buffers, port buffers and spares are not in this
table.

Activity
--------

- Memories. Each decision memory sees 0.54 to 0.57 read edges and 0.55 to 0.58 write edges a cycle,
  each received memory the same reads and 0.14 to 0.15 writes. The ingest writes both memories of its
  pair, 0.14 to 0.15 a cycle. The other 0.41 to 0.43 write edges a cycle of each decision memory are
  the units writing back the word that they read with their flips applied, and in this run 124 bits
  flip in all. Every read is needed: each of units 1 to 4 reads each column of each position once.
- Clock gates. The unit stage gates run 72% of the cycles, the memory write gates 14% (received) and
  55 to 58% (decision), the group row gates 11 to 30%. Sixteen gates enabled by ``advance`` alone run
  in every cycle (pair port registers, group row selects, unit flip counts, the counters' input and the
  step control), also in the 28% of cycles that carry no valid step. ``gates_2_1.tsv`` has each gate.
- Registers clocked without changing. Unit registers change on 14 to 27% of their clock edges, the rows
  of check groups 3 to 6 on 3%, the counters' on 0.4%, the step control's on 9%. The clock-pin power of
  edges that change nothing is 1.42 mW in the units, 0.78 mW in the check groups, 0.21 mW in retire,
  0.18 mW in the ingest, 0.32 mW in the pairs and 0.12 mW in the step control (``registers_2_1.tsv``).
- Wide buses (``bus_toggles_2_1.txt``, counted on the RTL with ``checks/bus_toggles.sv`` bound in, on
  the workload run). The ingest's received word drives the write ports of all five pairs and toggles
  about 21 bits a cycle in the cycles when the pair does not write it (110,347 toggles in 5,161
  cycles for pair 0). The row read of groups 0 to 2 (``stored``) toggles about 30 bits a cycle, also
  on the steps whose row write carries no update. The decision write data toggles 436 times in 2,537
  unused cycles, and the memories' read data and the units' selected words toggle only when sampled.

The largest wastes
------------------

The wastes are ranked by their power on the workload, largest first. An estimate counts at its
figure.

=====  ===========================================================  ========  ===============================
Rank   Cause                                                        mW        Cut
=====  ===========================================================  ========  ===============================
1      Units write back decision words without flips                5.6       skip the write (RTL cut 1)
2      Check rows rewritten with their own value                    0.8       hold the row (RTL cut 2)
3      Unit check-row registers reload all-zero rows                0.4 est.  gate each bank (RTL cut 3)
4      Retire and ingest registers clocked without change           0.4       not cut
5      Advance-only gates clock in cycles without a valid step      0.2 est.  not cut
6      Row reads of groups 0 to 2 toggle for held writes            0.2 est.  not cut
7      Received word fans out to four pairs that do not write it    0.2 est.  not cut
8      Spare flops clocked on the root (116)                        0.14      not cut: spares as designed
=====  ===========================================================  ========  ===============================

Two groups are not ranked, because only a part of each can go and that part was not measured alone:
the clock tree of 662 LVT buffers (3.3 mW in all, tree settings tried in the flow) and the 1,115 hold
buffers (0.3 mW in all, hold repair settings in the flow).

Rank 1 is 2.09 write edges a cycle over the five pairs at 2.69 pJ each; the bound gating check counts
12,549 skipped writes in the workload. Ranks 2 and 3 are the idle clock-pin power of the registers that
the cuts gate, without the leaf clock buffers that drive them. The estimates of ranks 5, 6 and 7 come
from the register and bus counts above at 1.2 fJ a flop clock edge; none was measured alone. The LVT
cells' 3.64 mW is mostly the clock tree, whose LVT buffers were chosen for latency (the flow settings
give the reason).
