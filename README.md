# flip_decoder

`flip_decoder` is one slice of the hard-decision bit-flipping decoder of an 800G coherent DSP. It decodes
a spatially coupled LDPC stream (4,096-bit positions, 512 checks a group, column weight 3, coupling
memory 2) at 64 bits a cycle and 1.0 GHz. Words arrive from the demapper on the west edge and decoded
positions leave for the deframer on the east edge, with a residual weight and a fallback flag for the
chip's soft decoder. Four flipping units work on a window of five positions, with ten 64x64 register-file
macros and seven check groups in flops. The block is built flat on ASAP7 with the metal stack cut to
M1 to M7.

![floorplan](doc/floorplan.png)

Placement of release 2.0 (run r14), drawn by `flow/placement_picture.py` (`make placement-picture
PLACEMENT_PICTURE=doc/floorplan.png`). Data runs west to east: ingest sits at the west end, the check
groups run west to east with the units between them, and retire sits at the east end. The memory pairs
alternate along the north and south edges. The configuration loop, the counters and the APB registers
share the north-west corner, the step control lies on both sides of memory pair 0 along the north edge,
and the reset synchronizers are a few cells at the west edge and east of pair 0. Grey cells belong to
no module: the scan-enable tree, the scan links and scan-out buffers, the two clock root buffers and
the output gating of 13 ports whose drivers come from more than one module. The black squares are the
58 spare-cell groups. The routed picture of the same layout is `doc/layout.png`.

## Releases

| Release | Commit | Runs | What changed |
|---|---|---|---|
| 2.0 | 8a0d76b | r13, r14 | new full layout: CORRECTED_BITS in the RTL (frozen at f5d3350), 58 spare-cell groups for metal-only fixes, port buffers, their nets and clock root buffers held at their pins, equivalence of the routed netlist with every point proved; pins, pin order, outline, supply pins and pitch of release 1.2 |
| 1.2 | f4d8d1d | r12 | register CORRECTED_BITS at 0x34 (input error count for the chip's link monitor), added as a functional ECO on release 1.1's routed database; Liberty check adds the TT view |
| 1.1 | e956f78 | r10, r11 | power grid for half of the IR budget (block 9.66 mV, 1.38%, from 17.2 mV); read registers held on their sites; Liberty check against flat timing; clock figures at FF |
| 1.0 | b0d11ac | r09 | first release of the revised code |

Each release builds from its own commit: `git checkout COMMIT`, then `make signoff` beside the locked
limits. For release 2.0 that is commit 8a0d76b. For release 1.2, `make signoff` at f4d8d1d builds release
1.1's layout from its frozen RTL and scripts, applies the ECO of that commit's `eco/` folder to the routed
database and signs both off (`signoff/flip_decoder_eco.toml` of that commit); release 1.1 and 1.0 build the
same way at e956f78 and b0d11ac. The hand-off views of each (`make views`: GDS, abstract LEF, Liberty at
SS, TT and FF, netlist, SPEF, resolved SDC of each mode) and what the chip must give the block are in the
integration notes, `doc/integration.rst`. Release 2.0 keeps the pins, pin order, outline, supply pins,
pitch and register map of release 1.2; its abstract LEF equals release 1.2's pin by pin (run r14).

## Status

Release 2.0 is a new implementation of the whole block from the RTL frozen at commit f5d3350, which takes
release 1.2's CORRECTED_BITS patch into the RTL as it stood. Its first layout (run r13, commit a8a592d)
passed the sign-off, but its Liberty views lay up to 1.14 ps from flat timing, beyond the own check's
1 ps, because port nets of up to 39 um at the timed ports were lumped at their pins in the model. The
flow now fixes each port's buffer and a root buffer on each clock port beside the pin and holds the port
nets from repair, and the block was laid out again (run r14).

`make signoff` from a clean checkout of 8a0d76b took 41 minutes and gave SIGNOFF PASS (29 passed, the
record against `runs/signoff.csv` among them), and every own check passed: scan shift through every
chain, four-state reset, SLVT share, clock tree at SS and FF, the Liberty check at SS, TT and FF with its
planted fault, the split of the IR drop by layer with its planted fault, the spare groups and the ports'
cells of the routed layout, and equivalence of the routed netlist with every compare point proved after
its planted fault. `signoff run signoff/flip_decoder.toml --release` on the same build gave SIGNOFF PASS
with `"release": true` in 15 minutes. The clean build's final DEF equals the working
build's, whose figures follow. Later RTL changes need a reason from a report, a review or a failing
test. `tb/pending` holds only the locked row, and the sign-off takes one list of open items, so
`signoff/pending` is gone.

The figures below are release 2.0's (run r14, commit 8a0d76b); release 1.2's are in
`runs/r12_release.rst` and release 1.1's in `runs/r11_release.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, 30 ps uncertainty; +100 ps in `func` for this release | +115.8 ps func, +823.5 ps shift, TNS 0 (1.2: +104.4, 1.1: +109.7) | r14, 8a0d76b |
| Setup at FF | | +276.7 ps func, +917.5 ps shift, TNS 0 | r14, 8a0d76b |
| Hold at FF | 8 ps uncertainty; at least release 1.1's +9.8 ps | +11.6 ps func and shift, TNS 0 (+40.3 ps at SS, +22.3 at TT) | r14, 8a0d76b |
| Clock at SS | skew and slew at least as good as release 1.1's (54.7 and 36.8 ps); slew limit 60 ps | skew 38.8 ps, slew 27.4 ps, latency 252.1 ps | r14, 8a0d76b |
| Port budgets | demapper 400 ps, deframer 450 ps, fallback 550 ps, APB 5 ns | met from the mean clock arrival, port skew 10.2 ps (limit 50) | r14, 8a0d76b |
| SLVT share | at most 25% of cells | 1.89% | r14, 8a0d76b |
| Outline | 4:1, long edges east-west, fixed at RTL freeze | 247.59 x 62.10 um (3.99:1), 15,375 um2, as release 1.2 | r14, 8a0d76b |
| Starting utilization | 48% at freeze | 51.1% with CORRECTED_BITS (60.9% routed) | r14, 8a0d76b |
| Signal pins | west and east only, M4 and M6 | 246 pins, all west or east, drawn from release 1.2's shapes; the abstract's 248 pins and outline equal release 1.2's; each port's cell within 2.3 um of its pin on the routed layout | r14, 8a0d76b |
| Supply pins | M7 on both long edges | 68 VDD and 68 VSS straps at 3.6 um pitch, pins north and south, as release 1.2 | r14, 8a0d76b |
| Routing | signals M2 to M7, nothing on M8 or M9 | 0 router and 0 DRC violations (33,579 markers in 15 rules that stock blocks break, not judged), LVS pass, GDS layer check passes | r14, 8a0d76b |
| Hand-off Liberty | each port within 1 ps of flat timing at SS, TT and FF (own check) | all 1,212 port checks within 1 ps, largest difference 0.65 ps (`pready` at SS) | r14, 8a0d76b |
| Static IR drop | 3% per rail from the chip's supply, 3 mW a macro; the block's share 1.5% | 1.38% (9.63 mV VDD, 9.64 mV VSS), 70.7 mW at TT (estimates) | r14, 8a0d76b |
| Throughput | 64 cycles a position in and out | 64.00 and 64.00 | r14, 8a0d76b |
| Equivalence | routed netlist proved equal to the RTL, no point left to simulation | eqcheck: 2,023 of 2,023 compare points proved, none open or undecided; the sign-off's `equiv` proves all 9,640 registers against synthesis, and its `rtl` check passes with 77 of 30,432 points on 20,000 random cycles (below) | r14, 8a0d76b |
| Spare cells | 1 to 2% of the cells, every core cell within about 20 um of a group | 58 groups, 696 cells (1.9% of 36,446 function cells); largest distance 21.98 um against the derived bound of 23 um | r14, 8a0d76b |
| Code | no codeword of weight 8 or less over one and two positions | none up to weight 8 over one, two and three positions; lightest found weight 10 | model, 23ef696 |
| Size | about 48,000 instances | 39,646 instances with taps and macros, spares aside (36,446 function cells, 1,115 of them hold buffers, 30,210 synthesized); 40,342 with the 696 spares | r14, 8a0d76b |

Short excerpts of the sign-off reports are in `runs/r14_release.rst` and the earlier release records.
Figures come from the runs in `runs/runs.rst`, each with its commit. Memory timing and power rest on
the macros' typical-only view, so the figures that depend on them (memory paths, power, IR drop, supply
currents) are estimates.

