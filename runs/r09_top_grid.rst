Top: the grid for the lanes' current (r09)
==========================================

The first complete sign-off of the top (r08 layout) passed 28 checks and
failed one::

    FAIL  ir   fail drop/VSS: 2.442 % (at most 2), 17.1 mV at u_lane0 (63.072, 288.784)

The earlier IR passes had carried the lanes at 0 W, because the lane's own
run was on an older GDS. With the signed-off lane (r07) each lane is loaded
with its own 76.5 mW, and the top draws 359.6 mW in all. The supply pins are
the top's full-height M7 straps, so the drop lies between the straps and the
lanes' M6 supply pins: one VSS strap every 10.8 um reached the lanes' M6 pins
at too few crossings. Halving the M7 strap pitch to 5.4 um doubles the
crossings and their via arrays.

======================== ================== ==================
figure                   r08                r09
======================== ================== ==================
IR drop, worst rail      2.442% (VSS)       1.161%
power                    359.6 mW           359.4 mW
setup at SS (sign-off)   +60.7 ps           +20.1 ps
hold at FF (sign-off)    +13.5 ps           +6.5 ps
router markers           0                  0
lane request to hub      146.7 um           146.6 um
======================== ================== ==================

The denser straps take M7 tracks that the top's north-south routing over the
lanes used, and setup at SS fell to +20.1 ps. The drop of the whole supply
path is the lane's 0.25% plus the top's 1.16%, within the 3% of each rail.

The full run on this layout passed every check but reported the pending IR
row as stale, since nothing failed under it any more. With the row removed the
repeated run (``make top-signoff-full``) ended::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir            2 of 2 items passed
    PASS  drc           3 of 3 items passed
    PASS  levels        1 of 1 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS handsaw_dce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not judged by it: the deck ran on 184 of the die's 918 windows, 156,156
markers lie in rule classes that stock blocks break too, and the banks' and
lanes' SRAMs are timed and powered by typical-only views, so those figures are
estimates. The flat timing of both levels on this layout is in
``f01_flat_timing.rst``.
