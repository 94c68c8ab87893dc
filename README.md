# flip_decoder

`flip_decoder` is one slice of the hard-decision bit-flipping decoder of an 800G coherent DSP. It decodes
a spatially coupled LDPC stream (4,096-bit positions, 512 checks a group, column weight 3, coupling
memory 2) at 64 bits a cycle and 1.0 GHz, or 1.11 GHz (0.9 ns) in the faster speed grade, which the
same layout serves. Words arrive from the demapper on the west edge and decoded
positions leave for the deframer on the east edge, with a residual weight and a fallback flag for the
chip's soft decoder. Four flipping units work on a window of five positions, with ten 64x64 register-file
macros and seven check groups in flops. The block is built flat on ASAP7 with the metal stack cut to
M1 to M7.

![floorplan](doc/floorplan.png)

Placement of release 4.2 (run r27), drawn by `flow/placement_picture.py` (`make placement-picture
PLACEMENT_PICTURE=doc/floorplan.png`). Data runs west to east: ingest sits at the west end, the check
groups run west to east with the units between them, and retire sits at the east end. The memory pairs
alternate along the north and south edges. The configuration loop, the counters, the APB registers and
the step control share the north-west corner. Grey cells belong to no module: the scan-enable tree, the
scan links and scan-out buffers, the two clock root buffers and the output gating of 13 ports whose
drivers come from more than one module. The black squares are the 59 spare-cell groups. The routed
picture of the same layout is `doc/layout.png`. `doc/eco_framing.png` (`make eco-picture
ECO_NAME=framing` at release 2.1's commit) shows release 2.1's fix on spare group 07 of release 2.0's
layout.

## Releases

| Release | Commit | Runs | What changed |
|---|---|---|---|
| 4.2 | 4c3def5 | r26, r27, r28 | a `retire_last` beat transferred on the second rising edge after `core_rst_n` falls gets its `fallback` pulse (RTL change at 6f20491); tb/ is the locked bench that lets that pulse run; placement anchors at both ends of the check-group chain; the routed ECO gives clock gate enables 50 ps of hold at FF; one new layout with release 4.1's pins, pin order, outline, supply pins and pitch, signed off in both grades |
| 4.1 | a7c5e91 | r22, r23, r24, r25 | the handshake outputs change only after a rising edge of their clock, also at a reset (RTL change at 4fc8a87); `shift` times the flops behind clock gates, with `scan_en` free and bounded like the resets; the clock-tree check holds the specification's 35 ps, and the tree is built with a 25 ps limit; tb/ is the locked bench that checks the reset rule; one new layout with release 4.0's pins, pin order, outline, supply pins and pitch, signed off in both grades |
| 4.0 | 3ae5bf5 | r19, r20, r21 | a faster speed grade: one new layout, built at 0.9 ns and signed off at 0.9 ns and at 1.0 GHz; the constraints take the grade's period from `CORE_PERIOD`, and the crossing and reset bounds follow it; release 3.0's RTL (frozen at 8f32500), pins, pin order, outline, supply pins and pitch |
| 3.0 | 5d1d291 | r16, r17, r18 | power cut from 70.7 to 64.2 mW at TT on the workload: decision write-backs without flips skipped, check rows and the units' check row banks held when they would not change; clock tree with a 30 ps skew limit, hold repaired with the kit's hold buffers; release 2.1's framing rule in the RTL (frozen at 8f32500); new full layout with release 2.1's pins, pin order, outline, supply pins and pitch |
| 2.1 | 46a0bd5 | r15 | FRAMING_ERRORS counts misframed positions; a metal-only fix on release 2.0's routed layout: eight spares of group 07 wired, 15 nets rerouted on M2 to M5, no cell added, removed, moved or resized; masks V1 to M5 change, the base layers, V5, M6, V6 and M7 keep release 2.0's |
| 2.0 | 8a0d76b | r13, r14 | new full layout: CORRECTED_BITS in the RTL (frozen at f5d3350), 58 spare-cell groups for metal-only fixes, port buffers, their nets and clock root buffers held at their pins, equivalence of the routed netlist with every point proved; pins, pin order, outline, supply pins and pitch of release 1.2 |
| 1.2 | f4d8d1d | r12 | register CORRECTED_BITS at 0x34 (input error count for the chip's link monitor), added as a functional ECO on release 1.1's routed database; Liberty check adds the TT view |
| 1.1 | e956f78 | r10, r11 | power grid for half of the IR budget (block 9.66 mV, 1.38%, from 17.2 mV); read registers held on their sites; Liberty check against flat timing; clock figures at FF |
| 1.0 | b0d11ac | r09 | first release of the revised code |

Each release builds from its own commit: `git checkout COMMIT`, then `make signoff` beside the locked
limits. `make signoff` on main builds release 4.2. Each release was signed off beside the locked bench of
its time, and the sign-off's `lock` check compares `tb/` with the lock beside the checkout, so an older
release passes that check only beside a lock that holds its own bench. The locks of releases 4.0 to
4.2 also hold the fast grade's limits (`signoff/flip_decoder_fast.limits.toml`), which no older release has, so
an older release passes `lock` only beside the lock of its own time:

| Release | `make signoff` at its commit builds | Locked bench it was signed off beside |
|---|---|---|
| 4.2 | the layout of main's RTL at 0.9 ns, signed off with `signoff/flip_decoder.toml` (1.0 GHz) and `signoff/flip_decoder_fast.toml` (0.9 ns) | the bench that lets the `fallback` pulse of a `retire_last` beat on the second edge after a core reset run, which main's `tb/` holds |
| 4.1 | the layout of the RTL at 4fc8a87 at 0.9 ns, with the same two configurations | the bench that checks the handshake outputs at a reset and counts the core reset run's waits in cycles, in a7c5e91's `tb/` |
| 4.0 | the layout of the RTL frozen at 8f32500 at 0.9 ns, signed off with `signoff/flip_decoder.toml` (1.0 GHz) and `signoff/flip_decoder_fast.toml` (0.9 ns) | the bench of release 3.0 (release 2.1's patched bench), in 3ae5bf5's `tb/` |
| 3.0 | the layout of the RTL frozen at 8f32500 | release 2.1's patched bench, in 5d1d291's `tb/` |
| 2.1 | release 2.0's layout, then the metal-only ECO of `eco/framing` on it, signed off with `signoff/flip_decoder_framing.toml` (views: `make eco-views ECO_NAME=framing`) | release 2.0's bench, in 46a0bd5's `tb/`; the ECO's bench runs take the patched copy of `eco/framing/02_tb.patch`, which is the bench locked for release 3.0 |
| 2.0 | its own layout (RTL frozen at f5d3350) | the bench of 8a0d76b's `tb/` |
| 1.2 | release 1.1's layout and the functional ECO of that commit's `eco/` folder (`signoff/flip_decoder_eco.toml`) | the bench of f4d8d1d's `tb/` |
| 1.1, 1.0 | their own layouts | the bench of e956f78's and b0d11ac's `tb/` |

`eco/framing` stays in main as the record of release 2.1 and is not built from main. The hand-off views
of each release (`make views`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, resolved SDC
of each mode, at both grades from release 4.0) and what the chip must give the block are in the
integration notes, `doc/integration.rst`. Releases 4.2 and 4.1 keep the pins, pin order, outline, supply
pins, pitch and register map of release 4.0, and release 4.0 those of release 3.0. Release 4.2's abstract
is release 4.1's byte for byte (run r27), release 4.1's equals release 4.0's pin by pin (run r25), release 4.0's equals release 3.0's (run r21), release 3.0's
equals release 2.1's (run r18), release 2.1's equals release 2.0's (run r15) and release
2.0's equals release 1.2's (run r14).

## Targets

Release 4.2 is signed off in both grades. `make signoff` from a clean checkout of commit 9f56caf passed
every own check and every check of both configurations but `record`, whose rows the working build then
wrote (commit 1f60b5c, which changes nothing else), and `signoff run ... --release` of both
configurations on that clean build at commit 1f60b5c gives SIGNOFF PASS (run r28).
How it got there, what each command checks and the open points in full are in [Status](doc/status.rst).

The figures below are release 4.2's (run r27, whose final DEF run r28 reproduces byte for byte) in the
0.9 ns grade (`flip_decoder_fast`) and the 1.0 GHz grade (`flip_decoder`), one layout timed at each
period, with release 4.1's (run r25, commit a7c5e91) in brackets where they differ; earlier releases'
are in their run records.

| Target | Limit | 0.9 ns grade | 1.0 GHz grade |
|---|---|---|---|
| Power at TT on the workload, 3 mW a memory | at most 70.0 mW at 0.9 ns and 67.0 mW at 1.0 ns (goals of the sign-off) | 68.2 mW (68.1): memories 51.8 (21.8 of it Liberty), registers 6.5 (6.6), clock network 4.3, logic 5.2 (5.1) | 65.2 mW (65.1): memories 50.2 (20.2), registers 6.0, clock network 3.9, logic 4.7 |
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | at least +45 ps in `func` at 0.9 ns (+50 ps at 1.0 ns), TNS 0 | +103.3 ps func (+72.8), from the retire stage's weight register to the next, +408.6 ps shift (+407.1); the own gate-enable check reads the counters' input gate, now from `ingest_valid`, at +105.2 ps (+76.8) | +203.3 ps func (+172.8), +508.6 ps shift; gate enables +205.2 ps |
| Setup at TT and FF | | TT +189.8 ps, FF +235.4 ps func, +590.5 ps shift | TT +289.8 ps, FF +335.4 ps func, +690.5 ps shift |
| Hold, 8 ps uncertainty | positive at SS and FF in both modes | FF +14.1 ps in both modes (+11.9), SS +32.7 ps, TT +21.6 ps; 716 hold buffers from repair and one before the retire pulse gate's enable (738); gate enables at FF +51.3 ps (own check, at least 45 ps) | the same: hold does not depend on the period |
| Clock at SS | skew at most 35 ps, slew within 60 ps | skew 34.4 ps (22.7), slew 30.6 ps at TT by the sign-off, latency 274.5 ps (267.8); the own check's register spread 32.3 ps at SS and 28.9 ps at FF (25.8 and 18.8), held to 35 ps | the same tree |
| Crossings, resets and `scan_en` | bounded within one core_clk period | `set_max_delay` 900 ps in both modes, `scan_en` in `shift` too | 1000 ps |
| Port budgets | demapper 400 ps, deframer 450 ps, fallback 550 ps, APB 5 ns in both grades | met from the mean clock arrival, port skew 9.3 ps (8.3) | met, as at 0.9 ns |
| Threshold voltages | SLVT at most 25% of cells | SLVT 4.53%, LVT 9.06%, RVT 86.40% of 37,203 cells (4.32%, 8.08%, 87.60% of 37,279) | one layout |
| Throughput | 64 cycles a position in and out | 64.00 and 64.00 (workload at 0.9 ns) | 64.00 and 64.00 |
| Static IR drop | 3% a rail from the chip's supply, 3 mW a macro; the block's share 1.5% | 1.23% (8.61 mV) at 68.2 mW (1.22%) | 1.19% (8.30 mV) at 65.2 mW (1.18%) |
| Outline | 4:1, long edges east-west | 247.59 x 62.10 um (3.99:1), 15,375 um2, as release 4.0 | one layout |
| Signal pins | west and east only, M4 and M6; release 4.0's pins | `LEF COMPARE PASS: 248 pins equal, outline 247.59 x 62.1` against release 4.1's abstract, and the same file byte for byte; each port's cell within 2.23 um of its pin | one layout |
| Supply pins | M7 on both long edges | 68 VDD and 68 VSS straps at 3.6 um pitch, pins north and south, as release 4.0 | one layout |
| Routing | signals M2 to M7, nothing on M8 or M9 | 0 router and 0 DRC violations (34,690 markers in 14 rules that stock blocks break, not judged), LVS pass, GDS layer check passes; detailed route 14 s on 8 threads against the router's limit of 2,400 s | one layout |
| Hand-off Liberty | each port within 1 ps of flat timing at SS, TT and FF (own check) | all 1,212 port checks within 1 ps, largest difference 0.80 ps (`retire_weight[0]`, clock to output at SS) | one set of models |
| Equivalence | routed netlist proved equal to the RTL, no point left to simulation | the equivalence checker proves the routed netlist equal to the RTL, 2,050 of 2,050 compare points, none open or undecided, after its planted fault; the sign-off's `equiv` passes against synthesis, and its `rtl` check passes with 74 of 30,510 points on 20,000 random cycles | one netlist |
| Function | the locked bench; scan shift through every chain; four-state reset | 12 runs pass on the RTL, the synthesized and the final netlist from random and all-ones starts (at 1.0 ns, as the bench runs in both configurations), and all 12 pass on the RTL at 0.9 ns; mutants 28 of 30 and 18 of 20, coverage 100% of lines and branches; scan shift 9 chains, 2,366 cycles; four-state reset on the RTL and the netlist; resets between clock edges (with a `retire_last` beat on the second edge), the gating check, the banks' power-up check, the snapshot age and a core reset in flight pass, each with its planted faults | the same runs |
| Spare cells | 1 to 2% of the cells, every core cell within about 20 um of a complete group | 59 groups, 708 cells: 1.9% of the 36,495 function cells (release 4.1: 61 groups, 2.003%); farthest core cell 21.98 um against the derived bound of 23 um | one layout |
| Code | no codeword of weight 8 or less over one and two positions | none up to weight 8 over one, two and three positions; lightest found weight 10 (model, 23ef696) | |
| Size | about 48,000 instances | 39,695 instances with taps and macros, spares aside (36,495 function cells, 717 of them hold cells, 30,476 synthesized); 40,403 with the 708 spares | one layout |

Short excerpts of the sign-off reports are in `runs/r28_release.rst` and the earlier release records.
Figures come from the runs in `runs/runs.rst`, each with its commit. Memory timing and power rest on
the macros' typical-only view, so the figures that depend on them (memory paths, power, IR drop, supply
currents) are estimates.

## Open points

Each point is given in full, with its run and commit, in [Status](doc/status.rst), Open points.

- The bench runs at the design's 1.0 ns in the sign-off of both grades; `make signoff` runs it at 0.9 ns
  as well, where all 12 runs pass (r27, r28).
- `scan_en`'s hold is not timed in `shift`: it reaches flops of both clocks, and the locked limits
  leave no crossing bound that a tester input timed against both clocks could meet, so it is bounded
  like the resets and the tester must change it away from the clock edges (r23, r24).
- At power-up the handshake outputs are unknown until the second rising edge of their clock after the
  reset port falls (`fallback` until the third), so a power-up reset must span two such edges, up to
  20 ns for `presetn` (review cases 68 and 69, r22).
- The clock tree's skew is 34.4 ps by the sign-off and its register spread 32.3 ps at SS, within 0.6 and
  2.7 ps of the specification's 35 ps. The tree is built to the same 25 ps limit as release 4.1 (22.7
  ps), and a tighter limit was not tried on this layout (r27).
- The clock tree balanced to the 35 ps of skew costs 0.6 mW more clock power than release 4.0's (r22,
  r24).
