r36 to r40: the bank-pool repair of every part
==============================================

The fault
---------

Run ``dr2`` of the locked bench gained two parts (the lock's copy, taken in
with the repair): after its 15,000-cycle m_spec stall the bench resets the
core and runs nine tiles with m_spec held 28,000 cycles from the first beat,
then resets the core again and runs ten tiles with a reference beat only
every 30 cycles (``ref_period``). On a clone of e3dd26d (release 1.6's
documents) with the new bench, sign-off's bench check of the base gave::

    FAIL  bench        14 of 15 items passed, 104 s
            fail run/test=dr2,seed=1: BENCH FAIL watchdog: no stream transfer for
            40000 cycles (pix tile 21 beat 0, ref tile 19 beat 2, diff tile 19
            beat 0, spec tile 19 beat 0)

Tile 19 is tile 7 after the first core reset: s_ref took two beats of its
reference and then held TREADY low for good, as the fault's description
says. The cause is in ``dce_bank_manager``: a test bank went to the next
tile in order from any free bank, and a test grant wins the bank that the
fill wants, while reference ``t`` can only go to bank ``(t + t/4) mod 8``.
Once tile ``k`` held the bank of a reference ``j <= k`` that had no bank yet,
reference ``j`` waited for a bank that would free only after tile ``k``'s
test spectrum left, which needed reference ``k``.

The repair (c54ee8b): the test grant also needs ``test_tile != ref_tile``,
so tile ``t`` gets a test bank only once the fill has taken a bank for
reference ``t``. The argument that the pool then cannot deadlock at any
pace of the streams is in ``doc/plan.rst`` (Crossbar and banks). With it,
sign-off's bench check passed all 15 runs on the base, the revision-2 copy,
the eight-stage copy and the low-power copy; ``dr2`` ran 196,412 cycles
and compared 31 tiles on both output streams.

The bank manager is in the top, which every part takes unpatched, so every
part's top is laid out again and no lane changes.

Layouts
-------

Development build at 4 threads (the low-power part at 8, as its release),
from c54ee8b and d6a4dc0. Every lane's final DEF is byte for byte its
release's (``sha256sum``)::

    dcc7bad88cb63fef64c446d5e1a17de43cefe7d4f8de4d030281c0622d2825e8  dce_lane (1.2 and 1.3)
    0eb9356a0dc07f1e72ebeac5571aa2ce17193e61fe8b8ca6a97a2e2bc100ffdd  dce_lane_1188 (1.4)
    8280a21fb18d62e54821b84d2ba90b2f3bfcf30291ad474368290cdd1cfa1876  dce_lane_c8 (1.5)
    ad1d70ccefa6cd360c5953a170e8aaa077392fe8d0067fc112da8f04fbae2b9e  dce_lane_lp (1.6)

and a clone of e3dd26d rebuilt the 1.2 top of release 1.2 byte for byte
(``5a175c0a``, global route 30 / 30 tracks over the reserve), so the tools
repeat and every difference below comes from the repair.

The tops at the flow's own final timing (SS setup, FF hold, functional mode)
and global route (tracks over the reserve at the first route and after the
repair's route, from the congestion reports; detailed routing ended with 0
markers in each):

============ ========= ========= ============== ============== =================
part         setup SS  hold FF   global route   release's      top's DEF (sha256)
                                 first / repair route
============ ========= ========= ============== ============== =================
1.2.1        +75.3 ps  +10.2 ps  160 / 192      30 / 30        cebe3dd3...
1.3.1        +53.0 ps  +10.3 ps  (1.2.1's)      (1.2's)        aa9f3dbe...
1.4.1        +35.2 ps  +9.1 ps   32 / 133       166 / 187      02c45d6c...
1.5.1        +54.8 ps  +9.0 ps   665 / 672      48 / 46        a9166cb6...
1.6.1        +65.2 ps  +9.6 ps   39 / 103       34 / 22        910bcbae...
============ ========= ========= ============== ============== =================

