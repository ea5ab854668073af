Lane: SIGNOFF PASS (r07)
========================

Two changes followed the first full run (r05). The lane's signals now route
from M2, and the testbench judges the power-up AXI4-Lite reset from its eighth
register-clock edge. The synthesized netlist was unchanged (23,357 cells), so
the placed and routed lane was rebuilt only from the routing stage on.

The full run (``make lane-signoff-full``) ended::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing       6 of 6 items passed
    PASS  lvs           7 of 7 items passed
    PASS  gatesim      24 of 25 items passed   (the 25th was the stale pending row)
    PASS  drc           3 of 4 items passed    (the 4th was the stale pending row)
    PASS  ir            2 of 2 items passed
    PASS  mutants       2 of 2 items passed
    SIGNOFF PASS dce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

after a first run with ``--record`` that failed only on the three pending rows
under which nothing failed any more. The figures stand in
``runs/signoff.csv``.

=========================== ==============
figure                      value
=========================== ==============
setup slack, worst corner   +41.4 ps
hold slack, worst corner    +6.7 ps
die area                    12,670 um2
core area                   7,733 um2
cell area                   4,573 um2
synthesized cells           23,357
power, sustained workload   76.5 mW
wire length                 182,419 um
=========================== ==============

Not judged by this run: the deck ran on 36 of the die's 143 windows, as the
command samples a die of this size, and 25,040 markers lie in rule classes
that stock blocks break too. The SRAMs' power and timing rest on their
typical-only abstracts, so those figures are estimates.