- After an APB reset, a counter read in the first 6 `pclk` cycles may return the last snapshot from
  before the reset; the interface now states it (review case 63).
- The 0.9 ns grade needs a chip feed of at most 108 mohm to each line of the column, against 113 mohm
  at 1.0 GHz (review case 62, r27).
- The power figures hold for the workload's error rate and default thresholds; with many flips most
  decision writes are taken again (r16 to r18, r21, r25, r27).
- Wastes of 0.2 mW or less each were not cut, and the larger clock-tree clusters were not kept (r17);
  at 0.9 ns they were judged from r17's figures and not run again (r20).
- The sign-off's mutants 22 and 103 fall in the gate enables and cannot be seen at the ports. The
  gating check and the banks' power-up check kill them, and `make signoff` runs both with their planted
  faults (r27). Mutants 10 and 96 survive as before with written reasons (numbered as drawn on the
  present RTL).
- The detailed route keeps the router's time limit of 2,400 s as a guard; release 4.2 routed in 14 s
  (r27).
- Review cases 36, 38 and 43 on the spares stay open; 35 was not met in release 2.1.
- The sign-off's `rtl` check rests 74 of 30,510 compare points on random cycles (r27).
- The lightest codewords have weight 10, and five errors on half of one can retire silently (model, 23ef696).
- The fallback case keeps 32 errors on position 4, because 35 to 49 errors flip a correct bit of position 2.
- The chip keeps about 10.5 mV of the 3%, and the memories' own M4 rails carry part of the block's drop.
- The block's 1.5% IR share is held by a goal, because the locked limits already set `ir_drop_pct`.
- The memory straps take M5 over the memories, where M6 is the only horizontal layer (r10, r13).
- Memory timing, power and IR rest on a typical-only view, and one SPEF serves both corners.
- The Liberty check lists ports with two-point tables apart, and neither the `shift` mode nor a chip-level
  run with the views was checked.
