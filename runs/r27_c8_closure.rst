Closure of the derivative: SRAM-input hold and late clock gates (r27, r28)
==========================================================================

The first pass (``r25_c8_first_pass.rst``) left the derivative's lane at
+24.0 ps of setup at SS, under the release's +30 ps, and the block at
141,146 placed cells, over the 140,000 target. Both came from the lane's
hold cells: 2,860 of them, against 2,496 in the 1.2 lane. This record gives
the cause, the change of 7f6344a and its run r27.

Cause
-----

The lane's tree stage pads hold on estimated wires, at a margin of 4 ps.
Its estimate puts the SRAMs' clock pins late. A query of our own on the
lane of r26 (``report_checks -path_delay min`` into buffer B's SRAM 2 at FF,
``-format full_clock_expanded``) gave for the same clock path:

=================================== =============== =============== ===============
at FF                               tree stage,     global route    extracted (the
                                    placement       estimate        final stage's
                                    estimate                        rules)
=================================== =============== =============== ===============
SRAM clock buffer (input wire and   66.6 ps         66.1 ps         54.7 ps
cell)
wire to ``wclk``                    56.2 ps         36.1 ps         35.8 ps
arrival at ``wclk``                 150.7 ps        129.1 ps        115.6 ps
=================================== =============== =============== ===============

With signal wires set to M5's resistance as well, the tree stage's estimate
of the ``wclk`` wire fell to 34.0 ps: the estimate takes these nets, which
the flow hangs on the tree after it is built, at the signal layers' values.
Over the lane, the tree stage saw the SRAMs' clocks +11.3 to +32.6 ps after
the registers' mean at FF, where the final stage sees -7.1 to +7.2 ps. Each
SRAM input was therefore padded for up to 35 ps of hold that it does not
need, and the lane's worst setup path carried three such cells (112 ps at
SS) into buffer B's SRAM 2 write mask.

Change
------

With ``LANE_MACRO_HOLD_AT_ROUTE = 1`` the lane's tree stage sets a hold
false path to the SRAMs' 1,236 data inputs for its own hold repair only, and
takes it back right after; the hold repair at global route, whose estimate
of the last wire matches extraction, pads them instead. The repair on
extracted wires after routing keeps 12 ps instead of 7
(``LANE_ROUTED_HOLD_MARGIN``), since a trial with 7 ps signed off at +7.1 ps
of hold on a pixel SRAM input, close to the 6 ps floor that flat timing
erodes. Both settings stand in ``flow/derivative/c8.mk``; the product's lane
keeps the setting off, and its DEF, rebuilt with the changed scripts in the
development build, is byte for byte the one built before them. The false
path is no constraint of the design: the constraints that sign-off reads
are unchanged, and sign-off times these inputs' hold like any other.

========================================== ============ ============ ============
lane trial (development build, sign-off    hold cells   setup at SS  hold at FF
``--only slack,electrical``)
========================================== ============ ============ ============
r26's lane, from its full sign-off         2,860        +24.0 ps     +10.2 ps
SRAM inputs at global route, 7 ps after    1,387        +49.1 ps     +7.1 ps
routing
SRAM inputs at global route, 12 ps after   1,451        +49.1 ps     +9.0 ps
routing (7f6344a)
========================================== ============ ============ ============

r27
---

r27, ``make signoff DERIVATIVE=c8 THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of 7f6344a with ``build/`` a link to a new, empty folder,
took 3,806 s::

    SIGNOFF PASS dce_lane_c8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL handsaw_dce_c8 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: failed: derivative-top-signoff-full

Every project check passed: scan shift through all twenty chains, the
four-state check, flat timing in four sessions, spares at both levels, SLVT,
both floorplan checks, the crossbar stages and the pin table. The lane's and
the top's DEFs are byte for byte those of the development build, which made
them at 4 threads.

The top fails one item of sign-off's clock check::

    fail port_skew/func/SS/clk_core: 0.093911 ns (at most 0.04705), u_bank4.request_wdata[38]$_DFFE_PP_/CLK at 0.4451, mean 0.3512; 1 of 876 port registers over

(and the same register at TT and FF, 71.2 and 58.8 ps over the mean against
47.1). The register ends a scan chain, so it drives a ``scan_out`` port and
counts as a port register; in r26 it was an inner link. It sits behind the
clock gate ``clockgate$_146``, whose gated net got a tree of its own
(``clkbuf_0__10057_``, 15 registers) below a leaf of the main tree. Traced at
SS on the extracted wires of the final stage (a query of our own):

======================================= ========== ==========
clock path to ``request_wdata[38]``     delay      arrival
======================================= ========== ==========
main tree to ``clkbuf_leaf_49_clk``     -          354.0 ps
clock gate ``clockgate$_146``           66.2 ps    420.3 ps
gated net's buffer ``clkbuf_0__10057_`` 49.6 ps    469.9 ps
register clock pin                      5.9 ps     475.8 ps
======================================= ========== ==========