The overflow lies in the hub between the fourth and fifth bank, x = 100 to
160 um, y = 120 to 180 um, in each top, as in the releases; the netlist's
small change moved the placement enough to move it by these amounts.
In 1.5.1 it rings the edges of the hub's fences, most of it on the south
edge (``r36_congestion_c8.png``; the other tops' first routes are
``r36_congestion_12.png``, ``_1188`` and ``_lp``, from
``scripts/congestion_map.py``). Nothing was tuned for it in this repair.
The pictures of the tops are ``layout.png`` (1.3.1) and
``r36_layout_1188.png``, ``_c8`` and ``_lp``.

Revision 2 by metal only on the 1.2.1 top
-----------------------------------------

The scripted change of revision 2 (``eco/weak_fit.eco.tcl`` and
``flow/eco``) did not close on the new 1.2 top at first: one overlap in the
copied wiring, two scratch-route markers between held metal, the QN of
lane 1's ``tile_finished`` flop (also its scan link) run 93 um to its
inverter at 437 ps of slew, a spare output with no access point under held
metal, and the ERRORS[2] term joined at a read-OR input that ended at
-1.1 ps. d6a4dc0 mends each in the scripts (its message lists how); on the
1.2.1 top the stage restarted once, without ``spare_09_oai21``,
``spare_13_inv1`` and ``spare_14_inv0``, and then ended with 36 spares used
(6 flops, 5 OAI21, 2 AOI21, 4 NAND2, 3 NOR2, 12 inverters, 4 buffers), 81
nets changed (30 new, 27 that gained pins, 24 tie nets that lost them), 0
scratch markers, 0 wiring faults, 0 design-rule markers on the whole top,
and no slew, load or fanout violation. The wiring changed on M1 to M3 and V1
and V2; M4 and V3 only lose shapes, on 13 tie nets. Release 1.3 had used 30
spares and 71 nets.

Recording run r36
-----------------

r36 is the development build's sign-off of every changed top with
``--record``, at 3 or 4 threads beside the other parts' runs. A lane's
own run must pass before its top's power counts the lanes (sign-off's
levels check), so each lane was signed off in the development build as
well (``SIGNOFF PASS`` for ``dce_lane``, ``dce_lane_1188``, ``dce_lane_c8``
and ``dce_lane_lp``, with the lanes' recorded figures unchanged), and a
top whose full run came before its lane's renewed its power with
``--only power,levels --record``. Every check of every top passed but
levels in those full runs; the power reruns passed levels.

The first full run of the low-power top failed one check::

    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 62.795 ps (at most 60), spare_11_flop1/CLK; 2 of 7526 pins over

One leaf of the tree, ``clkbuf_leaf_87_clk`` (a BUFx8 driving 14 register
clock pins, two spare flops at its far end), came out at 74.1 ps at SS.
The leakage stage leaves clock cells alone; an LVT-to-SLVT swap of that
buffer, tried there, only took it from 63.5 to 61.3 ps at TT on the flow's
extraction. cb66617 adds ``flow/top/leaf_slew.tcl``, a routed hook of the
low-power part alone, which first took ``clkbuf_leaf_87_clk`` to a BUFx12f
(75.5 to 68.4 ps at SS on the flow's extraction); the second full run still
failed, at 62.736 ps at TT (69.2 ps at SS): the slew at the far end is the
wire's. 79acb05 makes the hook give the loads over its aim (66 ps at SS
after detailed routing) a buffer of their own at their centre, with every
other cell locked, and route both nets again, ahead of the routed repair:
the six such loads of ``clknet_leaf_87_clk`` (the two spare flops and the
read flags of banks 6 and 7) now see 43.1 ps at SS on the flow's
extraction. The third full run of the low-power top is the one recorded.

Figures of each top's full run (1.6.1: r40's top run, the development
build's third run having been stopped; power from the ``--only power,levels``
reruns where the full run came before its lane's). Timing in ps, power at the
workload, clock slew the worst register clock pin at TT::

    ===== ======== ======= ======= ===== ===== ======= ========== ========= ======= ============
    part  setup SS hold FF hold FF power IR    clock   placed     cell area mutants failed in
          func     func    shift   mW    drop  slew TT cells, top um2       caught  the full run
    ===== ======== ======= ======= ===== ===== ======= ========== ========= ======= ============
    1.2.1 +62.4    +8.0    +8.3    360.0 0.90% 39.8    35,291     5,410.3   93.3%   levels
    1.3.1 +58.9    +8.0    +8.1    360.0 0.90% 39.8    35,291     5,410.3   93.3%   levels
    1.4.1 +42.9    +8.8    +9.1    402.2 0.96% 47.6    33,203     5,206.0   93.3%   levels
    1.5.1 +59.5    +9.1    +9.1    350.2 0.70% 48.6    33,479     5,237.0   93.3%   levels
    1.6.1 +61.1    +8.0    +8.0    151.9 0.86% 48.2    32,663     5,172.9   93.3%   - (r40)
    ===== ======== ======= ======= ===== ===== ======= ========== ========= ======= ============

Flat timing of each part on its two levels' sign-off parasitics (``make
check-flat-timing``), worst slack:

