r32: first full pass of the low-power revision
===============================================

r32 is the first ``make signoff DERIVATIVE=lp THREADS=8`` of release 1.6, in
the development build, on aeeb8c2 (the patch) with the flow settings of
3eab1c0. It built the 1.2 lane and top to their final stages for the frozen
checks (the 1.2 top's final DEF came out byte for byte ``5a175c0a``, with
the revision's changes to the tree and scan scripts), laid out both levels of
the revision and ran both sign-offs. The run was stopped in its first
project step, the scan check, since a change to the lane's flow committed
meanwhile started that step's lane over; the project's checks ran in r33.

Before it, on the first routed lane, ``signoff run signoff/dce_lane_lp.toml
--only power -j 4 --out build/signoff/lp_lane_power`` read the gated SRAM
clocks' activity: each register file drew 1.34 to 1.57 mW and each pixel
SRAM 0.22 mW in ``power/instances.tsv``, against 5.86 and 2.99 mW in 1.3
(r31), and the lane 30.4 mW against 76.6 mW. So sign-off's power check reads
the gated clocks, and no project estimate stands in for it.

Sign-off
--------

::

    SIGNOFF FAIL dce_lane_lp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL handsaw_dce_lp (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults
    dce_lane_lp     frozen   4 of 4 items passed (ports, pins, pin order, outline against the 1.2 lane)
    handsaw_dce_lp  frozen   4 of 4 items passed (against the 1.2 top)
    handsaw_dce_lp  levels   fail dce_lane: build/signoff/dce_lane_lp/report.json says FAIL

``record`` has no rows of the revision yet, and ``levels`` fails on the
lane's verdict, which fails on ``record`` alone. Every other check passed at
both levels, among them ``frozen`` (the 1.2 outlines, pins and pin order),
``equiv``, ``rtl``, ``gatesim``, ``bench`` (11,857 cycles a tile, six-cycle
reads), ``coverage``, ``mutants``, ``power``, ``ir``, ``drc`` and ``routing``.

================================  ====================  ====================
figure                            lane (r32)            top (r32)
================================  ====================  ====================
setup at SS                       +22.0 ps              +57.5 ps
hold at FF, func / shift          +10.9 ps              +8.5 / +8.3 ps
placed cells                      27,225                32,554
power (sign-off, workload)        30.36 mW              151.97 mW, block
IR drop                           0.14%                 0.85%
SLVT of cells                     4.24%                 0.92%
================================  ====================  ====================

The lane's setup is under the release's +30 ps. Its worst paths run from
``u_buffer_b.write0_valid_q`` through four levels of mask buffers into the
write masks of buffer B's SRAMs (``wmask_in``): the register's clock came
238.6 ps after the edge, 33 ps after the lane's mean, and the SRAMs' gated
write clocks 34 ps before the mean; 1.3 had +67.0 ps on the same paths. The
flow's last report had +13.9 ps there and the repair on extracted wires, at
no margin, left them alone. The fix (34f8f3e, b174b80) gives that repair a
40 ps setup margin on the paths inside the lane, with the port paths set
false for setup while it runs; in a trial build it took those paths from
+12.9 to +49.2 ps on extracted wires, and sign-off's slack check read
+40.8 ps (scan_out bound) and +10.9 ps of hold.

Power at the workload (``scripts/power_units.py`` on both sign-off runs):
standard cells 45.6 mW (4 x 8.28 mW in the lanes, 12.51 mW in the top;
1.3: 67.9), SRAMs 106.4 mW (1.3: 291.3), 152.0 mW for the block (1.3:
359.2). In a lane the clock tree falls from 3.57 to 1.88 mW and the
CORDIC's registers from 1.59 to 0.25 mW. Leakage of standard cells at SS and
100 C (the leakage stages): 158.4 uW in a lane and 147.9 uW in the top (1.2:
148.6 and 158.0).

``r32_layout.png`` and ``r32_dce_lane.png`` are r32's final pictures at 40%.

Tree stage of the top
---------------------

With the lanes on the tree's register branches (the derivative's settings
alone), the revision's lane, whose insertion at SS is 204.7 ps against the
1.2 lane's 185.8, came 28 to 63 ps after the top's mean, since no register
branch was early enough. With each lane on a root buffer of its own, trimmed
to 15 ps after the mean (3eab1c0), the tree stage read::

    lane     scene  lane_registers_minus_top      scene  register_clock_minus_ports
    u_lane0  ss     +21.9                          ss     +1.0
    u_lane1  ss     +29.6                          ff     -3.6
    u_lane2  ss     +20.3
    u_lane3  ss     +23.5
    corners: ss setup +18.4 ps, ff hold +9.1 ps; 1,045 hold cells (1,346 without the root buffers)

so the lanes kept about r28's lateness (+17 to +20 ps with one lane at
-8 ps), and the register clock stayed 3.6 ps ahead of the core clock's port
registers at FF (t4: 11.1 ps after). Sign-off then read +8.3 ps of hold at
FF in the shift mode at the top.

Global route of the top
-----------------------

With the hub gap of t4 (``TOP_HUB_GAP=4``, ``TOP_BANK_CHANNEL=8``) the first
route ended 32 tracks over the reserve and 30 after repair (1.2: 30 and 30;
the derivative c8: 48 and 46). ``scripts/overflow_nets.py`` puts 29 of them
in the hub's middle column under the lane channels and one at the fourth
bank's east edge, where t4 left 3 and r28 25; ``r32_congestion.png`` is the
map of the first route.

A first top of this pass had been synthesized before the lane's views
existed, with the lanes as black boxes (the make that built the views had
read the makefiles before they were there), and its first route ended 445
tracks over; the top is synthesized only once the views exist, as the
sign-off target's order already does.

Mutants
-------

Both draws passed their bars. The lane: 86.7% of the 30 drawn over all
modules and 85.0% of the 20 in control logic by the design's own bench
(the extra lane bench adds one), two set aside by rule (an idle SRAM pin, the
SRAM gate's test-mode term). The top: 28 of 30 and 18 of 20. The survivors
are listed with their reasons or new tests in ``doc/design_review.rst``
(DR-29).
