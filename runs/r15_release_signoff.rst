Release run of 1.1 (r15)
========================

``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` ran uninterrupted from a
fresh clone of commit 792b857 (release 1.1, the commit that records r14 in
``runs/signoff.csv``), with ``build/`` a link to a new, empty folder under
/var/cache. It took 5,688 s::

    SIGNOFF PASS dce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS handsaw_dce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every step passed

Both reports carry ``"release": true``, and the record check passed at both
levels against the figures that r14 wrote. The lane's and the top's DEFs are
byte for byte those of r14, so every figure of the r14 record holds for this
run (the GDS files differ only in the date of their header).

======================== ======== ========== ==========================================
step                     start    time (s)   result
======================== ======== ========== ==========================================
lane-final               18:48:17 184        synthesis to GDS, with the leakage stage
lane-views               18:51:21 11         abstract and three timing views
lane-signoff-full        18:51:32 1,779      SIGNOFF PASS, release
top-final                19:21:11 432        synthesis to assembled GDS
top-signoff-full         19:28:23 3,221      SIGNOFF PASS, release
check-scan-final         20:22:04 28         20 chains shift on the routed netlists
check-xprop              20:22:32 under 1    XPROP PASS
check-flat-timing        20:22:32 24         four sessions pass
lane-floorplan-check     20:22:56 1          pass
top-floorplan-check      20:22:57 2          pass
top-final-crossbar       20:22:59 6          longest stage 145.9 um, pass
======================== ======== ========== ==========================================

The six DRC runs below shared the machine with this run, which made it
about ten minutes longer than r14.

Flat timing::

    func setup SS      wns     37.8 ps  tns       0.0 ps  unannotated 467/156067 (0.30%)  PASS
    func hold FF       wns      8.7 ps  tns       0.0 ps  unannotated 467/156067 (0.30%)  PASS
    shift setup SS     wns   4491.0 ps  tns       0.0 ps  unannotated 467/156067 (0.30%)  PASS
    shift hold FF      wns      8.7 ps  tns       0.0 ps  unannotated 467/156067 (0.30%)  PASS

DRC on other windows
--------------------

The deck of the sign-off command checks a sample of windows of each die. On
the release layouts it ran three more times at each level with other seeds
(``signoff run ... --only drc --seed N``, N = 2, 3 and 4, each with its own
``--out``), side by side while this run went on. Every run passed with 0
violations:

========= ====== ======================== ======== ========================
level     seed   windows                  time (s) markers in stock rules,
                                                   not judged
========= ====== ======================== ======== ========================
lane      own    36 of 143                1,166    25,009 in 10 rules
lane      2      36 of 143                757      24,915 in 10 rules
lane      3      36 of 143                786      25,122 in 10 rules
lane      4      36 of 143                723      23,966 in 11 rules
top       own    184 of 918               3,025    155,439 in 12 rules
top       2      184 of 918               3,431    157,341 in 15 rules
top       3      184 of 918               3,439    154,246 in 15 rules
top       4      184 of 918               3,485    158,146 in 15 rules
========= ====== ======================== ======== ========================

``scripts/drc_windows.py`` places each run's windows on a grid of the die
from the shapes that each window clipped; ``r15_drc_windows.txt`` lists them.
The four draws together covered 78 of the lane's 143 windows and 387 of the
top's 918. About half of each top draw is shared with every other draw, so
more seeds add windows slowly. The lane's windows over the SRAM row hold few
shapes of their own, and some of them land in a neighbouring grid cell. No
violation was found, so nothing was fixed and the release run was not
repeated.

Hand-off
--------

``make handoff`` then ran in the same build and gathered 20 views and their
MANIFEST (``handoff: 20 files and build/handoff/MANIFEST``), each checked
against the files that its level's sign-off run read.

Not judged by this run
----------------------

The windows that no draw covered (65 of the lane's, 531 of the top's) were not
checked. Paths and power through the SRAMs rest on their typical-only views.
The top's hold in shift mode (+5.9 ps) is under the floor that release 1.1 set
itself, and the other targets of 1.1 that were missed are listed in
``signoff/pending`` and the README.