========= ============ ============ ============ ============
part      func setup   func hold    shift setup  shift hold
          SS           FF           SS           FF
========= ============ ============ ============ ============
1.2.1     +49.5 ps     +9.4 ps      +4,506.9 ps  +9.4 ps
1.3.1     +49.5 ps     +9.4 ps      +4,496.9 ps  +9.4 ps
1.4.1     +29.7 ps     +9.1 ps      +4,528.7 ps  +9.1 ps
1.5.1     +32.4 ps     +8.3 ps      +4,504.9 ps  +9.0 ps
1.6.1     +48.0 ps     +3.0 ps      +4,492.8 ps  +3.5 ps
========= ============ ============ ============ ============

1.6.1's flat hold (r40, on its final layout; the second layout had read
+3.7 ps), +3.0 ps at ``m_spec_tdata[42]``, is under the revision's
floor of +6 ps: its top's flat margins (``flow/top/flat_margins.tcl``) ask
more hold of the difference stream's outputs and more setup of the
front-end bus, which r33 had missed, and not of the spectrum stream. It was
not mended in this release.

The 1.1875 GHz grade's check of the lanes' clocks (``make GRADE=1188
grade-check-lane-clocks``) fails on the 1.4.1 layout::

    u_lane0      6253 registers  mean   333.8  offset   +4.6  PASS
    u_lane1      6253 registers  mean   347.5  offset  +18.3  FAIL
    u_lane2      6253 registers  mean   328.8  offset   -0.4  PASS
    u_lane3      6253 registers  mean   333.2  offset   +4.0  PASS
    top          7357 registers  mean   329.2
    LANE CLOCKS FAIL

The tree stage already put u_lane1 +19.5 ps late at SS. The late lane
lands on the lane-to-hub stage, which keeps +77.7 ps flat; the grade's
top keeps its settings, and the miss stands.

The other project checks of each part on the development build passed:
spares, both floorplan checks, the crossbar wires and the threshold shares
of every part, the eight-stage part's pin table, and for 1.2.1 and 1.3.1
scan shift of all twenty chains and both four-state checks.

Release runs r37 to r40
-----------------------

Each is ``make signoff`` from a clean clone of its commit, with ``build/``
linked to a new, empty folder, run side by side with the others and with
the development build's last runs; r37 to r39 with ``SIGNOFF_FLAGS=--release``,
r40 with ``SIGNOFF_FLAGS=--record``, since the low-power top's third layout
came too late for a recording run ahead of a release run:

===== ======= ============================================ ======== ========
run   commit  make                                         threads  started
===== ======= ============================================ ======== ========
r37   622374a ``make signoff``; ``make top-signoff-full``  4        17:49
              in the same build once the changed top was
              laid out
