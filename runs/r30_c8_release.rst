Floorplan trial t4 of the derivative's top, the overflow of the older tops, and the release run r30
===================================================================================================

Release 1.5's second step locks the derivative's frozen outlines into its
limits (``dce_lane_c8`` at most 12,111 um2, ``handsaw_dce_c8`` at most
86,546 um2) and asks for one floorplan change inside those outlines, aimed at
the cause of the top's global-route overflow that r29's record traced
(``r29_c8_release.rst``). This record gives that change as trial t4, the
cause of the overflow in the 1.2 top and the 1.1875 GHz top, and the release
run r30.

The overflow of r28, by area
----------------------------

``scripts/overflow_nets.py`` reads the router's congestion report and a DEF
of the same layout. It puts each gcell edge over the reserve in an area
(over the fourth bank, ``u_bank3``, within 2 um of its east edge; over the
rest of that bank; the hub's west part up to the lane channel; the middle
column under the lane channels; the hub's east part; over ``u_bank4``) and
classes the nets named on the edges at the bank's east edge and in the hub's
west part by where their cells lie. On r28's first global route (the report
``7_route.congestion.rpt`` with the tree stage's DEF, the route's input)::

    r28 first: 48 gcell edges over the reserve by 48 tracks
      u_bank3 x 88.56 to 105.28 um, hub to x 153.25 um, lane channel x 123.23 to 135.23 um
         25 tracks on   25 edges  over u_bank3, within 2 um of its east edge
         12 tracks on   12 edges  hub's west part (u_bank3 to the lane channel)
          8 tracks on    8 edges  hub's middle column (under the lane channels)
          3 tracks on    3 edges  hub's east part (the lane channel to u_bank4)
      477 nets named on the edges at u_bank3's east edge and in the hub's west part:
        210  in the hub and west of u_bank3
        164  in the hub only
         42  in the hub and a lane
         31  in the hub and over u_bank3's x span (strips)
         23  in the hub and on u_bank2's or u_bank3's pins
          7  other

(r29's record counted 176 of 325 nets on a hand-drawn window of x 98 to
112 um; the script's areas are wider and count 210 of 477.) The routed DEF
shows where the room is: across the middle of the bank (x = 97 and 101 um)
M6 carries about 40 wires in each 4 um of height, of the 62 tracks there,
evenly from y = 100 to 220 um. The tracks over the bank are not full; the
wires from the hub reach them at the rows where the hub's fences put their
drivers (the west request fence spans y = 147 to 187 um) and must spread
over the bank's 84 um height inside the hub's west column, among the hub's
own cells, where the vertical tracks are crowded too (the hub's south edge,
y = 120 to 130 um).

Trial t4: a routing gap between the hub and the banks beside it
---------------------------------------------------------------

Written down before the run (6dfa32b): give the wires room to turn before
the bank. ``TOP_HUB_GAP`` keeps a strip of that many um between the hub and
the fourth and fifth banks free of cells: a hard placement blockage as tall
as the banks plus their halo, with the rows under it cut, so that the hub's
wires can change layer and spread vertically there onto free M6 rows over
the bank and into the strips. The outline, the hub's 48 um, the end strips
and every pin stay; the gap is taken from the pairs' register channels
(``TOP_BANK_CHANNEL`` 10 to 8 um, the register fences then 30% and 37% full
against 24% and 29%), so the pairs move outward by 2 and 4 um. The hub's
request fences keep their place. With ``TOP_HUB_GAP`` at 0 (every part) the
floorplan and the fences are computed as before: the 1.2 top's and the
1.1875 GHz top's floorplan and global-place DEFs, rebuilt with the new
scripts, are byte for byte those built before them (Released parts, below).

t4 ran in the development build, a copy of r29's build folder, with
``TOP_BANK_CHANNEL=8 TOP_HUB_GAP=4`` on make's command line through global
routing, then in ``flow/derivative/c8.mk`` (uncommitted) through the final
stage, the top's sign-off run and the project's checks, at 8 threads. The
first attempt stopped in detailed placement on 638 taps and end caps under
the new blockage; 94d4644 cuts the rows under it.

=============================================== ================ ================
figure                                          r28              t4
=============================================== ================ ================
global route, first / after repair (router)     48 / 46 tracks   35 / 26 tracks
first route: at u_bank3's east edge / hub's     25 / 12 / 8      3 / 1 / 29
west part / middle column (tracks)
register channels; gap beside the hub           10 um; 0         8 um; 4 um
crossbar stages, longest (lane to hub, hub to   146.6, 130.9,    145.9, 126.7,
bank, bank to hub, hub to lane)                 133.9, 115.3 um  133.9, 115.1 um
lanes' registers against the top's mean at the  -7.9 to +20.1 ps -9.9 to -2.1 ps
tree stage, SS
hold cells of the tree stage                    1,880            3,429
setup at SS / hold at FF after the tree stage   +17.0 / +8.8 ps  +11.1 / +9.5 ps
routed setup / hold before the repair on        +62.2 / -7.9 ps  +72.9 / +0.0 ps
extracted wires
top's placed cells                              33,564           35,541
top's sign-off: setup func SS / hold func FF /  +61.6 / +8.5 /   +70.0 / +8.0 /
hold shift FF                                   +8.5 ps          +2.1 ps
flat: setup SS / hold func FF / hold shift FF   +32.4 / +8.4 /   +32.4 / +3.1 /
                                                +8.4 ps          -2.9 ps
=============================================== ================ ================

``t4_congestion.png`` is the map of t4's first global route, beside
``r28_congestion.png`` (both by ``scripts/congestion_map.py``): the
overflow at the fourth bank's east edge is gone (3 tracks, from 25), and
what is left lies on the middle column of the hub, where the return
registers of all eight banks stand (29 tracks, from 8). Detailed routing
ended with 0 markers.

The top's sign-off run in the development build passed every check but two:
``levels``, since a date rule had written the lane's GDS again with new time
stamps when the build folder met a fresh checkout (fa625bf keys it on
content now), and ``record``, whose figures moved with the layout. Its power
figure left out the lanes for the same reason, so no power of t4 is given
here. The project's checks passed (scan shift of all twenty chains, spares,
SLVT at 2.59% placed and 0.86% routed, both floorplan checks, the crossbar
stages and the pin table) except flat timing, which failed on hold:

* The tree stage built a different tree on the new placement. The lanes'
  clocks came to within 10 ps of the top's mean (r28: up to 20 ps late), and,
  as trials t1 and t2 found (``r29_c8_release.rst``), that cost the top
  hold cells: 3,429 in the tree stage against 1,880, 1,977 more placed cells
  in the top.
* The register clock's branch came 11.1 ps after the core clock's port
  registers at FF (r28: 5.2 ps). In the shift mode the AXI4-Lite inputs are
  launched against the shift clock's mean over all port registers and
  captured behind the register-clock gate, so their hold at FF fell to
  +2.1 ps at the top (``s_axil_awaddr[9]`` into
  ``u_axil_slave.write_word[7]``) and -2.9 ps flat, against the release's
  +6 ps. The flow's own shift-mode repair read those ends at 9.4 ps and
  more, above its 9 ps margin. Flat, the stream inputs in the functional
  mode came to +3.1 ps (``s_ref_tdata[111]`` into ``u_fill.pin_data``).
* t4b raised the top's hold margin on extracted wires to 15 ps (16 more
  hold cells): the top's sign-off slack run read +5.6 ps in the shift mode
  at FF and flat timing -8.5 ps, so a margin on the flow's estimate does not
  reach these ends; they need the tree itself to keep the register-clock
  branch and the port registers together, which is a second change.

