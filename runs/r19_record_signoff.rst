Recording runs of release 1.3 (r18, r19)
========================================

Release 1.3 is revision 2 of the top made by metal only on the routed top of
release 1.2 (``doc/plan.rst``, Release 1.3). ``make signoff`` now builds the
lane, the base top and the changed top, and signs off the lane and the
changed top (``handsaw_dce_eco1``).

r18, from a fresh clone of e3394b2, built all three layouts and then failed at
the changed top's sign-off in 35 minutes::

    error run: design: there is no file build/handsaw_dce_eco1/handsaw_dce.json
    error run: files.synth: there is no file build/handsaw_dce_eco1/synth/handsaw_dce.v

The patched copy's design description and synthesis were targets that no
step of ``make signoff`` named; a development build had them from earlier
commands. ``eco-signoff-full`` now depends on both (7c73108). Flat timing
failed in r18 only for want of the changed top's parasitics. The changed
top's DEF of r18 was byte for byte that of the development build.

r19, ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from a fresh clone of
7c73108 with ``build/`` a link to a new, empty folder, took 5,403 s, most of
it beside the release run of 1.2 (r17), and wrote ``runs/signoff.csv``::

    SIGNOFF PASS dce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS handsaw_dce_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: every step passed

======================== ======== ========== ==========================================
step                     start    time (s)   result
======================== ======== ========== ==========================================
lane-final               00:24:23 222        lane as in 1.2 (same DEF)
lane-views               00:28:05 12
lane-signoff-full        00:28:17 1,415      SIGNOFF PASS, recording
top-final                00:51:52 287        base top as in 1.2 (same DEF)
eco-final                00:56:39 55         the change stage, 30 s of it
eco-signoff-full         00:57:34 3,345      SIGNOFF PASS, recording
check-scan-final         01:53:19 28         20 chains shift, the changed top's netlist
check-xprop              01:53:47 under 1    XPROP PASS
check-xprop-eco          01:53:47 under 1    XPROP PASS on the patched copy
check-flat-timing        01:53:47 23         four sessions pass
check-spares             01:54:10 7          SPARES PASS
lane-floorplan-check     01:54:17 1          pass
top-floorplan-check      01:54:18 2          pass
top-final-crossbar       01:54:20 6          pass
======================== ======== ========== ==========================================

The change
----------

Sign-off's frozen check held the changed top against the routed DEF of the
1.2 top from the same build: base layers, pins, pin order, outline, and the
layers V0, V4 to V9, M5 to M9 and Pad. Its figures: cells added 0, removed
0, moved 0, resized 0, nets rerouted 71. The change stage
(``build/handsaw_dce_eco1/final/reports``) found 0 opens, 0 wiring faults
and 0 design rule markers, and compared the wiring with the base:

===== =================== =====================
layer statements added    statements removed
===== =================== =====================
M1    119                 97
M2    1,753               271
M3    1,555               136
V1    119                 97
V2    1,011               50
M4    0                   50
V3    0                   33
===== =================== =====================

The other 35,968 nets, the components, the pins and the supply wiring are
unchanged. M4 and V3 only lose the hops that 15 spare tie nets and the old
input net of the read term had in the base, since a net that loses a pin is
routed again on M2 and M3.

Spares used, 30 of the top's 364: the register-clock flop ``spare_21_flop1``
(``errors_clear[2]``) with ``spare_21_nand2`` and ``spare_21_nor2``; the
core flops ``spare_13_flop0``, ``spare_20_flop0``, ``spare_24_flop1`` and
``spare_04_flop1`` (``tile_finished[0..3]``) and ``spare_24_flop0``
(``errors[2]``); the lanes' terms ``spare_17_oai21``, ``spare_10_aoi21``,
``spare_24_oai21``, ``spare_25_oai21`` with the inverters ``spare_17_inv0``,
``spare_10_inv0``, ``spare_24_inv0``, ``spare_25_inv0``; ``spare_14_nand2``,
``spare_16_nand2``, ``spare_24_nor2``, ``spare_16_oai21``,
``spare_24_aoi21`` and ``spare_24_inv1`` for the sticky bit;
``spare_24_nand2`` and ``spare_16_nor2`` for the read select;
``spare_14_aoi21`` and ``spare_14_inv1`` for the read term; and
``spare_09_buf``, ``spare_09_inv0``, ``spare_09_inv1`` and ``spare_16_buf``
as repeaters. No hold-delay cell was needed. The revision bits 0 and 1 moved
to the tie cells beside them.

DRC: sign-off's deck drew 184 windows of 10 um. 58 of the 68 changed nets
that carry wiring have some inside a window, 1,285 of their 2,212 um (58%),
by ``scripts/eco_drc_cover.py``. A second draw on the same layout
(``signoff run signoff/handsaw_dce_eco1.toml --only drc --seed 2``) passed
with 0 violations on 184 other windows; the two draws together hold 64 of the
68 nets and 1,712 um (77%) of the new wiring. The rest was checked by the
router's own rule check in the change stage only.

Timing
------

================================ ============= ============= ==================
figure                           1.2 (r16)     1.3 (r19)     floor
================================ ============= ============= ==================
lane setup at SS                 +43.8 ps      +43.8 ps      +30 ps
lane hold at FF, both modes      +7.4 ps       +7.4 ps       +6 ps
top setup at SS                  +64.1 ps      +64.1 ps      +30 ps
top hold at FF, both modes       +9.5 ps       +9.5 ps       +6 ps
flat setup at SS (func)          +48.2 ps      +48.3 ps      +30 ps
flat hold at FF, func / shift    +9.1 / +9.3   +9.1 / +9.3   +6 ps
================================ ============= ============= ==================

The new registers' paths, read with ``scripts/eco_paths.tcl`` on sign-off's
own layout and parasitics of r19:

=============================== ================ ================ ==============
register (spare)                setup at SS,     hold at FF, D    hold at FF, D,
                                func             func             shift
=============================== ================ ================ ==============
``errors[2]`` (spare_24_flop0)  +67.2 ps         +72.4 ps         +72.4 ps
``core_read[2]``, read term     +72.0 ps         +103.2 ps        +103.2 ps
``tile_finished[0..3]``         +396.7 to        +82.8 to         +82.8 to
                                +496.3 ps        +102.8 ps        +102.8 ps
``errors_clear[2]``             +566.4 ps        +44.6 ps         +44.6 ps
(spare_21_flop1)
=============================== ================ ================ ==============

The worst path out of a new register is the scan link from
``spare_24_flop0`` to the next flop, +18.8 ps of hold at FF. The slowest new
path runs from lane 0's ``stat_dx_low`` pin across the band to ``errors[2]``.

Not checked here: DRC of the new wiring outside the deck's windows (above),
and the new nets' antenna ratios, since the kit has no antenna rules.

Release run (r20, r21)
----------------------

r20, the first run with the release bars on 5e3c7bc, stopped during the
lane's sign-off when the build disk filled (``No space left on device`` from
the simulator's compile and the timing sessions). After old build folders
were cleared, r21 ran ``make signoff THREADS=4 SIGNOFF_FLAGS=--release``
uninterrupted from a fresh clone of 5e3c7bc into a new, empty folder in
4,828 s::

    SIGNOFF PASS dce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS handsaw_dce_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: every step passed

The changed top's DEF is byte for byte that of r19, so the figures above
stand for release 1.3. ``make handoff`` on the r21 build gathered 20 views
and the MANIFEST, the top's from the changed top.