r38   c0eef89 ``make signoff GRADE=1188``                  4        18:07
r39   dd71709 ``make signoff DERIVATIVE=c8``               4        18:43
r40   79acb05 ``make signoff DERIVATIVE=lp``,              8        19:58
              recording
===== ======= ============================================ ======== ========

Every final DEF of the release runs is byte for byte the development
build's (``sha256sum``)::

    cebe3dd32969000847e1c26b2f8db2a77b4589023e6af166420760a99e36edf1  1.2.1 top (r37, r38)
    aa9f3dbee429d2e413887f6378a0f2675118a9cdf8102b5c485d59f3bd6fb609  1.3.1 changed top (r37)
    02c45d6cc9b32ce106fcc55225b01dbbcb77137c376a579f9723eb51264b35c2  1.4.1 top (r38)
    a9166cb66adfa57d8e857617199a0142cd216db4a6426c3006857db7396045ab  1.5.1 top (r39)
    05883a4fa2d95462db1bd5d32126f075989ed29af41219dcb913b788156d24f7  1.6.1 top (r40; the development build's third layout)

and every lane's is its release's (listed under Layouts).

r37 (1.2.1 and 1.3.1) passed every step of ``make signoff`` (17:49 to
20:10 UTC) and ``make top-signoff-full`` in the same build (18:36 to
19:59)::

    SIGNOFF PASS dce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS handsaw_dce_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS handsaw_dce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    func setup SS      wns     49.5 ps  tns       0.0 ps  unannotated 1689/157988 (1.07%)  PASS
    func hold FF       wns      9.4 ps  tns       0.0 ps  unannotated 1689/157988 (1.07%)  PASS
    shift hold FF      wns      9.4 ps  tns       0.0 ps  unannotated 1689/157988 (1.07%)  PASS
    SCAN SHIFT PASS (lane, changed top, all twenty chains); XPROP PASS (base, revision 2)
    SPARES PASS; FLOORPLAN PASS; top floorplan: 54 checks passed, 0 failed; crossbar wires: PASS
    signoff: every step passed

Flat timing of 1.2.1 in the same build: +49.5 ps setup, +9.4 ps hold in
both modes. ``make handoff`` on r37's build gathered 20 views and
``MANIFEST`` into ``build/handoff`` (the 1.3.1 part's hand-off).

r38 (1.4.1) ran ``make signoff GRADE=1188`` from 18:07 to 20:54 UTC. Both
levels passed sign-off with the release bars, and every project step passed
but the grade's check of the lanes' clocks, as in r36::

    SIGNOFF PASS dce_lane_1188: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS handsaw_dce_1188: 31 passed; not applicable: antenna, rebuilt, faults
    func setup SS      wns     29.7 ps  tns       0.0 ps  unannotated 1718/157891 (1.09%)  PASS
    func hold FF       wns      9.1 ps  tns       0.0 ps  unannotated 1718/157891 (1.09%)  PASS
    shift hold FF      wns      9.1 ps  tns       0.0 ps  unannotated 1718/157891 (1.09%)  PASS
    u_lane1      6253 registers  mean   347.5  offset  +18.3  FAIL
    LANE CLOCKS FAIL
    signoff: failed: grade-check-lane-clocks

``make handoff GRADE=1188`` on r38's build gathered the grade's views into
``build/handoff_1188``.

r39 (1.5.1) ran ``make signoff DERIVATIVE=c8`` from 18:43 UTC. Its lane
passed sign-off with the release bars; then, at 19:58, a command meant to
stop a development run of the low-power top (``pkill -f`` on the name of the
sign-off target) also stopped r39's top sign-off and its ``make``. The
remaining steps ran from 20:03 in the same build, each as ``make
DERIVATIVE=c8 SIGNOFF_FLAGS=--release STEP`` in ``make signoff``'s order,
with no layout rebuilt (every stage's hash unchanged), and all passed::

    SIGNOFF PASS dce_lane_c8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS handsaw_dce_c8: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    func setup SS      wns     32.4 ps  tns       0.0 ps  unannotated 1662/143431 (1.16%)  PASS
    func hold FF       wns      8.3 ps  tns       0.0 ps  unannotated 1662/143431 (1.16%)  PASS
    shift hold FF      wns      9.0 ps  tns       0.0 ps  unannotated 1662/143431 (1.16%)  PASS
    SCAN SHIFT PASS; XPROP PASS; SPARES PASS; VT PASS; FLOORPLAN PASS
    top floorplan: 54 checks passed, 0 failed; crossbar wires: PASS
    PIN OFFSETS PASS: 10 groups match build/handsaw_dce_c8/final/handsaw_dce.def
    signoff: every step passed

``make handoff DERIVATIVE=c8`` on r39's build gathered 20 views and
``MANIFEST`` into ``build/handoff_c8``.

r40 (1.6.1) ran ``make signoff DERIVATIVE=lp SIGNOFF_FLAGS=--record`` at 8
threads from 19:58 to 21:33 UTC, with the 1.2.1 lane and top that its
frozen checks start from, and passed every step; its figures of the
low-power top are the ones in ``runs/signoff.csv`` (the lane's stay as
recorded)::

    SIGNOFF PASS dce_lane_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS handsaw_dce_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
    func setup SS      wns     48.0 ps  tns       0.0 ps  unannotated 1704/151453 (1.13%)  PASS
    func hold FF       wns      3.0 ps  tns       0.0 ps  unannotated 1704/151453 (1.13%)  PASS
    shift hold FF      wns      3.5 ps  tns       0.0 ps  unannotated 1704/151453 (1.13%)  PASS
    SCAN SHIFT PASS; XPROP PASS; SPARES PASS; VT PASS; FLOORPLAN PASS
    top floorplan: 54 checks passed, 0 failed; crossbar wires: PASS
    check-port-traces: every run passed and matched the reference
    signoff: every step passed

Sign-off's clock slew of the top is now 48.2 ps at TT (62.8 before the
leaf's buffer). No run of 1.6.1 applied the release bars. ``make handoff
DERIVATIVE=lp`` on r40's build gathered 20 views and ``MANIFEST`` into
``build/handoff_lp``.

r41 (1.6.1) ran ``make signoff DERIVATIVE=lp SIGNOFF_FLAGS=--release`` at 8
threads from a clean clone of fbac0ee, which holds r40's figures, from
21:34 to 22:57 UTC (port traces still running at 22:55), with nothing else on the machine, and passed
every step written below with the release bars; its DEFs are byte for
byte r40's::

    SIGNOFF PASS dce_lane_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS handsaw_dce_lp: 31 passed; not applicable: antenna, rebuilt, faults
    func setup SS  48.0 ps, func hold FF 3.0 ps, shift hold FF 3.5 ps: PASS (flat)
    SCAN SHIFT PASS; XPROP PASS; SPARES PASS; VT PASS; FLOORPLAN PASS
    top floorplan: 54 checks passed, 0 failed; crossbar wires: PASS

The last step, the port traces of the final netlists, was still running
when this record was written (it passed on the same DEFs in r40).

CI
--

On a clean checkout of 278434c with an empty HOME, ``.ci/run`` took 1,289 s,
13 steps passed and 0 failed, beside r38, r39 and r40 (16 threads of other
work): ``function-lane`` 542 s, ``ci-lp`` 490 s, ``ci-c8`` 893 s,
``ci-grade`` 423 s. It was not timed on an idle machine.

Not run
-------

* The grade's lane-clock miss and 1.6.1's flat hold under +6 ps were not
  mended; no layout trial was made for either.
* The deadlock argument was not proved by a tool, and no stream-timing
  search was run beyond the bench's runs.
* CI on an idle machine.
