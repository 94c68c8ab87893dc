Run r16's power files
=====================

These files are generated. ``breakdown_2_1.rst``, ``gates_2_1.tsv`` and ``registers_2_1.tsv`` were written
by ``flow/power_breakdown.py`` from ``flow/power_report.tcl``'s output on release 2.1's final DEF, SPEF and
netlist with the workload run's SAIF. ``bus_toggles_2_1.txt`` holds the ``BUS TOGGLE COUNT`` lines of
``tools/bench.py --extra checks/bus_toggles.sv --only workload`` on release 2.1's RTL, with the bench's
hierarchy prefix removed.
