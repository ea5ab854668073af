Release run of release 1.2 (r17)
================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` ran uninterrupted from a
fresh clone of commit 58ad615 (the commit that holds the figures of r16 in
``runs/signoff.csv``), with ``build/`` a link to a new, empty folder under
/var/cache. It took 4,995 s, with the first recording run of release 1.3
(r18, then r19) on the machine beside it::

    SIGNOFF PASS dce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS handsaw_dce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every step passed

The release bars add the ``record`` check, which compares the figures with
``runs/signoff.csv``. The lane's and the top's final DEF are byte for byte
those of r16, so every figure of r16 (``runs/r16_record_signoff.rst``)
stands for release 1.2.

======================== ======== ==========
step                     start    time (s)
======================== ======== ==========
lane-final               23:47:26 232
lane-views               23:51:18 12
lane-signoff-full        23:51:30 1,491
top-final                00:16:21 280
top-signoff-full         00:21:01 2,906
check-scan-final         01:09:27 29
check-xprop              01:09:56 under 1
check-flat-timing        01:09:56 28
check-spares             01:10:24 7
lane-floorplan-check     01:10:31 1
top-floorplan-check      01:10:32 2
top-final-crossbar       01:10:34 7
======================== ======== ==========
