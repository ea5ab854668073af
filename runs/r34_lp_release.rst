r34 and r35: recording and release of the low-power revision
=============================================================

Recording run r34
-----------------

r34 is ``make signoff DERIVATIVE=lp THREADS=8 SIGNOFF_FLAGS=--record`` on
e57a5d4 in the second development build: r33's lane (its final DEF stayed
byte for byte through the leakage script's change) and the top laid out
again with flat timing's margins in its routed repair and leakage stages. It
rebuilt the 1.2 lane and top for the frozen checks (``dcc7bad8`` and
``5a175c0a`` again), wrote both levels' figures to ``runs/signoff.csv``
(2a18de9) and passed every step::

    SIGNOFF PASS dce_lane_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS handsaw_dce_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: every step passed

Excerpts of the project's steps::

    func setup SS      wns     43.3 ps  tns       0.0 ps  unannotated 1718/153375 (1.12%)  PASS
    func hold FF       wns      8.3 ps  tns       0.0 ps  unannotated 1718/153375 (1.12%)  PASS
    shift hold FF      wns      8.3 ps  tns       0.0 ps  unannotated 1718/153375 (1.12%)  PASS
    SCAN SHIFT PASS (lane chains, top chains, all twenty)
    XPROP PASS
    SPARES PASS (both levels)
    handsaw_dce_lp  routed  34587  31925  2122  540  1.56  PASS      (SLVT %)
    dce_lane_lp     routed  27226  24279  1792  1155 4.24  PASS
    FLOORPLAN PASS; top floorplan: 54 checks passed, 0 failed; crossbar wires: PASS
    check-port-traces: every run passed and matched the reference   (the final netlists, 12 runs)

========================================  ==================  ==================
figure                                    1.3 (r19 / r31)     1.6 (r34)
========================================  ==================  ==================
setup at SS, lane / top / flat            +43.8 / +64.1 /     +39.7 / +51.5 /
                                          +48.3 ps            +43.3 ps
hold at FF, lane / top / flat, both       +7.4 / +9.5 /       +10.9 / +8.4 /
modes                                     +9.1 ps             +8.3 ps
power at the workload, block              359.2 mW            152.6 mW
SRAMs / standard cells                    291.3 / 67.9 mW     106.3 / 46.2 mW
standard cells, lane / top                13.73 / 12.94 mW    8.28 / 13.12 mW
clock tree, lane / top                    3.57 / 2.57 mW      1.88 / 2.94 mW
leakage of standard cells, SS 100 C,      148.6 / 158.0 uW    158.4 / 170.1 uW
lane / top                                (1.2)
IR drop, lane / top                       0.25% / 1.16%       0.14% / 0.90%
placed cells, lane / top / block          28,210 / 33,322 /   27,226 / 34,587 /
                                          146,162             143,491
hold cells, lane / top                    2,496 / 2,193       1,309 / 3,034
SLVT routed, lane / top                   3.7% / 1.0%         4.24% / 1.56%
clock gates (ICG), lane / top             160 / 403           232 / 413
top's global route, first / after repair  30 / 30 tracks      34 / 22 tracks
tile cycles; bank reads                   11,857; 6           11,857; 6 for all
                                                              32 pairs
========================================  ==================  ==================

Power comes from ``scripts/power_units.py`` on the two sign-off runs'
tables; the SRAMs' share is the block's power less the standard cells'. The
SRAM figure agrees with the duty model of ``make macro-duty`` (105.9 mW); it
rests on the kit's typical-only views, which charge every clock edge of an
SRAM clock pin, so the saving is an estimate from those views. Leakage
comes from the leakage stages' reports (SS libraries at 100 C); the block's
803.7 uW is 6.8% over 1.2's 752.4 uW, from the lanes' gates and the top's
extra hold cells. Cell counts are placed cells without taps, fillers and
macros; the block keeps under the 146,500 of the target and under 1.2's
146,162 (``scripts/cell_growth.py``: the lane's hold repair falls from 2,496
to 1,309 cells, the top's rises from 2,193 to 3,034).

Equivalence: sign-off's ``equiv`` (final netlist against the synthesized
one) passed at both levels, and its ``rtl`` (final netlist against the
copy's RTL) passed at both, at the lane with 246 of 20,225 compare points
left to 20,000 random cycles. ``make DERIVATIVE=lp lane-equivalence-final``
then proved r34's routed lane netlist equal to the copy's RTL (the
equivalence checker's verdict EQUIVALENT, scan_en and test_mode at 0, in
11 s); with one AND2 of that netlist made an OR2 it answered NOT-EQUIVALENT.

Tree stage of the top
---------------------

The lane's new views gave the top another synthesis (21,592 cells) and
another tree. At the tree stage the lanes came 1 to 18 ps before the top's
mean at SS (the aim was 15 ps after it) and 4 ps before to 17 ps after at
FF; the register clock 10.6 ps (SS) and 11.9 ps (FF) ahead of the core
clock's port registers; setup -12.8 ps and hold +8.7 ps at FF on the tree
stage's estimate, 2,150 tree-stage hold cells. So this tree did not keep
r28's lateness of the lanes, which r32's tree had kept with the same
settings. Hold at FF in both modes passed at the top (+8.4 ps) and flat
(+8.3 ps), and the AXI4-Lite inputs, which t4 had lost in the shift mode,
are not among the worst ends. This is recorded as met for hold and not met
for the lanes' lateness.

Global route
------------

The first route ends 34 tracks over the reserve and the repair's route 22
(``r34_congestion.png``). The report of the first route lists 31 tracks on
28 edges: 20 in the hub's middle column under the lane channels (x = 137 um,
y = 128 to 156 um, horizontal edges at the lower central fence's west side),
7 over the fourth bank further west, 3 at the bank's east edge and in the
hub's west part (c8's r28: 37 there). The hub gap removed the old cause;
the new column was not addressed in this release. The row
``handsaw_dce_lp_global_route`` stands in ``signoff/pending``.