The tree builder hung the gate on a leaf like any register and did not
balance the branch behind it, so its fifteen registers come about 120 ps
after the mean. The scan stage picks the chain ends by place, before the
tree exists. The failure went into ``signoff/pending`` with this cause (sign-off
then read the item as open), and c069b35 mends it (r28, below).

``runs/signoff.csv`` takes r27's lane rows only; the top keeps r26's rows,
the last that passed.

Figures against r26
-------------------

=============================================== ==================== ====================
figure                                          r26                  r27
=============================================== ==================== ====================
lane setup / hold                               +24.0 / +10.2 ps     +49.1 / +9.0 ps
top setup / hold (both modes)                   +54.8 / +8.4 ps      +63.7 / +8.3 ps
flat setup (func) / hold (func, shift)          +23.2 / +8.5, +8.5   +32.4 / +8.3, +8.3
                                                ps                   ps
flat crossbar stages, setup / hold:             +93.2 / +84.6 ps;    +102.6 / +104.9 ps;
lane to hub; hub to lane                        +289.0 / +83.5 ps    +359.0 / +52.9 ps
top sign-off                                    PASS                 FAIL, clocks
                                                                     (port skew, one
                                                                     register)
top's global route, first / after repair        494 / 489 tracks     49 / 57 tracks
hold cells, lane / top                          2,860 / 3,083        1,451 / 2,434
placed cells, lane / top                        26,649 / 34,550      25,240 / 33,669
placed cells, block                             141,146              134,629
SLVT, lane / top, placed                        5.01% / 1.85%        5.01% / 3.44%
SLVT, lane / top, routed                        2.88% / 1.17%        3.03% / 1.19%
power, standard cells / SRAMs / block           60.0 / 291.3 /       59.2 / 291.3 /
(estimate)                                      351.3 mW             350.5 mW
leakage at SS and 100 C, lane / top             135.7 / 163.2 uW     134.2 / 168.4 uW
IR drop, lane / top                             0.28% / 1.32%        0.28% / 1.32%
lanes' registers against the top's mean, SS,    -0.1 to +1.2 ps      +6.3 to +36.8 ps
final stage
=============================================== ==================== ====================

Flat, the worst setup path now runs inside ``u_lane0``'s CORDIC
(``stage_rotate[7]`` to ``stage_z[8][17]``), +32.4 ps, against +49.1 ps for
the lane alone. The worst hold path is a scan link in the hub
(``hub_wdata[476]`` to ``hub_wdata[450]``), +8.3 ps.

The top's global route
----------------------

The top changed with the lane's new views (its synthesis reads them, 21,572
cells against 21,556), and its first global route ends 49 tracks over the
reserve, 57 after repair (``r27_congestion.png``), on the hub's west column
and its south edge as in 1.2. The placement still crowds the strip under the
banks as in r26 (8,384 cells at the placement stage against 8,584 in r26
and 6,969 in 1.2), so that was not the cause. What changed is the tree
stage's hold cells in the hub: 76 in r27 against 529 in r26, which fed the
SRAM inputs of the banks beside the hub and the logic in front of them.
At the tree stage of r26 the banks' clocks were aimed at the SS corner only
(``attach_timed_clocks``, 50 ps before the registers' mean), and at FF banks
0 and 3 came 12 and 17 ps after the mean (238.3 and 233.4 ps against
221.4 ps), where in r27 every bank came before it (188.2 to 221.4 ps against
216.2 ps). Their inputs then took hold cells, bank 3's along the hub's west
column and bank 0's in the west end strip (667 hold cells in r26, 423 in
r27). Aiming the banks' clocks at FF as well, or the bank inputs' hold at
global route as in the lane, would take this out of chance; that change is
open.

Open after r27
--------------

* The top's port skew (above): mended in r28.
* The top's overflow of 49 and 57 tracks against 30 in 1.2, now with its
  cause; it depends on where the banks' clocks land.
* The lanes' clocks come 6 to 37 ps after the top's registers (r26: within
  2 ps), from the same aim at SS.
* The release run with the release bars.

r28: late clock gates move up the tree
--------------------------------------

c069b35 adds ``balance_late_gates`` to the top's tree stage
(``flow/top/common.tcl``), on in the derivative only
(``TOP_GATE_BALANCE_LIMIT = 30`` in ``flow/derivative/c8.mk``). After the
macros' clocks are hung, each clock gate whose registers come more than
30 ps after the registers' mean at SS has its clock pin moved to the tree
net whose arrival, plus 0.3 ps/um of wire to the gate, comes nearest to its
own less that lateness. In r28 it moved 34 gates, most of them those of
bank 4's request registers; ``clockgate$_146`` went from a leaf to
``clknet_4_2__f_clk``. The 1.2 top's DEF, rebuilt with the changed scripts
in the development build, is byte for byte the one built before them. In the
development build sign-off (``--only clocks,slack,electrical``) then found
the pending row with nothing under it and asked for its removal, which
c069b35 does.

