Recording and release runs of release 1.4 (r22, r23, r24)
=========================================================

Release 1.4 is the 1.1875 GHz speed grade (``doc/plan.rst``, Release 1.4).
``make signoff GRADE=1188`` builds the 1.2 lane and top that the grade starts
from, lays out ``dce_lane_1188`` and ``handsaw_dce_1188``, signs off both and
runs every project check on them.

Development build
-----------------

The grade's layouts were first built in the development build, beside the
1.3 build of r21. What each trial decided:

============================================ ============ ============ =============================================
layout                                       top setup    top hold     what it showed
                                             (sign-off)   (sign-off)
============================================ ============ ============ =============================================
lane, 1.2 netlist at 842 ps                  lane +30.1   lane +8.8    closes by the layout alone; floorplan and
                                                                       grid byte for byte those of 1.2
top, first layout                            -3.1 ps      +9.3 ps      lanes 0 and 1 clocked 18 to 23 ps late;
                                                                       4,715 hold buffers from the global route's
                                                                       estimate, 157 ps of them in the worst path
top, lanes on root buffers of their own, no  +22.2 ps     +8.0 ps      lanes within 11 ps of their aim at the tree
hold repair on the global-route estimate                               stage; 1,851 hold buffers in all (2,193 in
                                                                       1.2); flat +5.5 ps (scan_out[2])
the same, registers under 50 ps to SLVT      +22.2 ps     +8.0 ps      two registers swapped; flat +24.4 ps
============================================ ============ ============ =============================================

