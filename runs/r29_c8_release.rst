Release run of the derivative (r29), and trials of the top's macro clocks
==========================================================================

r28 (``r27_c8_closure.rst``) left three items of closure open: the release
run with the release bars, the top's global-route overflow (48 and 46
tracks over the reserve, against 30 in 1.2) and the lanes' clocks, which
came up to 27 ps after the top's registers. This record gives the release
run r29 and three trials of the top's clock tree in the development build
that bear on the other two.

r29
---

r29, ``make signoff DERIVATIVE=c8 THREADS=8 SIGNOFF_FLAGS=--release``, ran
uninterrupted from a clean clone of aa6db9d (the commit that holds r28's
figures in ``runs/signoff.csv``; its only flow change since r28's c069b35
adds the settings of the trials below, unset), with ``build/`` a link to a
new, empty folder. It took 3,357 s, with a sign-off run on r28's own
layouts at 4 threads beside it for its first 14 minutes::

    SIGNOFF PASS dce_lane_c8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS handsaw_dce_c8: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every step passed

The release bars add the ``record`` check, which compares the run's figures
with ``runs/signoff.csv`` (r28's rows); it passed at both levels (18 and 21
items). The lane's and the top's final DEFs are byte for byte those of r28,
so every figure of r28 (``r27_c8_closure.rst``) stands for release 1.5, and
``layout_c8.png`` and ``dce_lane_c8.png`` show these layouts (the final
stage's pictures of r29, at half size; r26's stood there before). Excerpts of
the sign-off reports::

    dce_lane_c8     slack pass setup/func/SS 0.049102 ns (at least 0), u_cordic.stage_second[5]$_DFF_P_/QN to u_cordic.stage_z[6][17]$_DFF_P_/D
    dce_lane_c8     clocks pass port_skew/func/SS/clk_core 0.0097438 ns (at most 0.04705), 0 of 791 port registers over
    handsaw_dce_c8  slack pass setup/func/SS 0.061629 ns (at least 0), u_axil_slave.read_word[1]$_DFFE_PP_/QN to u_register_file.core_read[0]$_DFF_P_/D
    handsaw_dce_c8  clocks pass port_skew/func/SS/clk_core 0.030505 ns (at most 0.04705), u_bank4.request_wdata[38]$_DFFE_PP_/CLK at 0.3868, mean 0.3563
    handsaw_dce_c8  drc pass deck ran 258 rules

Every project step passed: scan shift through all twenty chains, the
four-state check, flat timing (+32.4 ps of setup at SS, +8.4 ps of hold at
FF, both modes), spares at both levels, SLVT (routed 3.03% and 0.74%), both
floorplan checks, the crossbar stages and the pin table.

======================================== ======== ==========
step                                     start    time (s)
======================================== ======== ==========
lane-final                               20:00:39 180
lane-views                               20:03:39 9
derivative-lane-signoff-full             20:03:48 874
top-final                                20:18:22 277
derivative-top-signoff-full              20:22:59 1,778
derivative-check-scan-final              20:52:37 29
derivative-check-xprop                   20:53:06 1
check-flat-timing                        20:53:07 22
check-spares                             20:53:29 8
derivative-check-vt                      20:53:37 2
lane-floorplan-check                     20:53:39 1
top-floorplan-check                      20:53:40 2
top-final-crossbar                       20:53:42 7
derivative-check-pins                    20:53:49 167
======================================== ======== ==========

The same sign-off command with ``--release``, run on r28's own build folder
beside it, also gave ``SIGNOFF PASS`` at both levels.

Trials of the macros' clock feeds
---------------------------------

The top's tree stage builds the tree on the registers alone, then hangs
each bank's and each lane's clock pin on a buffer of its own, fed from the
tree net whose arrival, plus an estimated wire delay of 0.3 ps a um, comes
nearest to the macro's aim (``attach_timed_clocks`` in
``flow/top/common.tcl``): the registers' mean less 50 ps for a bank, less
the lane's insertion delay for a lane. Three passes correct each aim by the
error that the pass before measured. In r28 the passes did not settle: four
banks ended on one leaf net (``clknet_leaf_1_clk``), whose load their wires
raised, and banks 5 to 7 came 31 to 38 ps after their aim at SS, while the
lanes, all on one upper net, came up to 30 ps after theirs.

Two settings were added for these trials, both unset in every part
(``flow/top/top.mk``): ``TOP_MACRO_CLOCK_FEED_SHARE`` caps the macros that
one tree net feeds, and ``TOP_MACRO_CLOCK_TRIALS`` then times that many more
nets for each macro on the placed estimate and keeps the one nearest its
aim (a late clock counts in full, an early one by half, since delay buffers
take out what comes early). The 1.2 top's tree-stage DEF, rebuilt with the
changed script in the development build, is byte for byte the one built
before it. Each trial ran the derivative's top from r28's placement
(``make DERIVATIVE=c8 top-route`` with the settings on make's command line,
for example ``TOP_MACRO_CLOCK_FEED_SHARE=1 TOP_MACRO_CLOCK_TRIALS=6``):