## Open and weak points

- The detailed route relies on the router's time limit (2,400 s): without it the router stopped with
  1,090 markers on M6 over memory pairs 1 to 3 on the first full layout, whose pins were placed anew
  (r13). With release 1.2's pins the route closes well inside the limit (44 s of detailed routing in
  run r14), but a route that ran into it would depend on the machine's speed.
- The clock skew at SS rose from 24.7 ps on the first layout (r13) to 38.8 ps (r14), since the tree now
  starts from the root buffer at the west pin and its first buffer stands near the middle of the core. It
  meets release 1.1's 54.7 ps, and no other tree was tried. Hold at FF fell from +14.6 to +11.6 ps, on a
  scan link that the flow repairs to its 12 ps margin.
- Spare cells: no fix has been made on them yet, and no sign-off configuration holds the base layers
  (design review case 40); a spare flop stands in for a gated register only through a hold mux (case 35);
  a scan link into a spare flop loses up to 9 ps of hold at FF (case 39); six spare outputs had no free M2
  track in a trial route (case 43). The cells in a pair's channel reach a side group only across a macro
  (case 36). The spare flops take about 100 clock leaf buffers of their own (case 38).
- The sign-off's `rtl` check rests 77 of 30,432 compare points on 20,000 random cycles instead of a
  proof: the next states of units 1 to 4's `flips` counts, unit 4's `difference` counts and retire's
  `weight_s5` and `weight_s6` (popcount and adder logic; names in `runs/r14_release.rst`). eqcheck proves
  the routed netlist equal to the RTL with every point settled, so they are not listed as open;
  `signoff/pending` could not hold them anyway, since the sign-off takes one list and `tb/pending` is the
  locked one.
