Runs
====

One line a run that reached a stage. Slack is setup at SS in ``func`` with ideal clocks before the clock
tree, and the worst of SS setup and FF hold after it. Area is standard cells and macros as the placer
reports them.

=====  ==========  =======  ============  ======  =======  ======  ========  =====  ==========  ============================================
Run    Date        Commit   Stage         WNS ps  TNS ps   Hold    Overflow  DRC    Area um2    Note
=====  ==========  =======  ============  ======  =======  ======  ========  =====  ==========  ============================================
r01    2026-12-20  e2357b8  synthesis     -30.4   n/a      n/a     n/a       n/a    5,738       UNITS = 3 trial, 22,206 cells
r01    2026-12-20  e2357b8  synthesis     -34.8   n/a      n/a     n/a       n/a    7,013       UNITS = 4 trial, 26,752 cells, chosen
r02    2026-12-20  e2357b8  placement     -213    n/a      n/a     n/a       n/a    7,004       stall counters in the ingest cycle
r02    2026-12-20  e2357b8  placement     +31.3   0        n/a     n/a       n/a    7,004       setup repair at placement
r03    2026-12-20  0538dbd  placement     +65.8   0        n/a     n/a       n/a    8,160       CI run, counters fed from registers
=====  ==========  =======  ============  ======  =======  ======  ========  =====  ==========  ============================================

Records: :doc:`r01_trial_synthesis`, :doc:`r02_first_placement`, :doc:`r03_reset_bypass`.
