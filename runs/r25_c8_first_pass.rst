First full pass of the eight-stage derivative (r25, r26)
========================================================

Release 1.5 is the eight-stage derivative of the 1.3 product
(``doc/plan.rst``, Release 1.5). ``make signoff DERIVATIVE=c8`` makes the
derivative's copy of the RTL and bench (revision 2's patches and
``eco/cordic_stages.c8.patch``), synthesizes and lays out ``dce_lane_c8`` and
``handsaw_dce_c8`` in their own outlines, signs off both, and runs the
project's checks on them. This record covers the first full pass of both
levels: r25 on the first flow, r26 after one flow change at the top, the
released parts rebuilt beside them (r25b), and CI.

Synthesis
---------

The lane is synthesized from the copy with the base's settings (850 ps, RVT
first, LVT and SLVT allowed). Its netlist equals the eight-stage netlist of
the study s01 (``runs/s01_cordic_stages.rst``) in every count below.

=============================== ================= ================= =================
figure                          1.2 lane (r16)    s01, 8 stages     ``dce_lane_c8``
=============================== ================= ================= =================
standard cells                  23,357            21,530            21,530
flops                           6,191             5,658             5,658
RVT / LVT / SLVT                17,458 / 2,942 /  16,452 / 3,051 /  16,452 / 3,051 /
                                2,957 (12.7%)     2,027 (9.4%)      2,027 (9.4%)
cell area at the floorplan      3,638.9 um2       -                 3,332.6 um2
=============================== ================= ================= =================

The top's own logic, synthesized from the copy with the lanes as black
boxes, is 21,556 cells and 7,474 flops (1.2: 21,569 cells). Its netlist
differs from 1.2's by revision 2 only, since the eight stages live inside
the lane.

Outlines
--------

Both outlines are derived in ``doc/plan.rst`` (Release 1.5, Lane outline and
Top outline) by the 1.2 rules from the netlists above.

=================== ========================== ========================== =====================
level               die, width x height        core, width x height       against 1.2
=================== ========================== ========================== =====================
``dce_lane_c8``     123.228 x 98.280 um,       121.068 x 96.120 um,       -559 um2 (-4.4%)
                    12,110.8 um2               11,637.1 um2; 54.0% used,
                                               aspect 1.26
``handsaw_dce_c8``  258.498 x 334.800 um,      the die                    -3,095 um2 (-3.5%)
                    86,545.1 um2
=================== ========================== ========================== =====================

The top keeps 12 um between the lanes and the band's banks, pairs, blocked
gaps, register strips, hub and fences; its end strips shrink from 19.125 to
16.209 um. The pins keep their sides, layers and order, and
``derivative-check-pins`` compares the integration notes' offset table
(``doc/integration.rst``, The eight-stage derivative) with the routed DEF.

r25
---

r25, ``make signoff DERIVATIVE=c8 THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of 38884c6 with ``build/`` a link to a new, empty folder, ran
from 10:07:00 to 11:05:54 (3,534 s) and wrote the derivative's rows of
``runs/signoff.csv`` (commit 904bcf1)::

    SIGNOFF PASS dce_lane_c8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS handsaw_dce_c8: 29 passed; not applicable: antenna, rebuilt, faults, record
    signoff: every step passed

Lane setup at SS was +24.0 ps and hold at FF +10.2 ps; the top's +33.6 and
+10.2 ps; flat timing +23.2 ps setup (func) and +10.2 ps hold. Every project
check passed: scan shift through all twenty chains of the routed netlists,
the four-state reset checks, flat timing, spares, SLVT, both floorplan
checks, the crossbar stages and the pin table.

The top placed 36,219 cells, 4,752 of them hold cells: 2,678 from the tree
stage and 2,022 from the repair on the global route's estimate, against
1,578 and 615 in 1.2. Flat on sign-off's parasitics, the crossbar stages
then kept +84.0 ps of hold from lane to hub and +80.2 ps from hub to lane,
so most of the second repair was not needed after routing. 8b8f2c9 turns
that repair off for the derivative, as for the 1.1875 GHz grade
(``TOP_GLOBAL_ROUTE_HOLD = 0`` in ``flow/derivative/c8.mk``); the repair on
extracted wires after detailed routing stays. In the development build the
top then kept 3,083 hold cells, with the flow's last setup at SS at
+52.0 ps instead of +31.0 and hold at FF at +9.3 ps.

