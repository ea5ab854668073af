r42: releases 1.2.1 to 1.6.1 on their releases' layouts
=======================================================

The layouts of r36 laid every part's top out afresh from the repaired
netlist. The one-term change of the bank manager moved each placement, and
with it the global routes, hold cells, lane clocks and flat hold of the tops,
some of them below their releases' figures. r42 keeps each release's layout
instead and adds the term on the routed top.

Method
------

Each top is synthesized for layout from the RTL with the term
``test_tile != ref_tile`` taken out of ``test_hit``
(``flow/top/bank_pool.layout.patch``), and the stage ``bank_pool``
(``flow/top/bank_pool.tcl``) puts it back after routing: each reader of a
``test_req_q`` register takes ``QN | (test_tile == ref_tile)``, from 8 XOR2,
2 OR4, a NOR2 and one OR2 for each point where the register's value meets
logic. ``test_req_q`` is read only by ``test_hit``, so this is the RTL's
function; sign-off's equiv check compares the final netlist with the
synthesized netlist of the RTL as it is, and its rtl check with the RTL.

The layout netlist is the release's. On a clone of e3dd26d (the last commit
before the repair), rebuilt into a new folder, the tops of 1.2, 1.4, 1.5 and
1.6 came out byte for byte their releases' final DEFs, and their route-stage
DEFs are byte for byte the development build's of r42::

    5a175c0abcde5870...  1.2 top     route DEF equal to r42's
    de901227eb486878...  1.4 top     route DEF equal to r42's
    d8134afd58c9ee92...  1.5 top     route DEF equal to r42's
    0292d516c05d547d...  1.6 top     route DEF equal to r42's

So every figure up to routing is the release's, and the change adds only
what the stage adds. In every part it added 15 cells and routed 35 nets
anew (the nets whose pins changed); detailed routing of the change ended
with 0 violations, and no other cell moved (placement of the new cells
alone, max displacement 1 um in the 1.2 top).

The flow's own timing of the change (extracted wires, functional mode), the
worst setup at SS after the change and the worst path through the new
cells, both before any repair, and the final stage's figures:

======= ================ ============== =========================
part    after the change  through the    final stage, SS setup /
        (worst, SS)       new cells      FF hold
======= ================ ============== =========================
1.2.1   +66.5 ps          +66.5 ps       +66.2 / +10.0 ps
1.4.1   +14.4 ps          +14.4 ps       +20.7 / +9.1 ps
1.5.1   +62.2 ps          +66.0 ps       +62.2 / +9.1 ps
1.6.1   +49.0 ps          +49.0 ps       +49.0 / +9.0 ps
======= ================ ============== =========================

Two versions of the stage that did not stand: LVT cells of the smallest
drive placed at the mean of the cells they join left the change's paths at
-17 to -220 ps before repair in the grade, the eight-stage and the
low-power tops, since a ``test_req_q`` register there sits by its lane's
pins up to 100 um from the bank manager's logic, and the routed repair then
left +1.5 to +11 ps. With SLVT cells of twice the drive and each OR placed
by the logic it feeds, after any buffers that carry the register's value,
no repair is needed. A first run also named a net and a cell alike, which
sign-off's netlist reader refused.

Global route
------------

Tracks over the routing reserve, summed over the overflowing gcell edges of
the route stage's congestion reports (``7_route.congestion.rpt``, first
route; ``7_route.congestion_repair.rpt``, after the repair's route):

======= ============== ===================================
part    first / repair  earlier records' figure of the release
======= ============== ===================================
1.2.1   30 / 30         30 / 30
1.4.1   166 / 332       166 / 187
1.5.1   48 / 129        48 / 46
1.6.1   34 / 72         34 / 22
======= ============== ===================================

These are the releases' own layouts, so the second figures of 1.4, 1.5 and
1.6 in the earlier records were not the reports after repair. They are the
router's count when the repair's incremental route starts (GRT-1276, "The
global routes already in memory overflow their gcell edges by N tracks":
187, 46 and 22 here), which is the first route's overflow on the repair's
own estimate. The release's report after repair gives 332, 129 and 72. The
repair's route of 1.2 adds nothing, so 30 / 30 holds for it either way.

Runs
----

r42 is the development build at 4 threads (the eight-stage and low-power
parts at 8, as their releases), each sign-off with ``SIGNOFF_FLAGS=--record``.
The lanes' runs came first, and each top's sign-off and the project steps
after it were run one after another in the order of the part's ``make
signoff``. The first sign-off runs of the tops failed on the net and cell
of one name (above), and two of the second ones were stopped by the
kernel's out-of-memory killer with four top runs at once; those were run
again, at most three at a time::

    SIGNOFF PASS dce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS handsaw_dce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS handsaw_dce_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dce_lane_1188: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS handsaw_dce_1188: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dce_lane_c8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS handsaw_dce_c8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dce_lane_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS handsaw_dce_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

