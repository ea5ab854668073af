Release run: clean make signoff with the release bars (r12)
============================================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` ran uninterrupted from a
fresh clone of commit dd6c94b (release 1.0), with ``build/`` a link to a new,
empty folder under /var/cache. It took 4,029 s::

    SIGNOFF PASS dce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS handsaw_dce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every step passed

Both reports carry ``"release": true``, and the record check passed at both
levels against the figures that r11 wrote. The lane's and the top's DEFs are
byte for byte those of r11, so every figure and path of the r11 record holds
for this run. The die-area goals passed (lane 12,669.9 um2, top 89,639.6 um2).

======================== ======== ========== ==================================
step                     start    time (s)   result
======================== ======== ========== ==================================
lane-final               07:12:34 63         synthesis to GDS
lane-views               07:13:37 9          abstract and three timing views
lane-signoff-full        07:13:46 1,272      SIGNOFF PASS, release
top-final                07:34:58 165        synthesis to assembled GDS
top-signoff-full         07:37:43 2,470      SIGNOFF PASS, release
check-scan-final         08:18:53 22         20 chains shift on routed netlists
check-xprop              08:19:15 under 1    XPROP PASS
check-flat-timing        08:19:15 20         four sessions pass
lane-floorplan-check     08:19:35 1          pass
top-floorplan-check      08:19:36 2          pass
top-final-crossbar       08:19:38 5          longest stage 146.6 um, pass
======================== ======== ========== ==================================

Flat timing::

    func setup SS      wns     52.2 ps  tns       0.0 ps  unannotated 411/158230 (0.26%)  PASS
    func hold FF       wns      8.7 ps  tns       0.0 ps  unannotated 411/158230 (0.26%)  PASS
    shift setup SS     wns   4525.1 ps  tns       0.0 ps  unannotated 411/158230 (0.26%)  PASS
    shift hold FF      wns      8.7 ps  tns       0.0 ps  unannotated 411/158230 (0.26%)  PASS

``make handoff`` then ran in the same build and gathered 20 views and their
MANIFEST (``handoff: 20 files and build/handoff/MANIFEST``), each checked
against the files that its level's sign-off run read.

Not judged by this run: the DRC deck ran on 36 of 143 windows of the lane and
184 of 918 of the top; paths and power through the SRAMs use their
typical-only views and are estimates; global routing of the top still ends 34
tracks over its reserve (r10), which no check of the sign-off command reads.
