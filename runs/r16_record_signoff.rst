Recording run of release 1.2 (r16)
==================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran uninterrupted from a
fresh clone of commit 9a9821f, with ``build/`` a link to a new, empty folder
under /var/cache. It took 5,104 s and wrote ``runs/signoff.csv``::

    SIGNOFF PASS dce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS handsaw_dce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every step passed

======================== ======== ========== ==========================================
step                     start    time (s)   result
======================== ======== ========== ==========================================
lane-final               22:21:17 238        synthesis to GDS, spares, shift-hold stage
lane-views               22:25:15 12         abstract and three timing views
lane-signoff-full        22:25:27 1,492      SIGNOFF PASS, recording
top-final                22:50:19 281        synthesis to assembled GDS
top-signoff-full         22:55:00 2,999      SIGNOFF PASS, recording
check-scan-final         23:44:59 31         20 chains shift on the routed netlists
check-xprop              23:45:30 under 1    XPROP PASS
check-flat-timing        23:45:30 30         four sessions pass
check-spares             23:46:00 9          SPARES PASS at both levels
lane-floorplan-check     23:46:09 2          pass, chains of 1,560 and 1,561 flops
top-floorplan-check      23:46:11 2          pass
top-final-crossbar       23:46:13 8          pass
======================== ======== ========== ==========================================

The layouts and figures equal those of the development build made from the
same commit before the run.

Timing
------

=========================== ============= ============= ==================
figure                      1.1 (r14)     1.2 (r16)     floor
=========================== ============= ============= ==================
lane setup at SS            +37.9 ps      +43.8 ps      +30 ps
lane hold at FF             +8.6 ps       +7.4 ps       +6 ps
top setup at SS             +53.6 ps      +64.1 ps      +30 ps
top hold at FF, func        +9.0 ps       +9.5 ps       +6 ps
top hold at FF, shift       +5.9 ps       +9.5 ps       +6 ps
flat setup at SS (func)     +37.8 ps      +48.2 ps      +30 ps
flat hold at FF, func       +8.7 ps       +9.1 ps       +6 ps
flat hold at FF, shift      not recorded  +9.3 ps       +6 ps
=========================== ============= ============= ==================

The top's shift-mode hold, +5.9 ps in 1.1, now meets the floor: the shift-hold
stage found nothing under its 9 ps margin on the router's extraction and the
layout changed around it, so sign-off reads +9.5 ps in both modes. The
lane's hold fell by 1.2 ps, still above the floor.

Spare cells and cells
---------------------

====================================== =========== ===========
figure                                 lane        top
====================================== =========== ===========
clusters                               26          26
spare cells                            364         364
share of the level's placed cells      1.29%       1.09%
largest distance to a cluster          14.2 um     34.7 um
spare flops within 30 um of the        -           24 core, 2
register file                                      register clock
placed cells                           28,210      33,322
====================================== =========== ===========

The whole design places 146,162 cells (4 x 28,210 + 33,322), 1,820 of them
spares, against 146,210 in 1.1. The top's own cells fell by 1,604 against
1.1, and its first global route ends 30 tracks over the routing reserve,
also after repair (1.1: 80 and 128). Hold cells on scan paths are 128 in the
lane and 266 in the top (``scripts/hold_cells.py``). The standard-cell power
of the block is 67.9 mW (``scripts/power_split.py``), and sign-off's power
of the top 359.2 mW.

Not checked in this run: DRC on more seeds than sign-off's own draw.
