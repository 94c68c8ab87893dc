# flip_decoder

`flip_decoder` is one slice of the hard-decision bit-flipping decoder of an 800G coherent DSP. It decodes
a spatially coupled LDPC stream (4,096-bit positions, 512 checks a group, column weight 3, coupling
memory 2) at 64 bits a cycle and 1.0 GHz. Words arrive from the demapper on the west edge and decoded
positions leave for the deframer on the east edge, with a residual weight and a fallback flag for the
chip's soft decoder. Four flipping units work on a window of five positions, with ten 64x64 register-file
macros and seven check groups in flops. The block is built flat on ASAP7 with the metal stack cut to
M1 to M7.

![routed layout](doc/layout.png)

Routed layout of release 1.2 (run r12) without the supply straps, drawn by `flow/route_picture.tcl`:
memory pairs alternate along the north and south edges, the check groups run west to east, and the
buses between them use M4, M6 and M7.

## Releases

| Release | Commit | Runs | What changed |
|---|---|---|---|
| 1.2 | f4d8d1d | r12 | register CORRECTED_BITS at 0x34 (input error count for the chip's link monitor), added as a functional ECO on release 1.1's routed database; Liberty check adds the TT view |
| 1.1 | e956f78 | r10, r11 | power grid for half of the IR budget (block 9.66 mV, 1.38%, from 17.2 mV); read registers held on their sites; Liberty check against flat timing; clock figures at FF |
| 1.0 | b0d11ac | r09 | first release of the revised code |

Each release builds from its own commit (`git checkout COMMIT`, then `make signoff`). Release 1.2 is
built by `make signoff` too: the frozen RTL and scripts of release 1.1 build its layout, and the ECO
of `eco/` (its RTL and testbench patches, `flow/eco_*` and `tools/eco.mk`) is applied to that routed
database and signed off with `signoff/flip_decoder_eco.toml`. For release 1.2, `make signoff` from a
clean checkout of f4d8d1d gave SIGNOFF PASS for release 1.1 (29 passed) and for the ECO (30 passed),
with every own check passing on both layouts, and `signoff run signoff/flip_decoder_eco.toml --release`
on the same build gave SIGNOFF PASS with `"release": true`; both are recorded in run r12, and the
commits after f4d8d1d add only documents. Release 1.2 keeps the pins, outline, LEF abstract, supply
pins and port budgets of release 1.1; its register map ends at 0x34. The hand-off views
(`make eco-views` for release 1.2 and `make views` for release 1.1: GDS, abstract LEF, Liberty at SS,
TT and FF, netlist, SPEF, resolved SDC of each mode) and
what the chip must give the block (supply feed, clocks, resets, scan) are in the integration notes,
`doc/integration.rst`. For release 1.1, `make signoff` from a clean checkout of e956f78 and `signoff run
signoff/flip_decoder.toml --release` on the same build both gave SIGNOFF PASS (29 passed) and are
recorded in run r11; the commits after e956f78 add only documents. Release 1.1 keeps the pins, outline,
views and interface of release 1.0; its supply currents differ, and the chip's share of the IR budget
grows from 3.8 to 10.5 mV.

## Status

Release 1.2 is release 1.1 with CORRECTED_BITS added by an ECO on its routed database (run r12). `make
signoff` from a clean checkout of f4d8d1d gave SIGNOFF PASS for release 1.1 and for the ECO (30 passed),
with `[frozen]` holding release 1.1's pins, pin order, outline and placement (the 193 removed
cells listed), and the own checks passed on the same layout: scan shift through every chain, four-state
reset, SLVT share, clock tree at SS and FF, the Liberty views at SS, TT and FF against flat timing, and
the split of the IR drop by layer. The RTL of release 1.1 stays frozen at commit 23ef696 (starting
utilization 50.2%; it was 48% at the first freeze, at commit 19a7582); release 1.2's RTL change is the
patch in `eco/`. The first freeze held a code with weight-6 codewords; the code revision gives each
column different rows at its three offsets and per-column circulant shifts below 8, which remove them
(the design review, cases 15 and 18 to 24). Later RTL changes need a reason from a report, a review or
a failing test. Nothing stands in `signoff/pending`.