- The RTL's parallel-prefix carry trees are not in the netlist, which synthesis maps as it chooses.
- The IR figures come from OpenROAD's solver, since the router's own reads about 20% more (r10).
- The block has 39,695 instances without the spares against the estimate of 48,000 (r27).

## Use

The test command is `make ci`. It runs the model's checks, the sign-off's function checks and the fast
configuration's lock and design checks, the gating check on every bench run, synthesis and the layout
through placement with their checks and the early sign-off of both configurations, and ends with a
line `N passed, N failed`. `make` builds every result into `build/`, and `make signoff` builds the
routed layout at 0.9 ns, runs the whole sign-off in both configurations and the own checks. The
constraints read the core clock's period in ps from `CORE_PERIOD`, which the build sets to 900.
`make power POWER_STAGE=3_place|4_cts|6_final POWER_PERIOD=900|1000` gives the project's own power of a
stage on the workload at that period with its breakdown, and `make setup-classes SETUP_STAGE=...` the
setup endpoints of a stage by module and path class. Only the verdict SIGNOFF PASS of the installed
sign-off command `signoff` counts as signed off. [Status](doc/status.rst), Checks, lists what each
command runs, and [Tools](tools/README.rst) lists the tools and the steps they run.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `flip_decoder` |
| `sim/` | simulation models of the memory macro and the kit cells that the RTL instantiates |
| `tb/` | self-checking testbench with its own transaction-level model, and the locked list of open items |
| `model/` | reference model, code search and check, schedule checks, error-rate study, case generator |
| `eco/` | notes of the ECO stages, and release 2.1's fix (`eco/framing`: patches, wiring table, plan), kept as its record |
| `tests/cases/` | test cases generated by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | seven-layer stack set-up, floorplan, pins, macros, power grid, scan, spare cells, placement, routing, ECO and view scripts |
| `tools/` | synthesis script, make includes and notes of the tools |
| `checks/` | own checks of what the sign-off does not measure |
| `signoff/` | sign-off configurations of both speed grades, their shared part and the locked limits |
| `doc/` | specification, interface, design review, integration notes, status and open points, floorplan and routed pictures |
| `runs/` | table of runs and a record of each run that decided something |