Every project step of each part passed: scan shift on the final netlists,
the four-state checks, flat timing, spares, threshold-voltage mix, the
floorplan and crossbar checks, the grade's lane clocks, the derivative's pin
table and the low-power part's port traces (all 12 runs match). Sign-off's
equiv check proved every output and register of each final netlist equal to
the synthesized netlist of the repaired RTL (7,493 registers in 1.2.1, 7,504
in 1.4.1, 7,513 in 1.6.1).

======= ================= ================= ============ ========= =============
part    top, setup / hold flat, setup/hold  power        top cells hold cells of
        (SS / FF)         (both modes)      (block)                 the top; scan
======= ================= ================= ============ ========= =============
1.2.1   +64.1 / +9.5 ps   not a step        359.2 mW     33,337    2,193; 266
1.3.1   +63.8 / +9.5 ps   +48.3 / +9.0 ps   359.2 mW     33,337    2,193; 266
1.4.1   +22.1 / +8.0 ps   +24.4 / +7.9 ps   403.0 mW     33,111    1,851; 165
1.5.1   +61.6 / +8.5 ps   +32.4 / +8.4 ps   350.8 mW     33,579    2,548; 267
1.6.1   +51.5 / +8.4 ps   +43.3 / +8.3 ps   152.6 mW     34,602    3,034; 676
======= ================= ================= ============ ========= =============

Against the releases: 1.2 +64.1 / +9.5 ps, 359.2 mW and 33,322 cells; 1.3
+64.1 / +9.5 ps, +48.3 / +9.1 ps flat, 359.2 mW, its change by metal only
on 71 nets with 30 spares (1.3.1: 74 nets and 31 spares, 0 cells added,
frozen 17 of 17 items);
1.4 +22.2 / +8.0 ps at the top, +24.4 / +7.9 ps flat, 403.0 mW; 1.5
+61.6 / +8.5 ps, +32.4 / +8.4 ps flat, 350.8 mW; 1.6 +51.5 / +8.4 ps,
+43.3 / +8.3 ps flat, 152.6 mW. The 1.4.1 lanes' registers against the
top's mean at SS (``grade-check-lane-clocks``)::

    u_lane0      6253 registers  mean   332.4  offset   -3.9  PASS
    u_lane1      6253 registers  mean   337.0  offset   +0.7  PASS
    u_lane2      6253 registers  mean   333.7  offset   -2.6  PASS
    u_lane3      6253 registers  mean   333.2  offset   -3.1  PASS
    LANE CLOCKS PASS

Standard-cell power at the workload (the tops' cells and four lanes'):
67.9 mW in 1.2.1 (1.2: 67.9), 67.9 mW in 1.3.1 (1.3: 67.9), 78.0 mW in 1.4.1,
59.5 mW in 1.5.1 and 46.2 mW in 1.6.1, the releases' figures.

Final DEFs of r42 (``sha256sum``; every lane's is its release's)::

    c87a4b85dd6a3ebeb51f48e4b42ff6aca797a3bec357f6dacf67413cbb3e976a  1.2.1 top
    c3908af2a652513c8dba614188ca362f20d3731c5d9003c2e1b2d2faf7cf691c  1.3.1 changed top
    03b13d77d0bcc680efc74cf504340a4ecb4b46151ed98735ab0f11289de14153  1.4.1 top
    6f5615fce264eb50f710583a5eb664da8a41ac07ae0f0384d9bc4f597c931c86  1.5.1 top
    c6e0636c23224613c044699ef54404f8730221fb0444ea590bec51dbd2e50348  1.6.1 top

Release runs
------------

The clean clones of r43 and r44 laid out their tops byte for byte r42's
(1.4.1 ``03b13d77``, 1.6.1 ``c6e0636c``), and r44's lane byte for byte
1.6's (``ad1d70cc``).

The release runs start from a clean clone of the commit that holds a
part's r42 figures in ``runs/signoff.csv``. r43 (1.4.1, ``make signoff
GRADE=1188 THREADS=4 SIGNOFF_FLAGS=--release`` from e15df78) and r44 (1.6.1,
``make signoff DERIVATIVE=lp THREADS=8 SIGNOFF_FLAGS=--release`` from
386284a) were started at 19:22 UTC beside the last r42 runs; r44's lane
passed sign-off with the release bars (``SIGNOFF PASS dce_lane_lp: 30
passed``). r44 ended at 21:42:24 UTC with every step passed::

    SIGNOFF PASS dce_lane_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS handsaw_dce_lp: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: every step passed

r43 had not finished when this record was written. The
release runs of 1.2.1, 1.3.1 and 1.5.1 were not started.

Not checked here: the CI's time on an idle machine (no idle machine while
these runs went on); the hand-offs, which are gathered from a release run's
build.