Mutants
-------

The lane's draw with the new lane bench run: 86.7% of all and 85.0% of
control by the design's own bench, survivors 14, 21, 27, 90 and 95 (92 is
caught). The top's: survivors 17, 25, 97 and 99. Each has its reason in
``doc/verification.rst`` (Release 1.6).

Release run r35
---------------

r35 is ``make signoff DERIVATIVE=lp THREADS=8 SIGNOFF_FLAGS=--release`` from a
clean clone of 2a18de9 (which holds r34's figures in ``runs/signoff.csv``),
with ``build/`` a link to a new, empty folder. It ran uninterrupted in 4,480 s
(05:00:17 to 06:14:57 UTC); beside it ran only short scripts, the hand-off check on
the development build and the routed lane's equivalence proof::

    SIGNOFF PASS dce_lane_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS handsaw_dce_lp: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: every step passed

Both levels' final DEFs are byte for byte r34's, and so are the 1.2 lane's
and top's that the frozen checks start from (``sha256sum``)::

    ad1d70ccefa6cd360c5953a170e8aaa077392fe8d0067fc112da8f04fbae2b9e  1.6 lane
    0292d516c05d547de8edce55863e37d033ad10dab51ca80c59ed83d71e04c883  1.6 top
    dcc7bad88cb63fef64c446d5e1a17de43cefe7d4f8de4d030281c0622d2825e8  1.2 lane
    5a175c0abcde58701f13fd1ea6f1c0a9bec448508d5cdd6da3f0bc59f26c34d6  1.2 top

Flat timing::

    func setup SS      wns     43.3 ps  tns       0.0 ps  unannotated 1718/153375 (1.12%)  PASS
    func hold FF       wns      8.3 ps  tns       0.0 ps  unannotated 1718/153375 (1.12%)  PASS
    shift setup SS     wns   4486.2 ps  tns       0.0 ps  unannotated 1718/153375 (1.12%)  PASS
    shift hold FF      wns      8.3 ps  tns       0.0 ps  unannotated 1718/153375 (1.12%)  PASS

======================================== ======== ==========
step                                     start    time (s)  
======================================== ======== ==========
derivative-base                          05:00:17 500
lane-final                               05:08:37 186
lane-views                               05:11:43 10
derivative-lane-signoff-full             05:11:53 1,157
top-final                                05:31:10 338
derivative-top-signoff-full              05:36:48 2,040
derivative-check-scan-final              06:10:48 36
derivative-check-xprop                   06:11:24 0
check-flat-timing                        06:11:24 28
check-spares                             06:11:52 11
derivative-check-vt                      06:12:03 3
lane-floorplan-check                     06:12:06 1
top-floorplan-check                      06:12:07 3
top-final-crossbar                       06:12:10 8
check-port-traces-lp-final               06:12:18 159
======================================== ======== ==========

Hand-off
--------

``make handoff DERIVATIVE=lp`` on r35's build gathered 20 views and
``MANIFEST`` into ``build/handoff_lp`` (``sha256sum -c MANIFEST`` passes).
Its head::

    # dce_lane: build/signoff/dce_lane_lp/report.json says PASS (report sha256 29b16999390fd4078fa30fc03e9426527c4ab330903b0ae71181cc2f594592c3)
    # handsaw_dce: build/signoff/handsaw_dce_lp/report.json says PASS (report sha256 6a0f80c45f96b9b412079100a2353e593dc6962b4bfff40d3bcafa19235e3dba)

With the lane's TT Liberty view moved away for a moment, a second call
stopped with ``handoff: 1 problems, nothing gathered`` and exit 2 from the
script; the view was put back and the hand-off gathered again, as above.

DEF hashes
----------

SHA-256 of r34's final DEFs::

    ad1d70ccefa6cd360c5953a170e8aaa077392fe8d0067fc112da8f04fbae2b9e  1.6 lane (dce_lane_lp)
    0292d516c05d547de8edce55863e37d033ad10dab51ca80c59ed83d71e04c883  1.6 top (handsaw_dce_lp)

The released parts, rebuilt
---------------------------

A clean clone of 3eab1c0, with ``build/`` linked to a new folder and 4
threads, rebuilt every released part's final DEF: each level's lane first,
then, in a make of its own once the lane's views existed, its top. All seven
are byte for byte the hashes listed in ``r30_c8_release.rst``::

    dcc7bad88cb63fef...  1.2 lane          5a175c0abcde5870...  1.2 top
    0a3ca9b5bd75f2a7...  1.3 changed top   0eb9356a0dc07f1e...  1.4 lane
    de901227eb486878...  1.4 top           8280a21fb18d62e5...  1.5 lane
    d8134afd58c9ee92...  1.5 top

A first attempt ran each part's lane and top in one make, whose top was then
synthesized with the lanes as black boxes, since the views were not there
when the makefiles were read: the 1.4 top came out different
(``2145546c``) until its top ran again in a make of its own, as ``make
signoff`` runs its steps. The scripts changed after 3eab1c0 that the released
parts read (the leakage stage's margin scripts, the lane's routed setup
margin) act only where a part sets them; the 1.2 lane and top rebuilt in r34
with them stayed byte for byte.
