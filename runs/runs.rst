Runs
====

One line a run that reached a stage. Slack is setup at SS in ``func`` with ideal clocks before the clock
tree, and the worst of SS setup and FF hold after it. Area is standard cells and macros as the placer
reports them (for r05 the sign-off's cell area, without taps, fill and decap, plus the macros).

=====  ==========  =======  ============  ======  =======  ======  =========  =====  ==========  ============================================
Run    Date        Commit   Stage         WNS ps  TNS ps   Hold    Overflow   DRC    Area um2    Note
=====  ==========  =======  ============  ======  =======  ======  =========  =====  ==========  ============================================
r01    2026-12-20  e2357b8  synthesis     -30.4   n/a      n/a     n/a        n/a    5,738       UNITS = 3 trial, 22,206 cells
r01    2026-12-20  e2357b8  synthesis     -34.8   n/a      n/a     n/a        n/a    7,013       UNITS = 4 trial, 26,752 cells, chosen
r02    2026-12-20  e2357b8  placement     -213    n/a      n/a     n/a        n/a    7,004       stall counters in the ingest cycle
r02    2026-12-20  e2357b8  placement     +31.3   0        n/a     n/a        n/a    7,004       setup repair at placement
r03    2026-12-20  0538dbd  placement     +65.8   0        n/a     n/a        n/a    8,160       CI run, counters fed from registers
r04    2026-12-20  9b9d428  trial route   +110.5  0        +4.7    0          0      n/a         scratch route, sign-off timing checks only
r05    2026-12-20  9b9d428  sign-off      +89.2   0        +5.4    0          0      8,296       whole sign-off: SIGNOFF PASS
r06    2026-12-20  19a7582  sign-off      +89.2   0        +5.4    0          0      8,296       make signoff from a clean checkout: PASS
r07    2026-12-20  draft    global route  n/a     n/a      n/a     403 edges  n/a    7,458       code revision, 8-way table rotators
r07    2026-12-20  draft    global route  n/a     n/a      n/a     465 edges  n/a    7,653       six-level rotators
r07    2026-12-20  d661cd1  global route  +36.8   0        +12.0   9 listed   31     7,477       four levels, thin M6; router violations
r07    2026-12-20  23ef696  route         +49.7   0        +10.4   1 listed   0      7,344       three levels: clean route
r08    2026-12-21  23ef696  sign-off      +57.5   0        +10.4   1 listed   0      8,750       whole sign-off: SIGNOFF PASS
r09    2026-12-21  b0d11ac  sign-off      +92.4   0        +10.4   1 listed   0      8,777       release 1.0, clean checkout: PASS
r10    2026-12-21  3fad765  global route  +46.6   0        +12.0   3 listed   n/a    8,906       grid for 1.5%: IR estimate 9.6 mV
r10    2026-12-21  3fad765  sign-off      +93.5   0        +12.4   3 listed   0      8,867       whole sign-off of the new grid: IR 9.67 mV
r10    2026-12-21  e956f78  sign-off      +109.7  0        +9.8    3 listed   0      8,746       read registers held on their sites: PASS
r11    2026-12-21  e956f78  sign-off      +109.7  0        +9.8    3 listed   0      8,746       release 1.1, clean checkout: PASS
r12    2026-12-21  draft    placement     -470    n/a      n/a     n/a        n/a    n/a         ECO rounds 6 to 8, unrepaired (r12 record)
r12    2026-12-21  fe80cb6  global route  -35.9   n/a      -16.8   0          n/a    n/a         ECO after the placed repair, before routing
r12    2026-12-21  fe80cb6  sign-off      +104.4  0        +4.2    125 edges  0      8,925       ECO sign-off, working build: PASS
r12    2026-12-21  f4d8d1d  sign-off      +104.4  0        +4.2    125 edges  0      8,925       release 1.2, clean checkout: PASS (and 1.1)
r13    2026-12-21  f5d3350  global route  +58.5   n/a      +12.0   3 listed   n/a    n/a         release 2.0 RTL, no spares (flow's timing)
r13    2026-12-21  draft    global route  n/a     n/a      n/a     1 edge     n/a    n/a         spares at a memory corner: stopped
r13    2026-12-21  draft    route         +51.2   n/a      +12.0   3 listed   1,090  n/a         router stopped on M6 over the memories
r13    2026-12-21  draft    global route  n/a     n/a      n/a     21 edges   n/a    n/a         a fifth of M6 kept back over memories
r13    2026-12-21  950ee5f  route         +63.3   0        +12.4   4 listed   0      9,126       router time limit; before the routed repair
r13    2026-12-21  b85a240  sign-off      +101.0  0        +12.4   4 listed   0      9,126       PASS, but 246 pins placed anew
r13    2026-12-21  a8a592d  sign-off      +110.5  0        +14.6   1 listed   0      8,893       release 1.2's pin shapes: PASS
r13    2026-12-21  a8a592d  sign-off      +110.5  0        +14.6   1 listed   0      8,893       release 2.0, clean checkout: PASS; Liberty check fails
r14    2026-12-21  e0199b8  placement     +65.7   0        n/a     n/a        n/a    8,735       port buffers and clock roots at the pins
r14    2026-12-21  e0199b8  global route  +96.6   0        +12.5   0 listed   n/a    8,965       flow's timing
r14    2026-12-21  e0199b8  route         +105.1  0        +11.9   0 listed   0      8,965       routed repair left nothing to do
r14    2026-12-21  1e07cb9  sign-off      +115.9  0        +11.5   0 listed   0      8,965       Liberty check passes; 61 hold buffers on port nets
r14    2026-12-21  5611ed4  global route  +94.0   0        +12.5   1 listed   n/a    8,965       port nets held from repair (flow's timing)
r14    2026-12-21  8a0d76b  sign-off      +115.8  0        +11.6   1 listed   0      8,965       every port net ends on its buffer: PASS
r14    2026-12-21  8a0d76b  sign-off      +115.8  0        +11.6   1 listed   0      8,965       release 2.0, clean checkout: PASS, own checks too
r15    2026-12-22  draft    route         n/a     n/a      n/a     0          0      8,965       ECO on spare group 08, 16 nets: bound 23.03 um
r15    2026-12-22  4196949  sign-off      +115.8  0        +10.2   0          n/a    8,965       ECO on group 07, 15 nets: equiv and rtl fail
r15    2026-12-22  46a0bd5  sign-off      +115.8  0        +10.2   0          0      8,965       ECO, RTL names the gate's term: PASS, recorded
r15    2026-12-22  46a0bd5  sign-off      +115.8  0        +10.2   0          0      8,965       release 2.1, clean checkout: PASS (and 2.0)
r16    2026-12-22  46a0bd5  power         +115.8  0        +10.2   0          0      8,965       release 2.1's power broken down: 71.0 mW own
r17    2026-12-22  61138ce  placement     +74.9   0        n/a     n/a        n/a    n/a         start of 3.0: 68.15 mW at placement
r17    2026-12-22  draft    placement     +44.5   0        n/a     n/a        n/a    n/a         cut 1 alone: 62.53 mW
r17    2026-12-22  draft    placement     +101.2  0        n/a     n/a        n/a    n/a         cut 2 alone: 67.52 mW
r17    2026-12-22  draft    placement     +78.6   0        n/a     n/a        n/a    n/a         cut 3 alone: 67.62 mW
r17    2026-12-22  draft    clock tree    +52.3   0        +12.0   n/a        n/a    n/a         clusters 32 and 40 um: 70.73 against 71.00 mW
r17    2026-12-22  draft    sign-off      +107.1  0        +12.3   3 listed   0      8,908       first 3.0 layout: 64.36 mW, skew 50.5 ps, record fails
r17    2026-12-22  draft    route         +104.4  0        +12.5   n/a        n/a    n/a         skew limit 30 ps: skew 32.9 ps, 64.60 mW own
r17    2026-12-22  97a01a1  sign-off      +109.5  0        +10.5   2 listed   0      8,879       release layout: 64.24 mW, 674 hold cells, recorded
r18    2026-12-22  5d1d291  sign-off      +109.5  0        +10.5   2 listed   0      8,879       release 3.0, clean checkout: PASS, own checks too
r19    2026-12-22  49b751b  placement     +9.2    0        n/a     n/a        n/a    n/a         release 3.0's placement at 0.9 ns: 16 under +45 ps
r19    2026-12-22  49b751b  sign-off      +9.5    0        +10.5   n/a        n/a    8,879       release 3.0's layout at 0.9 ns: 35 under +45 ps (own)
r19    2026-12-22  49b751b  placement     +54.7   0        n/a     n/a        n/a    n/a         release 3.0's RTL laid out at 0.9 ns
r20    2026-12-22  49b751b  sign-off      +82.5   0        +12.7   1 listed   0      8,886       0.9 ns layout: both grades PASS but record
r20    2026-12-22  49b751b  sign-off      +82.5   0        +12.7   1 listed   0      8,886       --record of both configurations: PASS
r21    2026-12-22  bdb814c  sign-off      +82.5   0        +12.7   1 listed   0      8,886       rehearsal, clean checkout: both PASS, own checks too
r21    2026-12-22  3ae5bf5  sign-off      +82.5   0        +12.7   1 listed   0      8,886       release 4.0, clean checkout: both PASS, --release too
r22    2026-12-23  draft    sign-off      +77.5   0        +11.9   3 listed   0      8,988       first 4.1 layout: crossings in shift, skew 41.7 ps
r22    2026-12-23  draft    route         +97.2   0        +13.1   1 listed   0      9,026       trial, tree skew limit 25 ps: registers 20.1 ps
r23    2026-12-23  ba58fa3  sign-off      +97.8   0        +12.3   1 listed   0      9,026       limit 25 ps: skew 20.2 ps; scan_en bound of 10 ns
r24    2026-12-23  8366a7e  sign-off      +72.8   0        +11.9   3 listed   0      9,023       scan_en bounded like the resets: both PASS but record
r24    2026-12-23  8366a7e  sign-off      +72.8   0        +11.9   3 listed   0      9,023       --record of both configurations: PASS
r25    2026-12-23  c2af1f4  sign-off      +72.8   0        +11.9   3 listed   0      9,023       rehearsal, clean checkout: both PASS, own checks too
r25    2026-12-23  a7c5e91  sign-off      +72.8   0        +11.9   3 listed   0      9,023       release 4.1, clean checkout: both PASS, --release too
r26    2026-12-23  8162a0d  global route  n/a     n/a      n/a     128 edges  n/a    n/a         mended RTL: check groups spread mirrored
r26    2026-12-23  3224252  global route  +27.6   0        +12.6   2 listed   n/a    9,055       anchors at the chain's ends (flow's timing)
r26    2026-12-23  fa7f169  sign-off      +103.3  0        +14.1   2 listed   0      9,066       both PASS but record; gate enable hold 32.8 ps
r27    2026-12-23  9f56caf  sign-off      +103.3  0        +14.1   2 listed   0      9,066       enables get hold cells: both PASS but record
r27    2026-12-23  9f56caf  sign-off      +103.3  0        +14.1   2 listed   0      9,066       --record of both configurations: PASS
r28    2026-12-23  1f60b5c  sign-off      +103.3  0        +14.1   2 listed   0      9,066       release 4.2, clean checkout: both --release PASS
=====  ==========  =======  ============  ======  =======  ======  =========  =====  ==========  ============================================

Records: :doc:`r01_trial_synthesis`, :doc:`r02_first_placement`, :doc:`r03_reset_bypass`,
:doc:`r04_first_route`, :doc:`r05_signoff`, :doc:`r07_code_revision_route`, :doc:`r08_signoff`, :doc:`r09_release`, :doc:`r10_grid`, :doc:`r11_release`, :doc:`r12_release`, :doc:`r13_release`, :doc:`r14_release`, :doc:`r15_release`, :doc:`r16_power_breakdown`, :doc:`r17_power_cuts`,
:doc:`r18_release`, :doc:`r19_fast_grade_start`, :doc:`r20_fast_grade_closure`, :doc:`r21_release`,
:doc:`r22_reset_ports`, :doc:`r23_scan_enable_bound`, :doc:`r24_release_layout`, :doc:`r25_release`,
:doc:`r26_fallback_layout`, :doc:`r27_release_layout`, :doc:`r28_release`.

The sign-off's own record of the main figures is ``runs/signoff.csv``, written by ``signoff run --record``
in r05, in r08 and, for the slack figures, on the layout of r09; r10 and r11 passed ``record`` against it.
The ECO's rows (``flip_decoder_eco``) were written in r12 on the working build, and r12's release runs
passed ``record`` against them. Release 2.0's rows were written in r13 on the working build and replace
release 1.1's, and written again in r14 for its final layout; the ECO's rows stay as release 1.2's record.
Release 2.1's rows (``flip_decoder_framing``) were written in r15 on the working build. Release 4.0's
rows replace release 3.0's ``flip_decoder`` rows and add ``flip_decoder_fast``, both written in r20 on
the working build; r21 passed ``record`` against them. Release 4.1's rows replace those, both written
in r24 on the working build; r25 passed ``record`` against them. Release 4.2's rows replace those, both
written in r27 on the working build; r28's ``--release`` runs passed ``record`` against them. From r19 on, slack is at 0.9 ns. The ECO rows of
r15 give the ECO route's overflow, and their area is release 2.0's, since no cell changes. For r07 the
area is the synthesized cells and macros, and "listed" counts
gcell edges over their layer reserve in gcells that hold no cell, which the global route check
allows.
