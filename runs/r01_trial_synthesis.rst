r01: trial synthesis of both sizes
==================================

Both sizes were synthesized from the full RTL at 1.0 ns against the SS libraries, with registers kept
and scan flops and ``ICGx1`` free (``make synth-trial``, ``build/synth/trial.txt``).

=====  ======  =========  ========  =====  =====================  ======  ==========================
UNITS  cells   registers  area um2  SLVT   slack ps (ideal)       macros  instances after layout
=====  ======  =========  ========  =====  =====================  ======  ==========================
3      22,206  7,997      5,738     0.5%   -30.4                  8       31,400 to 32,900 (estimate)
4      26,752  9,356      7,013     0.5%   -34.8                  10      37,229 to 38,729 (estimate)
=====  ======  =========  ========  =====  =====================  ======  ==========================

The estimate after layout adds a tenth for tree and repair buffers, 3,000 to 4,500 hold buffers, the
taps and the macros. Both sizes are under the planned 48,000 instances, and 4 is the nearer, so
``UNITS`` is 4 with ten macros and seven check groups. The gap to 48,000 is about 10,000 instances on this
estimate, and 14,000 on the placed count of r03 (34,014 before the tree and hold repair).

Logic came to about 13,300 cells at ``UNITS = 3``, well under the plan's 21,000, because offset 0 needs
no rotator (its shift is always zero) and every rotator has only eight shift values.

Not checked here: timing after placement, which r02 covers.