The figures below are release 1.2's, from the ECO layout (run r12, commit f4d8d1d); release 1.1's are
in `runs/r11_release.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, 30 ps uncertainty | +104.4 ps func, +807.5 ps shift, TNS 0 (release 1.1: +109.7, +828.4) | r12, f4d8d1d |
| Setup at FF | | +259.9 ps func, +910.7 ps shift, TNS 0 | r12, f4d8d1d |
| Hold at FF | 8 ps uncertainty | +4.2 ps func and shift, TNS 0 (+30.3 ps at SS; release 1.1: +9.8) | r12, f4d8d1d |
| Port budgets | demapper 400 ps, deframer 450 ps, fallback 550 ps, APB 5 ns | met from the mean clock arrival, port skew 17.8 ps | r12, f4d8d1d |
| SLVT share | at most 25% of cells | 2.50% | r12, f4d8d1d |
| Outline | 4:1, long edges east-west, fixed at RTL freeze | 247.59 x 62.10 um (3.99:1), 15,375 um2, as release 1.1 | r12, f4d8d1d |
| Starting utilization | 48% at freeze | 48% at the first freeze; 50.2% with the revised RTL (61.3% routed with the ECO) | r07, r12 |
| Signal pins | west and east only, M4 and M6 | 246 pins, all west or east, as release 1.1 | r12, f4d8d1d |
| Supply pins | M7 on both long edges | 68 VDD and 68 VSS straps at 3.6 um pitch, pins north and south, as release 1.1 | r12, f4d8d1d |
| Routing | signals M2 to M7, nothing on M8 or M9 | 0 router and 0 DRC violations, LVS pass, GDS layer check passes | r12, f4d8d1d |
| Static IR drop | 3% per rail from the chip's supply, 3 mW a macro; the block's share 1.5% | 1.38% (9.64 mV), 71.1 mW at TT (estimates) | r12, f4d8d1d |
| Throughput | 64 cycles a position in and out | 64.00 and 64.00 | r12, f4d8d1d |
| ECO on release 1.1 | pins, pin order, outline and placement of release 1.1 kept | kept; 1,269 cells added, 193 removed, none moved or resized; 17,036 nets rerouted | r12, f4d8d1d |
| Code | no codeword of weight 8 or less over one and two positions | none up to weight 8 over one, two and three positions; lightest found weight 10 | model, 23ef696 |
| Size | about 48,000 instances | 41,604 instances with taps and macros (38,404 cells, 30,200 synthesized) | r12, f4d8d1d |

Short excerpts of the sign-off reports are in `runs/r09_release.rst`, `runs/r11_release.rst` and
`runs/r12_release.rst`.
Figures come from the runs in `runs/runs.rst`, each with its commit. Memory timing and power rest on
the macros' typical-only view, so the figures that depend on them (memory paths, power, IR drop, supply
currents) are estimates.

## Open and weak points

- The lightest codewords of the revised code have weight 10 (192 a position over two positions), since
  shifts below 8, which the routing needs, leave no table free of them (design review case 24). Five
  channel errors on half of one can retire silently (144 of 1,764 halves with U = 3, 224 with U = 4);
  at 1e-3 the model's silent rate is 7.6e-4 of positions with U = 4 (model, 23ef696).
- The fallback case keeps 32 errors on position 4. With 35 to 49 errors and U = 4 a correct bit of
  position 2 is flipped; the model's own test of the 41-error stimulus finds it retiring with weight 6
  and fallback at both thresholds 4 and 0, so no position goes silent there and no row stands in
  `signoff/pending`. Counts of 36, 39, 40, 43, 47, 48 and 50 errors leave position 2 wrong with weight 3
  or 4, silent at the case's threshold of 4 and caught at the default of 0; that sweep of the model
  (commit 1aa516c) is not one of its tests.
- The block keeps 10.5 mV of the 3% for the chip (r11): every one of the 17 supply lines of a column must be fed
  within 104 mohm at 101.2 mA a net (integration notes). The memories' own M4 rails now carry 1.6 to
  2.2 mV of the block's worst drop, which no change of the grid reaches; the solver draws a macro's
  current at the middle of each rail, so that part rests on the analysis' model of the macro.
- The sign-off takes no second value of `ir_drop_pct` in `[limits]`, because the locked limits set it to
  3 (`SIGNOFF ERROR: ... limits.ir_drop_pct is already set, to another value, by an included file`);
  the block's 1.5% is held instead by a `[[goal]]` on the same figure, which the sign-off judges.
- Hold at FF is +4.2 ps in release 1.2 (r12), against +9.8 ps in release 1.1 (r11) and +10.4 ps in
  release 1.0 (r09). The worst path is a scan link of release 1.1 inside unit 4
  (`aligned_q[21]` to `decision[15]/SI`): the ECO's 64 new S4 flops hang on new leaf buffers fed from
  the S4 gate's first clock buffer, whose extra load delays the capture clock. Neither end is an ECO
  cell, so the ECO's hold repair, which may change only the patch, cannot pad it. Hold inside the
  block can read a few picoseconds worse in flat timing at the top.
- Global route leaves three gcell edges over their layer reserve, in gcells with no cell (r11), which the
  check allows; the routing relies on low reserves on M2 to M4 and on the gap blockages between memories.
- The memory straps of 0.408 um take M5 over the memories: 30.7% of the M5 tracks are blocked, against
  24.0% in release 1.0 (run r10). M6 and M7 lose nothing.
- Units 1 and 3 sit one memory compartment away from group k + 1 (run r07); no region guide was tried.
- Memory timing, power and IR rest on a typical-only view (estimates). The kit has one RC set, so one
  SPEF serves the slow and the fast corner.
- The Liberty check holds each port to 1 ps of flat timing at SS, TT and FF, a tolerance derived from
  the chip's margins (integration notes). On release 1.2's views (r12) it made 1,212 port checks; the
  largest difference is -0.96 ps (`prdata[0]`, SS), and two outputs (`ingest_ready`, `retire_valid`
  at SS) differ by more than the model's own error bound while within 1 ps. The `shift` mode and a
  chip-level run with the views were not checked.
- The ECO's own route of the touched nets left 56 to 69 router markers where the patch's nets cross
  M6 over the received memory of pair 2, and local rounds of rerouting raised them (r12). The repair
  stage therefore routes every signal net again on new global routes, keeping every cell and the clock
  nets that the patch left alone: 17,036 nets carry new wires, where only the touched ones would in a
  strictly incremental route. Release 1.1's paths all took new parasitics; the sign-off timed them
  again (setup at SS +104.4 ps against +109.7 ps).
- The clock's worst slew is 56.2 ps in release 1.2 against the limit of 60 (36.8 ps in release 1.1),
  on a net of the ECO's clock leaf buffers (r12).
- The sign-off's equivalence of the ECO netlist with the resynthesized patched RTL passes, with a
  note that 78 of 30,432 compare points rest on 20,000 random cycles rather than a proof
  (`u_core.g_unit[1].u_unit.flips[*]` among them), r12.
- The RTL patch writes the counter's sum and the running count with a parallel-prefix carry tree;
  synthesis maps both to full adders and gates of its own choice, so the tree is not in the netlist.
- The IR split's figures come from OpenROAD's solver, the sign-off's; the router's own solver read about
  20% more on the same layout and is not used for IR (`tools/README.rst`).
- 41,604 instances against the estimate of 48,000 (r12). Mutant survivors 10 and 96 have written
  reasons in `tb/README.rst` instead of tests; the ECO's bench kills 29 of 30 mutants and 19 of 20
  control mutants (r12).
- No power was cut: the power report was not searched for waste, and the frozen RTL is unchanged.

## Use

The test command is `make ci`. It runs the model's code and schedule checks, the sign-off's lock, design,
bench, coverage and mutant checks, the ECO's lock, design and bench checks on the patched copy (so that
the patches of `eco/` keep applying), synthesis, the layout through placement, equivalence of the placed
netlist with the RTL, the early sign-off on the placed DEF, the floorplan check and the own checks of the
placed design, and ends with a line `N passed, N failed`. `make` builds every result from the committed
files into `build/`, the GDS and hand-off views included (`make views`, listed in the integration notes).
`make signoff` builds the routed layout, runs the whole sign-off and then the own checks on the routed
layout (scan shift through every chain, four-state reset, SLVT share, clock skew and insertion delay at SS
and FF, the Liberty views against flat timing and the split of the sign-off's IR drop by layer, each of
the last two after its planted fault); the GDS layer check runs whenever the GDS is written. It then
builds the ECO of release 1.2 on that routed layout (`make eco-views`; the stages are in
`eco/README.rst`), runs the ECO's whole sign-off (`signoff/flip_decoder_eco.toml`) and the same own
checks on the ECO layout (`make eco-checks`), and fails if any of them fails. `make
ir-grid` estimates the drop of any stage's grid (`IR_STAGE`, default global route) before routing.

The project needs the installed sign-off command `signoff` (configuration in `signoff/`); only its
verdict SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools and the
steps they run are listed in `tools/README.rst`. The flow is OpenROAD-flow-scripts with the project's own
hooks in `flow/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `flip_decoder` |
| `sim/` | simulation models of the memory macro and the kit cells that the RTL instantiates |
| `tb/` | self-checking testbench with its own transaction-level model |
| `model/` | reference model, code search and check, schedule checks, error-rate study, case generator |
| `eco/` | release 1.2's ECO: RTL and testbench patches applied to a copy, design description of the patched copy, notes of the ECO stages |
| `tests/cases/` | test cases generated by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | seven-layer stack set-up, floorplan, pins, macros, power grid, scan, placement, routing, ECO and view scripts |
| `tools/` | synthesis script, make includes and notes of the tools |
| `checks/` | own checks of what the sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, placement picture |
| `runs/` | table of runs and a record of each run that decided something |