r22, ``make signoff GRADE=1188 THREADS=8`` in the development build on the
last layout, found the one fault that the layout could not show: the bench
applied 941 ps to every run whatever ``+period_ns`` said, and the lane's
sign-off failed bench (clock/clk), power (the workload's period) and, for
want of power, ir. ``eco/bench_period.1188.patch`` mends the grade's copy
(``doc/verification.rst``). Every other check of both levels passed in r22,
the top's frozen check among them; its levels check failed on the lane's run.

Beside r22 the development build also ran ``make signoff`` of the 1.0625 GHz
product with the grade in the tree (3f0448f): ``SIGNOFF PASS`` for
``dce_lane`` (29 passed) and ``handsaw_dce_eco1`` (31 passed), every step
passing, and the changed top's DEF byte for byte that of r19 and r21 (DR-21).

r23
---

r23, ``make signoff GRADE=1188 THREADS=4 SIGNOFF_FLAGS=--record`` from a fresh
clone of 3f0448f with ``build/`` a link to a new, empty folder, took 5,679 s
beside the 1.3 run above, and wrote the grade's rows of ``runs/signoff.csv``::

    SIGNOFF PASS dce_lane_1188: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS handsaw_dce_1188: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: every step passed

A first start on f4c4431 was stopped after 10 minutes: its first step built
the 1.2 top in the same make as the 1.2 lane, so the top found no lane views
(3f0448f builds them first). The 1.2 lane and top of r23 are byte for byte
those of r21, and its grade lane and top byte for byte those of the
development build, built at 8 threads.

======================== ======== ========== ==============================================
step                     start    time (s)   result
======================== ======== ========== ==============================================
grade-base               05:35:13 566        1.2 lane and top (same DEFs as r21)
lane-final               05:44:39 226        the grade's lane
lane-views               05:48:25 13
grade-lane-signoff-full  05:48:38 1,400      SIGNOFF PASS, recording
top-final                06:11:58 330        the grade's top
grade-top-signoff-full   06:17:28 3,068      SIGNOFF PASS, recording
grade-check-scan-final   07:08:36 25         20 chains shift on the routed netlists
grade-check-xprop        07:09:01 1          XPROP PASS on the grade's copy
check-flat-timing        07:09:02 23         four sessions pass
grade-check-lane-clocks  07:09:25 9          LANE CLOCKS PASS
check-spares             07:09:34 7          SPARES PASS at both levels
grade-check-vt           07:09:41 2          VT PASS
lane-floorplan-check     07:09:43 1          pass
top-floorplan-check      07:09:44 1          54 checks pass
top-final-crossbar       07:09:45 7          pass
======================== ======== ========== ==============================================

Figures against 1.3
-------------------

1.3 is r19 (its figures equal r21's). Sign-off timing at SS for setup and FF
for hold, both modes.

=============================================== ==================== ====================
figure                                          1.3 (r19)            1.4 (r23)
=============================================== ==================== ====================
core clock                                      941 ps               842 ps
lane setup / hold                               +43.8 / +7.4 ps      +30.1 / +8.8 ps
top setup / hold                                +64.1 / +9.5 ps      +22.2 / +8.0 ps
flat setup / hold, func (shift hold)            +48.3 / +9.1 ps      +24.4 / +7.9 ps
                                                (+9.3)               (+7.9)
lanes' registers against the top's, SS, flat    +20 to +38 ps (s02)  -3.9 to +0.7 ps
placed cells, lane / top                        28,210 / 33,322      28,708 / 33,096
placed cells, block (4 lanes and the top)       146,162              147,928
SLVT, lane / top, routed                        3.7% / 1.0%          6.9% / 1.9%
SLVT, lane / top, placed                        6.2% / 2.1%          11.3% / 4.1%
leakage of standard cells at SS and 100 C,      148.6 / 158.0 uW     200.6 / 186.0 uW
lane / top (leakage stage, against 1.2)         (1.2)                (+35% / +18%)
power, standard cells of the block (estimate)   67.9 mW              78.0 mW
power, SRAMs of the block (estimate)            291.3 mW             325.0 mW
power, whole block (estimate)                   359.2 mW             403.0 mW
IR drop, lane / top                             0.25% / 1.16%        0.28% / 1.30%
lane cell area                                  4,562.3 um2          4,616.6 um2
die area, lane / top                            12,669.9 /           12,669.9 /
                                                89,639.6 um2         89,639.6 um2
top's global route, first / after repair        30 / 30 tracks over  166 / 187 tracks over
hold buffers of the top                         2,193                1,851
top's mean port-register clock, SS              328.4 ps             336.1 ps
tile cycles a lane, read latency                11,857, 6            11,857, 6
mutants caught, lane / top                      90% / 93.3%          90% / 93.3%
=============================================== ==================== ====================

The SLVT shares of 1.3 are those of its 1.2 layouts, counted by
``scripts/vt_share.py`` on r21's DEFs. The leakage figures come from each level's leakage stage (``7_leakage.power.rpt``,
the SS libraries at 100 C, after the stage), for 1.2 from the same build.
Power splits come from ``scripts/power_split.py`` on the sign-off tables of
r21 and r23; the SRAMs' share rests on their typical-only views and the
scaled allowances (1.12 and 2.24 mW).

Worst paths
-----------

* Top at SS: ``scan_in[7]`` into lane 0's scan input in functional mode,
  +22.2 ps (the scan ports keep half the period in functional mode).
* Lane at SS: ``u_buffer_a.write0_valid_q`` into its SRAM's write mask,
  +30.1 ps.
* Flat crossbar stages (DR-20), from ``check-flat-timing``'s own reports:
  lane-to-hub +81.5 ps setup at SS and +96.5 ps hold at FF, hub-to-lane
  +202.9 ps setup and +63.0 ps hold, in both modes.
* Flat at SS: ``scan_in[7]`` to ``u_lane0/tag_delay[2][26]`` (SI), +24.4 ps.
  The classes of the timing study on r23's data
  (``build/checks_1188/study/summary.txt``): lane-to-hub +81.5 ps,
  hub-to-lane +202.9 ps, ``scan_out`` +30.6 ps, TILES_OUT carry +67.4 ps,
  register clock to core +60.9 ps, ``m_spec_tready`` +48.0 ps; in the lane,
  multiplier +57.8 ps, fit divider +58.1 ps, CORDIC +43.0 ps, ``scan_out``
  +8.1 ps against the lane's 190 ps.

Global route of the top
-----------------------

The grade's top ends its first global route 166 tracks over the routing
reserve (the router's table; ``scripts/congestion_map.py`` counts 164 on 160
gcell edges) and 187 after repair, against 30 in 1.2. The map
(``r23_congestion.png``) puts 9 to 13 tracks a 5 um bin on the hub's west
gcell column (x = 105 to 110 um, where the fourth bank's east edge takes
most of the gcell's horizontal capacity, as r10 found) and 6 to 11 on the
hub's south edge (y = 120 to 130 um). 1.2 had 1 to 4 a bin on the same
edges. The overflowing edges carry signal nets of the hub: the report names
2,009 signal nets on them, 31 tree nets of the clock, and 2 of the lanes'
new root clock nets. The hub holds as many cells as in 1.2 (14,371
placed against 14,528), so the demand comes from where the grade's repair
put its repeaters, not from their number. Detailed routing ends with 0
markers, and sign-off's routing check passes. It stands in
``signoff/pending``.

Checks of the grade
-------------------

``grade-check-vt`` (``build/checks_1188/vt/vt_share.rpt``)::

    dce_lane_1188     placed  25488  17917  4687  2884  11.32  PASS
    dce_lane_1188     routed  28708  24471  2262  1975   6.88  PASS
    handsaw_dce_1188  placed  31479  28413  1779  1287   4.09  PASS
    handsaw_dce_1188  routed  33096  30349  2120   627   1.89  PASS

``grade-check-lane-clocks`` (flat, SS, sign-off's parasitics)::

    u_lane0      6253 registers  mean   332.4  offset   -3.9  PASS
    u_lane1      6253 registers  mean   337.0  offset   +0.7  PASS
    u_lane2      6253 registers  mean   333.7  offset   -2.6  PASS
    u_lane3      6253 registers  mean   333.2  offset   -3.1  PASS
    top          7357 registers  mean   336.3

``check-flat-timing``::

    func setup SS      wns     24.4 ps  tns       0.0 ps  unannotated 1718/157784 (1.09%)  PASS
    func hold FF       wns      7.9 ps  tns       0.0 ps  unannotated 1718/157784 (1.09%)  PASS
    shift setup SS     wns   4484.4 ps  tns       0.0 ps  unannotated 1718/157784 (1.09%)  PASS
    shift hold FF      wns      7.9 ps  tns       0.0 ps  unannotated 1718/157784 (1.09%)  PASS

The pictures are ``layout_1188.png`` (the top) and ``dce_lane_1188.png``
(the lane), both of r23.

r24, the release run
--------------------

r24, ``make signoff GRADE=1188 THREADS=4 SIGNOFF_FLAGS=--release`` from a
fresh clone of aa5d21f (the commit with r23's figures in
``runs/signoff.csv``) with ``build/`` a link to a new, empty folder, took
5,453 s, with CI's clean checkout beside it for 836 s::

    SIGNOFF PASS dce_lane_1188: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS handsaw_dce_1188: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: every step passed

Its record check compared every figure with r23's rows. All four DEFs of r24
(the 1.2 lane and top, the grade's lane and top) are byte for byte those of
r23, and the flat timing, lane-clock, SLVT, spare, scan, four-state,
floorplan and crossbar checks gave r23's figures.

``make handoff GRADE=1188`` needed the budget script's design names
(d226eeb), which came after aa5d21f and change no layout input. On r24's
build, at 4470d06, it gathered 20 files and the MANIFEST in
``build/handoff_1188``.