t4 is therefore not taken: its global route ends 26 tracks over the reserve,
within the 30 of 1.2, but the release's hold target (+6 ps at FF in both
modes, at each level and flat) does not hold on it, and it adds 1,977 cells
to the top. ``TOP_HUB_GAP`` stays in the flow, unset in every part, and the
pending row ``handsaw_dce_c8_global_route`` keeps its cause with t4's
figures. What would be tried next: the gap with the tree's port-register
balance restored (the lanes kept late as in r28 and the register-clock
branch held to the core clock's port registers), judged at the tree stage
on hold before global routing.

The overflow of the older tops
------------------------------

The same script on the older tops' own congestion reports, each with the
tree stage's DEF that its first route read:

* The 1.2 top (``handsaw_dce``, rebuilt in the development build from the
  committed flow; 30 tracks over at the first route and after repair, as in
  r16): 14 of 30 tracks lie at the fourth bank's east edge and 2 in the
  hub's west part, 9 in the hub's east part and 5 in its middle column. Of
  the 160 nets named at the bank's edge and in the west part, 61 run from
  the hub to cells west of the bank and 49 stay in the hub. The hub's wires
  across the bank beside it account for about half of 1.2's overflow; the
  rest lies in the hub's east part, away from the fifth bank's edge.
* The 1.1875 GHz top (``handsaw_dce_1188``, rebuilt from a clean clone of
  e830b31 at 4 threads in a folder of its own: 166 tracks over at the first
  route and 187 after repair, the figures of r23): 60 of 164 tracks (the
  report's count) at the fourth bank's east edge and 40 in the hub's west
  part, 43 in the hub's east part, 19 in its middle column and 2 over the
  fifth bank. Of the 1,024 nets named at the bank's edge and in the west
  part, 355 run from the hub west of the bank and 423 stay in the hub. The
  same cause accounts for about 60% of its overflow; the hub's own nets,
  where r23 found the grade's repair putting its repeaters, weigh more than
  in the other tops.

Neither layout was changed.

Released parts
--------------

The changed scripts (``flow/top/floorplan.tcl``, ``flow/top/global_place.tcl``,
``flow/top/top.mk``) serve every top. With ``TOP_HUB_GAP`` at 0:

* the 1.2 top, rebuilt in the development build from 94d4644: floorplan and
  global-place DEFs byte for byte those built before the change, and the
  stages after them kept their inputs, so they did not run again;
* the 1.1875 GHz top in its own folder: built through global routing from
  e830b31 (before the change), then its floorplan, global-place and
  placement stages from 94d4644: byte for byte the same.

The 1.3 changed top is the 1.2 top's ECO and takes no top script. The DEFs of
r16/r17, r19/r21 and r23/r24 themselves are no longer on this machine and no
hash of them was committed, so no byte comparison with them was made here;
the grade's rebuild gave r23's global-route figures (166 and 187 tracks).
The final DEFs' SHA-256 sums are listed at the end of this record, so that a
later rebuild can be compared byte for byte.

Release run r30
---------------

t4 not being taken, the layouts did not change, so the release is one run
against the lock with the outlines in it. r30, ``make signoff DERIVATIVE=c8
THREADS=8 SIGNOFF_FLAGS=--release``, ran uninterrupted from a clean clone of
fa625bf (which holds r28's figures in ``runs/signoff.csv``, the locked
limits with the die-area goals, ``TOP_HUB_GAP`` unset, and the lane GDS's
content rule), with ``build/`` a link to a new, empty folder. It took
3,037 s (22:38:24 to 23:29:01); beside it ran only the 1.2 top's and the
1.3 changed top's stages after placement at 3 threads in the development
build, in its first five minutes, and short scripts::

    SIGNOFF PASS dce_lane_c8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS handsaw_dce_c8: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every step passed

Both levels' final DEFs are byte for byte those of r28 and r29, so every
figure of r28 stands (``r27_c8_closure.rst``). The ``record`` check passed
at both levels (18 and 21 items), and the die-area goals were met against
the locked outlines. Excerpts of the sign-off reports::

    dce_lane_c8     lock  files 0 of 54 locked files are missing or changed
    dce_lane_c8     goals die_area_um2 12111 (at most 12111)
    dce_lane_c8     slack setup/func/SS 0.049102 ns (at least 0), u_cordic.stage_second[5]$_DFF_P_/QN to u_cordic.stage_z[6][17]$_DFF_P_/D
    dce_lane_c8     slack hold/func/FF 0.009034 ns (at least 0), g_pixel[0].write_data[13]$_DFF_P_/QN to g_pixel[0].u_sram.u_macro/wd_in[13]
    dce_lane_c8     clocks port_skew/func/SS/clk_core 0.0097438 ns (at most 0.04705), 0 of 791 port registers over
    handsaw_dce_c8  goals die_area_um2 86545 (at most 86546)
    handsaw_dce_c8  slack setup/func/SS 0.061629 ns (at least 0), u_axil_slave.read_word[1]$_DFFE_PP_/QN to u_register_file.core_read[0]$_DFF_P_/D
    handsaw_dce_c8  slack hold/shift/FF 0.008463 ns (at least 0), u_bank4.request_wdata[118]$_DFFE_PP_/QN to u_bank4.request_addr[2]$_DFFE_PP_/SI
    handsaw_dce_c8  clocks port_skew/func/SS/clk_core 0.030505 ns (at most 0.04705), u_bank4.request_wdata[38]$_DFFE_PP_/CLK at 0.3868, mean 0.3563
    handsaw_dce_c8  drc deck ran 258 rules

The project's steps (``build/checks_c8``)::

    func setup SS      wns     32.4 ps  tns       0.0 ps  unannotated 1667/143518 (1.16%)  PASS
    func hold FF       wns      8.4 ps  tns       0.0 ps  unannotated 1667/143518 (1.16%)  PASS
    shift setup SS     wns   4490.4 ps  tns       0.0 ps  unannotated 1667/143518 (1.16%)  PASS
    shift hold FF      wns      8.4 ps  tns       0.0 ps  unannotated 1667/143518 (1.16%)  PASS
    dce_lane_c8     placed  23591  19067  3341  1183  5.01  PASS
    dce_lane_c8     routed  25240  22772  1704   764  3.03  PASS
    handsaw_dce_c8  placed  31748  29327  1330  1091  3.44  PASS
    handsaw_dce_c8  routed  33564  31379  1937   248  0.74  PASS
    SCAN SHIFT PASS (three runs: the lane's chains, the top's, all twenty)
    XPROP PASS
    SPARES PASS (both levels)
    FLOORPLAN PASS; top floorplan: 54 checks passed, 0 failed
    crossbar wires: PASS (longest stages 146.6, 130.9, 133.9, 115.3 um)
    PIN OFFSETS PASS: 10 groups match build/handsaw_dce_c8/final/handsaw_dce.def

The top's global route in r30, as in r28: 48 gcell edges over by 48 tracks
at the first route, 46 after repair.

======================================== ======== ==========
step                                     start    time (s)
======================================== ======== ==========
lane-final                               22:38:24 143
lane-views                               22:40:47 7
derivative-lane-signoff-full             22:40:54 768
top-final                                22:53:42 269
derivative-top-signoff-full              22:58:11 1,621
derivative-check-scan-final              23:25:12 25
derivative-check-xprop                   23:25:37 1
check-flat-timing                        23:25:38 17
check-spares                             23:25:55 6
derivative-check-vt                      23:26:01 2
lane-floorplan-check                     23:26:03 1
top-floorplan-check                      23:26:04 2
top-final-crossbar                       23:26:06 6
derivative-check-pins                    23:26:12 169
======================================== ======== ==========

Power and leakage (r30, the same as r28): ``scripts/power_split.py`` on the
two sign-off runs gives 59.5 mW of standard-cell power for the block at the
workload (4 x 11.508 mW in the lanes, 13.459 mW in the top), 291.3 mW of
SRAMs (typical-only views) and 350.8 mW in all. The leakage stages' reports
(SS libraries at 100 C) give 134.2 uW of standard-cell leakage in a lane and
159.8 uW in the top, 696.6 uW for the block against 752.4 uW in 1.2 (148.6
and 158.0).

``layout_c8.png`` and ``dce_lane_c8.png`` are r30's final pictures at half
size (``convert -resize 50%``), the same layouts as r28's.

Hand-off
--------

``make handoff DERIVATIVE=c8`` ran on r30's build (its clean clone of
fa625bf), into ``build/handoff_c8``: 20 files and ``MANIFEST``
(``sha256sum -c MANIFEST`` passes). Its head::

    # dce_lane: build/signoff/dce_lane_c8/report.json says PASS (report sha256 0ab4567a91dde82833fb9dbd9f62eccee4eea5b1eb9eef1fb96b120237837b30)
    # handsaw_dce: build/signoff/handsaw_dce_c8/report.json says PASS (report sha256 d432dcb5584c90dc4a6c18ba1afacf56dc70a86f17ec9201631593eebc2d43e4)
    048706e1fd61e760da446e5de2c7aea91a1d202a7d3a0bcd629cb410e18fbc5f  dce_lane/dce_lane.gds
    2e82d7ef2329bec1c939da8f493694e73e74f50136d2d6dbf11674c495ad19b9  handsaw_dce/handsaw_dce.gds

A second call with the lane's TT Liberty view moved away for a moment
stopped with ``handoff: 1 problems, nothing gathered`` and exit 1; it had
emptied ``build/handoff_c8`` first, so the hand-off was gathered again, as
above, once the file was back.

DEF hashes
----------

SHA-256 of the final DEFs built in this record's folders (``sha256sum``), for
byte comparisons of later rebuilds::

    dcc7bad88cb63fef64c446d5e1a17de43cefe7d4f8de4d030281c0622d2825e8  1.2 lane (dce_lane)
    5a175c0abcde58701f13fd1ea6f1c0a9bec448508d5cdd6da3f0bc59f26c34d6  1.2 top (handsaw_dce)
    0a3ca9b5bd75f2a72f541011e7fdde3905956acbb1f25e5197eb0dfc43ec97a2  1.3 changed top (handsaw_dce_eco1)
    0eb9356a0dc07f1e72ebeac5571aa2ce17193e61fe8b8ca6a97a2e2bc100ffdd  1.4 lane (dce_lane_1188)
    de901227eb4868788a4deb63cd4a48ca8219328f2703a2df4bce9b63210266b4  1.4 top (handsaw_dce_1188)
    8280a21fb18d62e54821b84d2ba90b2f3bfcf30291ad474368290cdd1cfa1876  1.5 lane (dce_lane_c8), r28 to r30
    d8134afd58c9ee92536e4147bd2a96ae19d44595a847062e18adeae8c182da1e  1.5 top (handsaw_dce_c8), r28 to r30

The 1.2 top's final DEF, rebuilt in the development build from fa625bf (its
route stage ran again, its settings having changed since), is byte for byte
the one that build held before. The 1.2 lane's is the development build's,
not rebuilt here; the 1.3 changed top was built from that 1.2 top.
