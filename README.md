# flip_decoder

`flip_decoder` is one slice of the hard-decision bit-flipping decoder of an 800G coherent DSP. It decodes
a spatially coupled LDPC stream (4,096-bit positions, 512 checks a group, column weight 3, coupling
memory 2) at 64 bits a cycle and 1.0 GHz. Words arrive from the demapper on the west edge and decoded
positions leave for the deframer on the east edge, with a residual weight and a fallback flag for the
chip's soft decoder. Four flipping units work on a window of five positions, with ten 64x64 register-file
macros and seven check groups in flops. The block is built flat on ASAP7 with the metal stack cut to
M1 to M7.

![routed layout](doc/layout.png)

Routed layout of release 1.0 (run r09) without the supply straps: memory pairs alternate along the north and south
edges, the check groups run west to east, and the buses between them use M4, M6 and M7.

## Release 1.0

Release 1.0 is commit b0d11ac. Its hand-off views (`make views`: GDS, abstract LEF, Liberty
at SS, TT and FF, netlist, SPEF, resolved SDC of each mode) and what the chip must give it (supply feed,
clocks, resets, scan) are in the integration notes, `doc/integration.rst`. The release runs, `make
signoff` from a clean checkout of b0d11ac and `signoff run signoff/flip_decoder.toml --release` on the same
build, both gave SIGNOFF PASS (29 passed) and are recorded in run r09. The commit that records them adds
only documents.

## Status

`make signoff` from a clean checkout of commit b0d11ac gave SIGNOFF PASS (29 passed, run r09), and the
own checks passed on the same routed layout. The RTL is frozen at commit 23ef696 (starting utilization 50.2%; it was 48% at the first
freeze, at commit 19a7582). The first freeze held a code with weight-6 codewords; the code revision gives
each column different rows at its three offsets and per-column circulant shifts below 8, which remove
them (the design review, cases 15 and 18 to 24). Later RTL changes need a reason from a report, a
review or a failing test. Nothing stands in `signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, 30 ps uncertainty | +92.4 ps func, +829.1 ps shift, TNS 0 | r09, b0d11ac |
| Setup at FF | | +262.9 ps func, +919.6 ps shift, TNS 0 | r09, b0d11ac |
| Hold at FF | 8 ps uncertainty | +10.4 ps func and shift, TNS 0 (+32.8 ps at SS) | r09, b0d11ac |
| Port budgets | demapper 400 ps, deframer 450 ps, fallback 550 ps, APB 5 ns | met from the mean clock arrival, port skew 13.3 ps | r09, b0d11ac |
| SLVT share | at most 25% of cells | 1.35% | r09, b0d11ac |
| Outline | 4:1, long edges east-west, fixed at RTL freeze | 247.59 x 62.10 um (3.99:1), 15,375 um2 | r09, b0d11ac |
| Starting utilization | 48% at freeze | 48% at the first freeze; 50.2% with the revised RTL (60.3% routed) | r07, r09 |
| Signal pins | west and east only, M4 and M6 | 246 pins, all west or east | r09, b0d11ac |
| Supply pins | M7 on both long edges | 68 VDD and 68 VSS straps at 3.6 um pitch, pins north and south | r09, b0d11ac |
| Routing | signals M2 to M7, nothing on M8 or M9 | 0 router and 0 DRC violations, LVS pass, GDS layer check passes | r09, b0d11ac |
| Static IR drop | 3% per rail, 3 mW a macro | 2.45% (17.2 mV), 70.6 mW at TT (estimates) | r09, b0d11ac |
| Throughput | 64 cycles a position in and out | 64.00 and 64.00 | r09, b0d11ac |
| Code | no codeword of weight 8 or less over one and two positions | none up to weight 8 over one, two and three positions; lightest found weight 10 | model, 23ef696 |
| Size | about 48,000 instances | 40,826 with taps and macros (29,441 synthesized cells) | r09, b0d11ac |

Short excerpts of the sign-off reports are in `runs/r08_signoff.rst` and `runs/r09_release.rst`. Figures come from the runs in
`runs/runs.rst`, each with its commit. Memory timing and power rest on the macros' typical-only view, so
the figures that depend on them (memory paths, power, IR drop, supply currents) are estimates.

## Open and weak points

- The lightest codewords of the revised code have weight 10 (192 a position over two positions), since
  shifts below 8, which the routing needs, leave no table free of them (design review case 24). Five
  channel errors on half of one can retire silently (144 of 1,764 halves with U = 3, 224 with U = 4);
  at 1e-3 the model's silent rate is 7.6e-4 of positions with U = 4. In the model's fallback case, 35 to
  49 errors on one position leave a neighbouring position wrong with U = 4, at some counts silently; the
  case uses 32.
- The block's IR drop takes 2.45% of the 3%, which leaves the chip 3.8 mV (0.54%) from its supply to every
  joint of the column; the thinner M6 straps that the routing needed raised it from 1.71%.
- Global route leaves one gcell edge over its layer reserve, in a gcell with no cell, which the check
  allows; the routing relies on low reserves on M2 to M4 and on the gap blockages between memories.
- Units 1 and 3 sit one memory compartment away from group k + 1 (run r07); no region guide was tried.
- Memory timing, power and IR rest on a typical-only view (estimates). The kit has one RC set, so one
  SPEF serves the slow and the fast corner.
- 40,525 instances against the estimate of 48,000. Mutant survivors 10 and 96 have written reasons in
  `tb/README.rst` instead of tests.
- The clock-tree figures at FF were not measured on this layout.

## Use

The test command is `make ci`. It runs the model's code and schedule checks, the sign-off's lock, design,
bench, coverage and mutant checks, synthesis, the layout through placement, equivalence of the placed
netlist with the RTL, the early sign-off on the placed DEF, the floorplan check and the own checks of the
placed design, and ends with a line `N passed, N failed`. `make` builds every result from the committed
files into `build/`, the GDS and hand-off views included (`make views`, listed in the integration notes).
`make signoff` builds the routed layout, runs the whole sign-off and then the own checks on the routed
layout (scan shift through every chain, four-state reset, SLVT share, clock skew and insertion delay); the
GDS layer check runs whenever the GDS is written.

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
| `tests/cases/` | test cases generated by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | seven-layer stack set-up, floorplan, pins, macros, power grid, scan, placement, routing, ECO and view scripts |
| `tools/` | synthesis script, make includes and notes of the tools |
| `checks/` | own checks of what the sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, placement picture |
| `runs/` | table of runs and a record of each run that decided something |
