Recording run of release 1.1 (r14)
===================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran uninterrupted from a
fresh clone of commit ebf375c, with ``build/`` a link to a new, empty folder
under /var/cache. It took 5,105 s and wrote ``runs/signoff.csv``::

    SIGNOFF PASS dce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS handsaw_dce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every step passed

======================== ======== ========== ==========================================
step                     start    time (s)   result
======================== ======== ========== ==========================================
lane-final               17:16:18 191        synthesis to GDS, with the leakage stage
lane-views               17:19:29 12         abstract and three timing views
lane-signoff-full        17:19:41 1,377      SIGNOFF PASS, recording
top-final                17:42:38 410        synthesis to assembled GDS
top-signoff-full         17:49:28 3,032      SIGNOFF PASS, recording
check-scan-final         18:40:00 35         20 chains shift on the routed netlists
check-xprop              18:40:35 under 1    XPROP PASS
check-flat-timing        18:40:35 35         four sessions pass
lane-floorplan-check     18:41:10 1          pass
top-floorplan-check      18:41:11 3          pass
top-final-crossbar       18:41:14 9          longest stage 145.9 um, pass
======================== ======== ========== ==========================================

The run took 18 minutes longer than r12, most of it in the top's sign-off,
since other runs (CI and flow trials) shared the machine for part of it.

Timing
------

=========================== ============= ============= ==================
figure                      1.0 (r12)     1.1 (r14)     floor of 1.1
=========================== ============= ============= ==================
lane setup at SS            +41.4 ps      +37.9 ps      +30 ps
lane hold at FF             +6.7 ps       +8.6 ps       +6 ps
top setup at SS             +80.6 ps      +53.6 ps      +30 ps
top hold at FF              +12.4 ps      +5.9 ps       +6 ps, missed
flat setup at SS (func)     +52.2 ps      +37.8 ps      +30 ps
flat hold at FF             +8.7 ps       +8.7 ps       +6 ps
=========================== ============= ============= ==================

The top's worst hold is in shift mode: ``s_axil_wdata[6]`` into
``u_axil_slave.write_data[6]`` at FF (functional mode +9.0 ps). In shift
mode the AXI-Lite inputs are launched against the mean clock of the core's
877 port registers (355.8 ps at SS) and captured behind the register-clock
gate, whose 92 registers now sit at 370.6 ps, 15 ps later (in 1.0, 3.3 ps
earlier). The flow repairs hold in the functional mode only, so the path
stays 0.1 ps under the floor (r13). The top's setup gave up 27 ps against
1.0. Its worst path is now the input ``m_spec_tready`` into the drain queue's
read pointer, a port path whose budget follows the mean clock of the port
registers, and the register sits early on the top's tree. The lane's worst
setup path is now inside the multiplier (+37.9 ps), and the lane's last flop
of chain 3 to ``scan_out[3]`` has +40.8 ps. No margin was traded on purpose:
the setup repair kept its 20 ps aim at both levels.

Cells
-----

================================ ============ ============ ============ ============
cells                            lane 1.0     lane 1.1     top 1.0      top 1.1
================================ ============ ============ ============ ============
synthesized                      23,357       23,357       21,482       21,728
removed by repair                -106         -139         -9           -8
setup repair (repeaters, logic)  +1,060       +1,149       +7,824       +7,627
hold repair                      +3,257       +2,423       +3,175       +3,934
of it on scan paths              684          180          1,147        274
port buffers                     +605         +605         +718         +713
clock tree                       +298         +298         +546         +689
slew, load, scan enable, other   +117         +128         +285         +243
placed                           28,588       27,821       34,021       34,926
================================ ============ ============ ============ ============

The whole design places 146,210 cells (4 x 27,821 + 34,926) against 148,373
in 1.0 and the target of 140,000. The top's own synthesis grew by 246 cells
on the lane's new timing views. Hold cells on functional paths at the top
rose from 2,024 to 3,652. The lanes' registers now fall 7 to 28 ps after the
top's mean at SS (1.0: 4 to 27 ps), and the register-clock domain 15 ps
after it.

Scan order
----------

Each chain kept its flops, its ports and its end flops. In the tree stage's
log (``scan:`` lines):

=============== ============ ============ ========== ==========================
level           link length  late links   leaf       hold cells on scan paths
                (um)         (over 5 ps)  changes    (final netlist)
=============== ============ ============ ========== ==========================
lane, before    9,515        179          3,114      684 (1.0)
lane, after     9,420        29           876        180
top, before     25,661       593          4,746      1,147 (1.0)
top, after      15,642       57           1,083      274
=============== ============ ============ ========== ==========================

Nearly all the remaining scan-path hold cells sit on links between flops of
different clock leaves (lane 175 of 180). ``check-scan-final`` shifted all
twenty chains of the routed netlists; the lengths are unchanged (123, 2,447,
2,448 and 2,448 at the top, 1,547 and three times 1,548 in each lane). The
equivalence checks of sign-off passed at both levels.

Leakage stage
-------------

The stage's own reports (``build/*/leakage/reports/7_leakage.*.rpt``), cell
leakage only, the macros' leakage unchanged:

======= ============ ============ ============ ============ ========================
level   TT before    TT after     SS 100 C     SS 100 C     SLVT share of cells
                                  before       after
======= ============ ============ ============ ============ ========================
lane    26.7 uW      15.1 uW      202.9 uW     128.7 uW     6.40% -> 3.08%
top     28.9 uW      16.9 uW      241.2 uW     163.7 uW     4.23% -> 0.94%
======= ============ ============ ============ ============ ========================

The lane swapped 925 cells from SLVT to LVT and 2,668 from LVT to RVT, the
top 1,149 and 2,201, and the top took 52 swaps back for slew. The stage
moved no level's worst setup by more than 0.1 ps, and the lane's worst hold
at FF rose from +8.2 to +8.8 ps on the router's extraction.

Power
-----

``scripts/power_split.py`` on the sign-off tables of r12 and r14, the lane
four times and the top once:

=========================== ========== ========== ==========
group, mW                   1.0 (r12)  1.1 (r14)  change
=========================== ========== ========== ==========
clock tree                  16.326     17.029     +0.703
registers                   28.388     28.351     -0.037
combinational               23.179     22.122     -1.057
of it hold cells            3.974      3.396      -0.578
of it setup repeaters       4.274      4.228      -0.046
standard cells              67.893     67.502     -0.391
macros                      291.311    291.303
sign-off power_mw (top)     359.203    358.804    -0.399
=========================== ========== ========== ==========

Each lane draws 76.338 mW (76.530 in 1.0), its cells 13.492 mW (13.682), and
the top's cells 13.534 mW (13.167). Leakage of all standard cells at TT fell
from 0.166 to 0.085 mW. The target of 64 mW was not reached: the clock tree
and the registers set 45.4 mW of the 67.5, and the top's tree, with 143 more
clock cells, drew 0.7 mW more than in 1.0.

Global routing
--------------

Global routing of the top ended 80 tracks over the reserve at the first
route and 128 after repair (1.0: 27 and 34), with 0 router markers after
detailed routing. The item stays in ``signoff/pending`` (r13).

Not judged by this run
----------------------

The DRC deck ran on its sampled windows only; runs with other seeds are in
r15. Paths and power through the SRAMs rest on their typical-only views.