t1
    The lanes on buffers of their own beside the root buffer, aimed at the
    top's mean (``TOP_LANE_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L``,
    ``TOP_LANE_CLOCK_EARLY = 0``, as in the 1.1875 GHz grade), and one bank
    at most on a tree net. Run through routing.
t2
    t1 with six more nets timed for each macro. Run through the tree stage.
t3
    One bank at most on a tree net and six more nets timed for each macro;
    the lanes stay on the register tree as in r28. Run through routing, the
    final stage, both sign-off runs and the project's checks, up to the pin
    table, which was not run.

=================================== ============ ============ ============ ============
tree stage, SS unless named         r28          t1           t2           t3
=================================== ============ ============ ============ ============
lanes from their aim                +2.0 to      -9.5 to      -1.5 to      +12.6 to
                                    +30.0 ps     -7.9 ps      0.0 ps       +48.2 ps
banks from their aim                -1.0 to      -6.9 to      -10.7 to     -0.9 to
                                    +37.8 ps     +51.4 ps     +30.4 ps     +21.3 ps
hold cells of the tree stage        1,880        2,588        2,711        1,063
setup at SS / hold at FF after the  +17.0 /      -0.1 /       +0.3 /       +35.1 /
tree stage's repair                 +8.8 ps      +1.8 ps      -26.4 ps     +5.5 ps
global route, first / after repair  48 / 46      98 / 98      -            90 / 90
                                    tracks over  tracks over               tracks over
routed setup / hold before the      +62.2 /      +51.2 /      -            +71.6 /
repair on extracted wires           -7.9 ps      -6.9 ps                   -9.8 ps
=================================== ============ ============ ============ ============

(Hold cells are those that the tree stage's hold repair reports inserting;
the routed figures are the route stage's own, before its repair.)

In t3 both levels gave ``SIGNOFF PASS``; the top had +62.7 ps of setup and
+7.7 ps of hold (r28: +61.6 and +8.5) and 32,540 placed cells (r28:
33,564), flat timing +32.4 ps of setup and +7.7 ps of hold in both modes,
and the scan shift, four-state, spares, SLVT, floorplan and crossbar checks
passed.

What the trials show:

* Lanes on their aim cost the top. With the lanes within 10 ps of their aim
  (t1, t2), the tree stage left the top at -0.1 and +0.3 ps of setup and
  placed 2,588 and 2,711 hold cells, where r28, whose lanes came up to
  30 ps late, kept +17.0 ps with 1,880. The likely reason is the paths
  between the lanes and the hub: a late lane clock gives hold to the lanes'
  outputs into the hub and setup to the hub's paths into the lanes; no path
  report was read to confirm it. The lanes'
  lateness in r28 is therefore kept: sign-off passes it at both levels
  and in flat timing (+32.4 ps of setup, +8.4 ps of hold), and the release's
  targets set no bound on it.
* Timing each bank's feed brings the banks' clocks near their aim and takes
  hold cells out of the hub: t3's tree stage placed 1,063 hold cells,
  against 1,880, with 60, 58, 37 and 28 on banks 6, 2, 3 and 4's write data
  (r28: 85, 73, 27 and 26 on banks 6, 2, 7 and 1).
* The overflow does not follow the hold cells. t3 had 817 fewer of them and
  ended 90 tracks over, against r28's 48, at the same places: one track over
  on each of some 50 to 90 gcell edges along the hub's west column (x 100
  to 110 um, beside bank 3's east edge) and its south edge (y 120 to
  130 um). In both runs about half of it is on M6 (26 of 48 in r28, 45 of
  90 in t3), the one horizontal layer that crosses the banks, whose LEF
  blocks M1 to M4.

Where the overflow's nets go. A query of our own read the nets that r28's
route-stage congestion report lists on the overflowing gcell edges at x 98
to 112 um, y 118 to 215 um (325 nets), and found 324 of them in r28's final
DEF:

=============================================================== =====
the net's cells (by the place of each cell's origin)              nets
=============================================================== =====
in the hub and west of bank 3 (x under 88.5 um)                   176
in the hub only                                                    67
in the hub and lane 2                                              24
in the hub and between x 88.5 and 105.3 um                         23
in the hub and on bank 2's or bank 3's pins                        22
other                                                              12
=============================================================== =====

More than half of them run from the hub across bank 3 (x 88.6 to 105.3 um),
to the register channel between banks 2 and 3 and the banks west of it, and
over a bank only M5 to M7 are free. The overflow is where those wires leave
the hub for the one horizontal layer over bank 3. Fewer hold cells cannot
mend it; room between the hub and bank 3, or fewer wires across it, might,
and both are floorplan changes inside the derivative's frozen outline,
which no trial has made.

t3's gains (1,024 fewer placed cells in the top, +1.1 ps of setup) do not
outweigh its overflow and its 0.8 ps less hold, so the settings stay unset
and r28's layouts stand for release 1.5.