r26
---

r26, the same command from a clean clone of 5530391 (8b8f2c9 with two
documentation commits on top) with ``build/`` a link to a new, empty folder,
took 3,930 s (the development build ran beside it at four threads for part
of the time) and wrote the derivative's rows of ``runs/signoff.csv`` again::

    SIGNOFF PASS dce_lane_c8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS handsaw_dce_c8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every step passed

============================= ======== ========== ==============================================
step                          start    time (s)   result
============================= ======== ========== ==============================================
lane-final                    11:58:19 200        synthesis to GDS, spares, shift-hold stage
lane-views                    12:01:39 11         abstract and three timing views
derivative-lane-signoff-full  12:01:50 1,250      SIGNOFF PASS, recording
top-final                     12:22:40 409        synthesis to assembled GDS
derivative-top-signoff-full   12:29:29 1,860      SIGNOFF PASS, recording
derivative-check-scan-final   13:00:29 23         20 chains shift on the routed netlists
derivative-check-xprop        13:00:52 under 1    XPROP PASS on the derivative's copy
check-flat-timing             13:00:52 16         four sessions pass
check-spares                  13:01:08 6          SPARES PASS at both levels
derivative-check-vt           13:01:14 2          VT PASS
lane-floorplan-check          13:01:16 1          pass: 121.068 x 96.120 um, 54.0%, aspect 1.260
top-floorplan-check           13:01:17 2          54 checks pass
top-final-crossbar            13:01:19 5          pass
derivative-check-pins         13:01:24 145        PIN OFFSETS PASS: 10 groups (builds the 1.2
                                                  lane views and top floorplan first)
============================= ======== ========== ==============================================

The lane of r26 is r25's: the change is the top's alone, and the lane's
figures below equal r25's.

Figures against 1.2
-------------------

1.2 is r16. Sign-off timing at SS for setup and FF for hold, both modes.

=============================================== ==================== ====================
figure                                          1.2 (r16)            1.5 (r26)
=============================================== ==================== ====================
lane setup / hold                               +43.8 / +7.4 ps      +24.0 / +10.2 ps
top setup / hold (both modes)                   +64.1 / +9.5 ps      +54.8 / +8.4 ps
flat setup (func) / hold (func, shift)          +48.2 / +9.1, +9.3   +23.2 / +8.5, +8.5
                                                ps                   ps
flat crossbar stages, setup / hold:             not split            +93.2 / +84.6 ps;
lane to hub; hub to lane                                             +289.0 / +83.5 ps
top's global route, first / after repair        30 / 30 tracks over  494 / 489 tracks over
router markers after detailed routing           0 / 0                0 / 0
(lane / top)
sign-off DRC violations (lane / top)            0 / 0                0 / 0
placed cells, lane / top                        28,210 / 33,322      26,649 / 34,550
placed cells, block (4 lanes and the top)       146,162              141,146
hold cells, lane / top                          2,496 / 2,193        2,860 / 3,083
SLVT, lane / top, placed                        6.2% / 2.1%          5.01% / 1.85%
SLVT, lane / top, routed                        3.7% / 1.0%          2.88% / 1.17%
power, standard cells of the block (estimate)   67.9 mW              60.0 mW
power, SRAMs of the block (estimate)            291.3 mW             291.3 mW
power, whole block (estimate)                   359.2 mW             351.3 mW
leakage of standard cells at SS and 100 C,      148.6 / 158.0 uW     135.7 / 163.2 uW
lane / top (leakage stage)                                           (-8.7% / +3.3%)
IR drop, lane / top                             0.25% / 1.16%        0.28% / 1.32%
die area, lane / top                            12,669.9 /           12,110.8 /
                                                89,639.6 um2         86,545.1 um2
tile cycles a lane, bank read latency           11,857; 6 for all    13,033; 6 for all
                                                32 pairs             32 pairs (margin
                                                                     2,967 to 16,000)