- The lightest codewords of the revised code have weight 10 (192 a position over two positions), since
  shifts below 8, which the routing needs, leave no table free of them (design review case 24). Five
  channel errors on half of one can retire silently (144 of 1,764 halves with U = 3, 224 with U = 4);
  at 1e-3 the model's silent rate is 7.6e-4 of positions with U = 4 (model, 23ef696).
- The fallback case keeps 32 errors on position 4. With 35 to 49 errors and U = 4 a correct bit of
  position 2 is flipped; the model's own test of the 41-error stimulus finds it retiring with weight 6
  and fallback at both thresholds 4 and 0, so no position goes silent there. Counts of 36, 39, 40, 43, 47,
  48 and 50 errors leave position 2 wrong with weight 3 or 4, silent at the case's threshold of 4 and
  caught at the default of 0; that sweep of the model (commit 1aa516c) is not one of its tests.
- The block keeps about 10.5 mV of the 3% for the chip; the integration notes give the feed each column
  needs from run r14's currents. The memories' own M4 rails carry part of the block's worst drop, which
  no change of the grid reaches; the solver draws a macro's current at the middle of each rail, so that
  part rests on the analysis' model of the macro.
- The sign-off takes no second value of `ir_drop_pct` in `[limits]`, because the locked limits set it to
  3 (`SIGNOFF ERROR: ... limits.ir_drop_pct is already set, to another value, by an included file`);
  the block's 1.5% is held instead by a `[[goal]]` on the same figure, which the sign-off judges.
- The memory straps of 0.408 um take M5 over the memories (30.7% of the M5 tracks in run r10), and M6 is
  the only horizontal layer there; a fifth of M6 kept back over the memories overflowed the global route
  at the pairs' edges (r13, first full layout).
- Memory timing, power and IR rest on a typical-only view (estimates). The kit has one RC set, so one
  SPEF serves the slow and the fast corner.
- The Liberty check compares a port whose model table has an index of two points within 1 ps and lists it
  apart, since no error bound is derived for it. The `shift` mode and a chip-level run with the views
  were not checked.
- The RTL writes the counter's sum and the running count with a parallel-prefix carry tree; synthesis
  maps both to full adders and gates of its own choice, so the tree is not in the netlist.
- The IR split's figures come from OpenROAD's solver, the sign-off's; the router's own solver read about
  20% more on the same layout and is not used for IR (`tools/README.rst`).
- 39,646 instances without the spares against the estimate of 48,000 (r14). Mutant survivors 10 and 97
  have written reasons in `tb/README.rst` instead of tests (29 of 30 and 19 of 20 caught, r14).
- No power was cut: the power report was not searched for waste.

## Use

The test command is `make ci`. It runs the model's code and schedule checks, the sign-off's lock, design,
bench, coverage and mutant checks, synthesis, the layout through placement (the spare groups included),
equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan check
with the spare groups, the ports' buffers and its planted faults, and the own checks of the placed design, and ends with a
line `N passed, N failed`. `make` builds every result from the committed files into `build/`, the GDS and
hand-off views included (`make views`, listed in the integration notes). `make signoff` builds the routed
layout, runs the whole sign-off and then the own checks on the routed layout: scan shift through every
chain, four-state reset, SLVT share, clock skew and insertion delay at SS and FF, the Liberty views
against flat timing and the split of the sign-off's IR drop by layer (each after its planted fault), the
spare groups and the ports' cells of the routed layout (`make spare-check port-check`), and equivalence
of the routed netlist with every compare point proved (`make equivalence-final`, after its planted
fault). It fails if any of them fails. The GDS layer check
runs whenever the GDS is written. `make lef-compare REFERENCE_LEF=...` compares the abstract with another
release's pin by pin, and `make ir-grid` estimates the drop of any stage's grid before routing. A later
functional ECO is defined in `eco/` and run with `make eco-signoff ECO_NAME=...` (`eco/README.rst`).

The project needs the installed sign-off command `signoff` (configuration in `signoff/`); only its
verdict SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools and the
steps they run are listed in `tools/README.rst`. The flow is OpenROAD-flow-scripts with the project's own
hooks in `flow/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `flip_decoder` |
| `sim/` | simulation models of the memory macro and the kit cells that the RTL instantiates |
| `tb/` | self-checking testbench with its own transaction-level model, and the locked list of open items |
| `model/` | reference model, code search and check, schedule checks, error-rate study, case generator |
| `eco/` | notes of the functional ECO stages, for a later ECO |
| `tests/cases/` | test cases generated by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | seven-layer stack set-up, floorplan, pins, macros, power grid, scan, spare cells, placement, routing, ECO and view scripts |
| `tools/` | synthesis script, make includes and notes of the tools |
| `checks/` | own checks of what the sign-off does not measure |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes, floorplan and routed pictures |
| `runs/` | table of runs and a record of each run that decided something |
