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
58 spare-cell groups. The routed picture of the same layout is `doc/layout.png`. Release 2.1 keeps this
placement; `doc/eco_framing.png` (`make eco-picture ECO_NAME=framing`) shows its fix on spare group 07.

## Releases

| Release | Commit | Runs | What changed |
|---|---|---|---|
| 2.1 | 46a0bd5 | r15 | FRAMING_ERRORS counts misframed positions; a metal-only fix on release 2.0's routed layout: eight spares of group 07 wired, 15 nets rerouted on M2 to M5, no cell added, removed, moved or resized; masks V1 to M5 change, the base layers, V5, M6, V6 and M7 keep release 2.0's |
| 2.0 | 8a0d76b | r13, r14 | new full layout: CORRECTED_BITS in the RTL (frozen at f5d3350), 58 spare-cell groups for metal-only fixes, port buffers, their nets and clock root buffers held at their pins, equivalence of the routed netlist with every point proved; pins, pin order, outline, supply pins and pitch of release 1.2 |
| 1.2 | f4d8d1d | r12 | register CORRECTED_BITS at 0x34 (input error count for the chip's link monitor), added as a functional ECO on release 1.1's routed database; Liberty check adds the TT view |
| 1.1 | e956f78 | r10, r11 | power grid for half of the IR budget (block 9.66 mV, 1.38%, from 17.2 mV); read registers held on their sites; Liberty check against flat timing; clock figures at FF |
| 1.0 | b0d11ac | r09 | first release of the revised code |

Each release builds from its own commit: `git checkout COMMIT`, then `make signoff` beside the locked
limits. For release 2.1, `make signoff` at 46a0bd5 builds and signs off release 2.0's layout from the
RTL and scripts of main, which stay release 2.0's, then makes the metal-only ECO of `eco/framing` on that
routed layout and signs it off with `signoff/flip_decoder_framing.toml`; its views are in
`build/eco/framing/flow/views` (`make eco-views ECO_NAME=framing`). For release 2.0 alone that is commit
8a0d76b. For release 1.2, `make signoff` at f4d8d1d builds release
1.1's layout from its frozen RTL and scripts, applies the ECO of that commit's `eco/` folder to the routed
database and signs both off (`signoff/flip_decoder_eco.toml` of that commit); release 1.1 and 1.0 build the
same way at e956f78 and b0d11ac. The hand-off views of each (`make views`: GDS, abstract LEF, Liberty at
SS, TT and FF, netlist, SPEF, resolved SDC of each mode) and what the chip must give the block are in the
integration notes, `doc/integration.rst`. Release 2.0 keeps the pins, pin order, outline, supply pins,
pitch and register map of release 1.2; its abstract LEF equals release 1.2's pin by pin (run r14), and
release 2.1's equals release 2.0's (run r15).

## Targets

Release 2.1 is signed off: `make signoff` from a clean checkout of 46a0bd5 gives SIGNOFF PASS for release
2.0 and for the ECO, with every own check passing on both layouts, and the ECO configuration's
`--release` run on that build gives SIGNOFF PASS (run r15). How it got there, what each command checks
and the open points in full are in [Status](doc/status.rst).

The figures below are release 2.1's (run r15, commit 46a0bd5), with release 2.0's (run r14, commit
8a0d76b) in brackets where they differ; release 1.2's are in `runs/r12_release.rst` and release 1.1's in
`runs/r11_release.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, 30 ps uncertainty; +100 ps in `func` | +115.8 ps func, +823.5 ps shift, TNS 0 (2.0 the same; 1.2: +104.4, 1.1: +109.7); the fix's worst path +181.4 ps | r15, 46a0bd5 |
| Setup at FF | | +276.8 ps func, +917.5 ps shift, TNS 0 (+276.7, +917.5) | r15, 46a0bd5 |
| Hold at FF | 8 ps uncertainty; positive in both modes, at least release 1.1's +9.8 ps | +10.2 ps func and shift, on the new scan link into the spare flop (+11.6); TNS 0; +40.3 ps at SS, +22.1 at TT (+22.3) | r15, 46a0bd5 |
| Clock at SS | skew and slew at least as good as release 1.1's (54.7 and 36.8 ps); slew limit 60 ps | skew 38.8 ps, slew 27.4 ps, latency 252.1 ps, release 2.0's tree unchanged | r15, 46a0bd5 |
| Port budgets | demapper 400 ps, deframer 450 ps, fallback 550 ps, APB 5 ns | met from the mean clock arrival, port skew 10.2 ps (limit 50) | r15, 46a0bd5 |
| Metal-only fix | no cell added, removed, moved or resized; at most 40 nets rerouted; fix on M2 to M5; nothing at M1 or below changes | 0, 0, 0, 0; 15 nets, on M2 to M5; masks V1, M2, V2, M3, V3, M4, V4, M5 change, M1 and every layer below, V5, M6, V6 and M7 do not | r15, 46a0bd5 |
| SLVT share | at most 25% of cells | 1.89% | r15, 46a0bd5 |
| Outline | 4:1, long edges east-west, fixed at RTL freeze | 247.59 x 62.10 um (3.99:1), 15,375 um2, as release 1.2 | r15, 46a0bd5 |
| Starting utilization | 48% at freeze | 51.1% with CORRECTED_BITS (60.9% routed) | r14, 8a0d76b |
| Signal pins | west and east only, M4 and M6 | 246 pins, all west or east; the abstract's 248 pins and outline equal release 2.0's and 1.2's; each port's cell within 2.3 um of its pin | r15, 46a0bd5 |
| Supply pins | M7 on both long edges | 68 VDD and 68 VSS straps at 3.6 um pitch, pins north and south, as release 1.2 | r15, 46a0bd5 |
| Routing | signals M2 to M7, nothing on M8 or M9 | 0 router and 0 DRC violations (33,579 markers in 15 rules that stock blocks break, not judged), LVS pass, GDS layer check passes | r15, 46a0bd5 |
| Hand-off Liberty | each port within 1 ps of flat timing at SS, TT and FF (own check) | all 1,212 port checks within 1 ps, largest difference 0.65 ps (`pready` at SS) | r15, 46a0bd5 |
| Static IR drop | 3% per rail from the chip's supply, 3 mW a macro; the block's share 1.5% | 1.38% (9.64 mV), 70.7 mW at TT (estimates) | r15, 46a0bd5 |
| Throughput | 64 cycles a position in and out | 64.00 and 64.00 | r15, 46a0bd5 |
| Equivalence | routed netlist proved equal to the RTL, no point left to simulation | the equivalence checker proves the routed netlist equal to the patched RTL, 2,023 of 2,023 compare points, none open or undecided; the sign-off's `equiv` proves 9,641 of 9,641 registers against synthesis, and its `rtl` check passes with 81 of 30,435 points on 20,000 random cycles (77 of 30,432) | r15, 46a0bd5 |
| Spare cells | 1 to 2% of the cells, every core cell within about 20 um of a complete group | 8 spares of group 07 in use, 57 groups complete; largest distance to a complete group 21.98 um against the derived bound of 23 um (as 2.0) | r15, 46a0bd5 |
| Code | no codeword of weight 8 or less over one and two positions | none up to weight 8 over one, two and three positions; lightest found weight 10 | model, 23ef696 |
| Size | about 48,000 instances | 39,646 instances with taps and macros, spares aside (36,446 function cells, 1,115 of them hold buffers, 30,210 synthesized); 40,342 with the 696 spares | r14, 8a0d76b |

Short excerpts of the sign-off reports are in `runs/r15_release.rst` and the earlier release records.
Figures come from the runs in `runs/runs.rst`, each with its commit. Memory timing and power rest on
the macros' typical-only view, so the figures that depend on them (memory paths, power, IR drop, supply
currents) are estimates.

## Open points

Each point is given in full, with its run and commit, in [Status](doc/status.rst), Open points.

- The detailed route relies on the router's time limit of 2,400 s (r13, r14).
- The clock skew at SS rose from 24.7 to 38.8 ps, and hold at FF fell from +14.6 to +11.6 ps (r13 to r14),
  then to +10.2 ps on release 2.1's scan link into the spare flop (r15).
- Review cases 36, 38 and 43 on the spares stay open; 35 was not met, since the fix's register is ungated.
- The fix's register keeps the spare's name, so the sign-off's `equiv` takes a renamed reference and its
  `rtl` check lists the register as moved; its reset term cannot be seen at the ports (cases 47, 51, r15).
- The sign-off's `rtl` check rests 77 of 30,432 compare points (81 of 30,435 in release 2.1) on random
  cycles (r14, r15).
- The lightest codewords have weight 10, and five errors on half of one can retire silently (model, 23ef696).
- The fallback case keeps 32 errors on position 4, because 35 to 49 errors flip a correct bit of position 2.
- The chip keeps about 10.5 mV of the 3%, and the memories' own M4 rails carry part of the block's drop.
- The block's 1.5% IR share is held by a goal, because the locked limits already set `ir_drop_pct`.
- The memory straps take M5 over the memories, where M6 is the only horizontal layer (r10, r13).
- Memory timing, power and IR rest on a typical-only view, and one SPEF serves both corners.
- The Liberty check lists ports with two-point tables apart, and neither the `shift` mode nor a chip-level
  run with release 2.0's or 2.1's views was checked.
- The RTL's parallel-prefix carry trees are not in the netlist, which synthesis maps as it chooses.
- The IR figures come from OpenROAD's solver, since the router's own reads about 20% more (r10).
- The block has 39,646 instances without the spares against the estimate of 48,000 (r14).
- Mutants 10 and 97 survive with written reasons instead of tests (r14, and on the patched RTL in r15), and
  no drawn mutant fell in release 2.1's logic, whose faults were simulated by hand.
- No power was cut, and the power report was not searched for waste.

## Use

The test command is `make ci`. It runs the model's checks, the sign-off's early checks, the ECO's function
checks on its patched copies, synthesis and the layout through placement with their checks, and ends with
a line `N passed, N failed`. `make` builds every result into `build/`, and `make signoff` builds the routed
layout, runs the whole sign-off and the own checks, then makes release 2.1's ECO on that layout and signs
it off with its own checks. Only the verdict SIGNOFF PASS of the installed sign-off command `signoff` counts as signed off.
[Status](doc/status.rst), Checks, lists what each command runs, and [Tools](tools/README.rst) lists the
tools and the steps they run.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `flip_decoder` |
| `sim/` | simulation models of the memory macro and the kit cells that the RTL instantiates |
| `tb/` | self-checking testbench with its own transaction-level model, and the locked list of open items |
| `model/` | reference model, code search and check, schedule checks, error-rate study, case generator |
| `eco/` | notes of the ECO stages, and release 2.1's fix (`eco/framing`: patches, wiring table, plan) |
| `tests/cases/` | test cases generated by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | seven-layer stack set-up, floorplan, pins, macros, power grid, scan, spare cells, placement, routing, ECO and view scripts |
| `tools/` | synthesis script, make includes and notes of the tools |
| `checks/` | own checks of what the sign-off does not measure |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes, status and open points, floorplan and routed pictures |
| `runs/` | table of runs and a record of each run that decided something |