pixel rate at 1.0625 GHz, four lanes            367 Mpixel/s         334 Mpixel/s
lanes' registers against the top's mean at the  +20 to +52 ps        -2 to -5 ps
tree stage (SS and FF)
=============================================== ==================== ====================

The SLVT shares are counted by ``scripts/vt_share.py`` on each level's
placed and routed DEF (``derivative-check-vt``). Leakage comes from each
level's leakage stage (``7_leakage.power.rpt``, the SS libraries at 100 C,
after the stage). The power split comes from ``scripts/power_split.py`` on
the sign-off tables of r26; the SRAMs' share rests on their typical-only
views. The 1.2 hold-cell counts are those of 1.2 rebuilt in the development
build. The pixel rate is 4 lanes x 1,024 pixels a tile at 13,033 cycles a
tile and 1.0625 GHz.

Worst paths of r26:

* Lane at SS: buffer B's ``write0_sram_q[0]`` into its SRAM 2's write mask,
  +24.0 ps (The lane's worst path, below); flat, the same path in
  ``u_lane0`` at +23.2 ps.
* Top at SS: ``s_ref_tvalid`` into ``u_fill.s_ref_tready``, +54.8 ps
  against its port budget.
* Top and flat at FF, both modes: the scan link from
  ``u_crossbar.hub_wdata[47]`` to ``hub_wdata[280]``, +8.4 ps (flat
  +8.5 ps).

Hold cells of the top's tree stage
----------------------------------

The tree stage of the derivative's top places 2,678 hold cells, 1,100 more
than 1.2's 1,578 (both counted on the stage's DEF in the development build,
which equals r26's). Traced from each chain's driver to its loads
(a throw-away script on the DEFs, not kept), the growth sits on the banks'
write path:

================================================ ======== ========
chains from ... to ...                           1.2      1.5
================================================ ======== ========
bank write data register to the SRAM's input mux 90       241
logic into the bank write data register          28       173
input ports to the fill's and dispatcher's       174      165
pin registers
================================================ ======== ========

By place, 667 of them stand in the west end strip (x under 16 um; 1.2: 260)
and 529 in the hub (x = 100 to 155 um; 1.2: 269). At the tree stage the
top's registers spread over 78.5 ps at FF (1.2: 61.2 ps), and the lanes'
registers sit 2 to 5 ps before the top's mean, where in 1.2 they came 20 to
52 ps after it. The lanes are now where the tree stage aims them (as in
the grade), and the crossbar stages keep over 80 ps of hold after routing.
That points to the top's own wider skew on the banks' write path rather than
to the lanes, but it has not been shown path by path. The flow gives the
top's tree a skew bound of 20 ps that neither layout reaches. Closure takes
it up.

Global route of the top
-----------------------

The top's first global route ends 494 tracks over the routing reserve and
489 after repair (r25: 494 and 510; 1.2: 30 and 30), by layer M6 250,
M3 170, M5 26, M7 20, M2 19 and M4 9. The router's own summary puts the
tightest gcell at (102.6, 132.2) um at 131% of what detailed routing can
fill, with 6.5% of the die over 100%. The map (``r26_congestion.png``, from
``scripts/congestion_map.py`` on the first route's report) puts nearly all
of it on the hub's edges:

* the hub's south edge along the banks' lower edge (y = 125 to 130 um,
  x = 105 to 150 um): 206 of the tracks, up to 32 in one 5 um bin;
* the hub's west and east columns (x = 105 and 150 um, y = 130 to 210 um),
  6 to 16 tracks a bin.

The same gcells hold the few overflowing edges of 1.2 and the grade (r10,
r23). The hub keeps 1.2's fences and size, and the whole top places about as
many cells before the tree as 1.2 (38,794 against 38,553 at the placement
stage), but the global placement puts them further south: the register
strip under the banks (y = 98 to 125 um) holds 8,584 cells against 6,969 in
1.2 (+23%), and the hub's southern 32 um 3,879 against 3,358 (+16%). The
tree stage's extra hold cells come on top of that. Trials in the development
build on r25's layout:

* routability-driven global placement gave the same placement, to the cell;
* M5 and M6 straps in 1.2's phase against the band raised the overflow to
  657 tracks.

Why the placer crowds the south strip more than in 1.2 is not settled. Every
edge has free tracks, detailed routing ends with 0 markers, and sign-off's
routing check passes. The item stands in ``signoff/pending``.

The lane's worst path
---------------------

The lane's worst setup path at SS (+24.0 ps in sign-off; flat +23.2 ps)
runs from buffer B's ``write0_sram_q[0]`` through the mask logic, three hold
cells that the tree stage put in (``hold3292``, ``hold3293``, ``hold3927``:
112 ps at SS) and a chain of four repeaters that spreads the bit over the
write mask of buffer B's SRAM 2 (358 ps), into its ``wmask_in[22]``. A query
of our own on sign-off's layout and FF parasitics (``report_checks
-path_delay min -through hold3927/Y``) gives that mask +64.4 ps of hold at FF
at its nearest pins, where the three cells take about 46 ps: the tree stage
padded this net for more than the SRAM's 50 ps hold asks. Taking the pad
off, or moving it behind the repeater chain, is closure work; the lane stays
under the release's +30 ps target until then.

Released parts (r25b)
---------------------

r25b, from a clean clone of 38884c6 at ``THREADS=4``, built the released
parts, each lane's views in a make of their own before its tops:

* the 1.2 lane and top and the 1.3 changed top: DEFs byte for byte those of
  r21 (and r19);
* the 1.4 grade's lane and top: DEFs byte for byte those of r24 (and r23).

A first attempt built the tops in the same make as the lane views, so the
tops were synthesized with black-box lanes and differed; that order is the
one the release steps (``grade-base``, ``derivative-base``) already avoid.

CI
--

``.ci/run`` on a clean checkout of 2745111 with an empty HOME, at 8 threads,
took 920 s: 12 steps passed, 0 failed. The development build ran lane
trials at 4 threads beside it for part of the time.

=================== ======== =================================================
step                time (s) what it runs
=================== ======== =================================================
model-test          1        the model's tests
function-top        40       the base top's bench
function-eco        63       the revision-2 copy's bench
function-lane       145      the base lane's bench and mutants at 16 stages
ci-lane             66       the base lane's synthesis and early checks
top-synth           3        the base top's synthesis
top-early-synth     39       the base top's early checks
check-xprop         0        the four-state reset check (under 1 s)
check-scan-lane     2        the lane's scan shift
check-unit          1        CORDIC and lane unit benches at 16 and 8 stages
ci-grade            142      the grade's early checks and bench at 842 ps
ci-c8               418      the derivative's bench, mutants and coverage
                             through the top; early checks of both levels
=================== ======== =================================================

In ``ci-c8`` the top's mutants leave the survivors 16, 23, 97 and 99, each
with the reason given in ``doc/verification.rst``. An earlier run on
8b8f2c9, with r26 at 8 threads beside it on the same 15 cores, had taken
1,157 s.

Checks seen to fail
-------------------

* ``scripts/pin_offsets.py --check`` exits 1 on a copy of the integration
  notes with one ``fe_in`` offset changed from -2.916 to -2.880 um.
* The top's floorplan stage stops with "band too short" (end strips of
  16.209 um) when ``TOP_END_STRIP_MIN`` is set to 16.3 um.

Open after the first pass
-------------------------

Closure takes these up; each stands in ``signoff/pending`` where it is an
item of its own:

* Lane setup at SS +24.0 ps and flat +23.2 ps, against +30 ps
  (``dce_lane_c8_setup``).
* Block of 141,146 placed cells against 140,000
  (``handsaw_dce_c8_placed_cells``).
* The top's global-route overflow of 494 and 489 tracks, whose cause is
  found only in part (``handsaw_dce_c8_global_route``).
* The release run with the release bars.
* The lane's ``[[extra_bench]]``, which catches lane mutant 9, does not count
  at a release: sign-off's mutant figure is the design's own bench's (90.0%
  of all mutants, 85.0% of the control set), as in 1.3.

On r26's build, ``make handoff DERIVATIVE=c8`` gathered 20 files and the
MANIFEST in ``build/handoff_c8``. Not run in this pass: DRC on more windows
than sign-off's own draw.