r28, ``make signoff DERIVATIVE=c8 THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of c069b35 with ``build/`` a link to a new, empty folder, took
4,235 s and wrote ``runs/signoff.csv``::

    SIGNOFF PASS dce_lane_c8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS handsaw_dce_c8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every step passed

Its lane is r27's (the same DEF), and its top the development build's.

=============================================== ==================== ==================== ====================
figure                                          1.2 (r16)            r26                  r28
=============================================== ==================== ==================== ====================
sign-off, lane / top                            PASS / PASS          PASS / PASS          PASS / PASS
lane setup / hold                               +43.8 / +7.4 ps      +24.0 / +10.2 ps     +49.1 / +9.0 ps
top setup / hold (both modes)                   +64.1 / +9.5 ps      +54.8 / +8.4 ps      +61.6 / +8.5 ps
flat setup (func) / hold (func, shift)          +48.2 / +9.1, +9.3   +23.2 / +8.5, +8.5   +32.4 / +8.4, +8.4
flat crossbar stages, setup / hold:             not split            +93.2 / +84.6;       +123.1 / +107.9;
lane to hub; hub to lane                                             +289.0 / +83.5 ps    +322.0 / +59.2 ps
top's global route, first / after repair        30 / 30              494 / 489            48 / 46
hold cells, lane / top                          2,496 / 2,193        2,860 / 3,083        1,451 / 2,548
placed cells, lane / top / block                28,210 / 33,322 /    26,649 / 34,550 /    25,240 / 33,564 /
                                                146,162              141,146              134,524
SLVT placed, lane / top                         6.2% / 2.1%          5.01% / 1.85%        5.01% / 3.44%
SLVT routed, lane / top                         3.7% / 1.0%          2.88% / 1.17%        3.03% / 0.74%
power, standard cells / SRAMs / block           67.9 / 291.3 /       60.0 / 291.3 /       59.5 / 291.3 /
(estimate)                                      359.2 mW             351.3 mW             350.8 mW
leakage at SS and 100 C, lane / top             148.6 / 158.0 uW     135.7 / 163.2 uW     134.2 / 159.8 uW
IR drop, lane / top                             0.25% / 1.16%        0.28% / 1.32%        0.28% / 1.32%
lanes' registers against the top's mean, SS     +20 to +52 ps (tree  -0.1 to +1.2 ps      -3.1 to +27.1 ps
(final stage)                                   stage)
tile cycles; bank read; pixel rate              11,857; 6; 367       13,033; 6; 334       13,033; 6; 334
                                                Mpixel/s             Mpixel/s             Mpixel/s
=============================================== ==================== ==================== ====================

Every project check passed in r28: scan shift through all twenty chains,
the four-state check, flat timing in four sessions, spares, SLVT, both
floorplan checks, the crossbar stages and the pin table (10 groups). The
worst flat setup path is the CORDIC path inside ``u_lane0`` of r27
(+32.4 ps), the worst flat hold path a scan link from bank 4's
``request_wdata[118]`` to its ``request_addr[2]`` (+8.4 ps). Both mutant
campaigns leave the survivors listed in ``doc/verification.rst`` (lane 19,
26, 90, 92, 101; top 16, 23, 97, 99). The congestion map of r28's first
global route is ``r28_congestion.png``: up to 8 tracks a 5 um bin on the
hub's west column, and 4 on its south edge.

Open after r28:

* The top's overflow, 48 and 46 tracks against 30 in 1.2. The banks' clocks
  are still aimed at SS only.
* The lanes' clocks come up to 27 ps after the top's registers.
* The release run with the release bars (``SIGNOFF_FLAGS=--release``) on
  the commit that holds r28's figures.
* CI on a clean checkout of 6212c09 (``.ci/run``, empty HOME, 8 threads,
  nothing else on the machine) passed its 12 steps in 1,410 s, over the
  1,200 s bar, where 2745111 had taken 920 s. Each step took 1.5 to 1.9
  times as long (``ci-c8`` 590 s against 418, ``ci-grade`` 232 against 142,
  ``function-lane`` 213 against 145, ``function-eco`` 121 against 63), with
  79.7 against 45.0 minutes of CPU time; the commits between them change
  nothing that those steps build or simulate. A second clean checkout of
  bb97083 took 1,470 s (12 passed, ``ci-c8`` 606 s), so the slower time
  repeats on this machine now. The cause is not found.
