Lane: clean route and the first full sign-off (r05)
===================================================

The first routed lane (r04) left 8 router markers, five unbuffered input ports
and 4 to 8 nm gaps between the abutting SRAM pairs. Making the pairs abut
exactly gave 810 to 1,454 markers in three trials, all M4 spacing and
end-of-line faults against the SRAMs' own supply rails, which end 24 nm behind
each pin. Comparing each SRAM's marker count with where its pins fall on the M4
(36 nm) and M5 (48 nm) columns showed the cause: an M5 track within about
10 nm of a pin centre, or the M4 grid point on the wrong side of it. The
channel between pairs is now cut so that the pair pitch is a whole number of
144 nm, the common period of both grids, and only the first SRAM is moved onto
the grid. The pairs abut with no gap, and every pin keeps the offsets that
routed clean.

All ports are buffered before the tree, global placement is
routability-driven, and scan_out has a 741 ps output delay in func mode with
each chain ending on the flop next to its pin, so that the lane keeps about
200 ps of the path and the top the rest of the 470 ps scan-port budget.

========================= ======================== ========================
figure                    r04                      r05
========================= ======================== ========================
setup WNS at SS           +49.9 ps                 +54.4 ps
hold WNS at FF            +8.6 ps                  +8.7 ps
router markers            8                        0
overflow after repair     6 edges                  3 edges, 3 tracks
utilization               60.8%                    61.9%
clock latency / skew      174.7 / 29.2 ps          183.5 / 24.9 ps
========================= ======================== ========================

The full sign-off run ended ``SIGNOFF OPEN dce_lane (not signed off): 25
passed; open: gatesim, drc, record``::

    OPEN  drc     fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
                  along the direction perpendicular to the M1 length' at (13.91, 45.22)
    OPEN  gatesim fail synth/test=workload,seed=1: fails from seed1, seed2: BENCH FAIL
                  register port: valid or ready output high while s_axil_aresetn is asserted

The DRC marker is an M1 patch that the router left over a V0, which its own
check does not see; the lane now routes signals from M2, with M1 left to the
cells' pins and rails. The gatesim failure came from the testbench judging a
reset held from time zero three edges in, before its synchronizer had cleared
from a random start state; the power-up reset is now judged from its eighth
edge. The deck ran on 36 of the die's 143 windows, as the command samples a
die of this size.
