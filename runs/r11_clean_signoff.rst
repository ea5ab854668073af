First clean make signoff (r11)
==============================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran uninterrupted from a
fresh clone of commit d3651aa, with ``build/`` a link to a new, empty folder
under /var/cache. It rebuilt both levels from the RTL to GDS, ran the sign-off
command at each level and then the project's own checks, and wrote the
figures into ``runs/signoff.csv`` (committed as dd6c94b). It took 4,649 s::

    SIGNOFF PASS dce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS handsaw_dce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every step passed

The record check is not applicable in a recording run. The die-area goals
passed at both levels (lane 12,669.9 um2 against 12,670, top 89,639.6 against
89,640).

======================== ======== ========== ==================================
step                     start    time (s)   result
======================== ======== ========== ==================================
lane-final               05:54:10 87         synthesis to GDS
lane-views               05:55:37 14         abstract and three timing views
lane-signoff-full        05:55:51 1,392      SIGNOFF PASS
top-final                06:19:03 214        synthesis to assembled GDS
top-signoff-full         06:22:37 2,889      SIGNOFF PASS
check-scan-final         07:10:46 24         20 chains shift on routed netlists
check-xprop              07:11:10 under 1    XPROP PASS
check-flat-timing        07:11:10 21         four sessions pass
lane-floorplan-check     07:11:31 1          pass
top-floorplan-check      07:11:32 1          pass
top-final-crossbar       07:11:33 6          longest stage 146.6 um, pass
======================== ======== ========== ==================================

The lane's DEF is byte for byte that of r07, and the top's that of the last
full-flow run of r10, so the flow repeats exactly at a fixed thread count. The
top's DRC (2,883 s) and mutants (2,850 s) checks set its time.

Flat timing, both levels' routed netlists with each level's sign-off
parasitics::

    func setup SS      wns     52.2 ps  tns       0.0 ps  unannotated 411/158230 (0.26%)  PASS
    func hold FF       wns      8.7 ps  tns       0.0 ps  unannotated 411/158230 (0.26%)  PASS
    shift setup SS     wns   4525.1 ps  tns       0.0 ps  unannotated 411/158230 (0.26%)  PASS
    shift hold FF      wns      8.7 ps  tns       0.0 ps  unannotated 411/158230 (0.26%)  PASS

A failed attempt
----------------

A first attempt at commit 238ed94 was stopped during the lane's sign-off,
because CI on the same commit had already shown its design check failing::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/runs: 13 runs (at most 12)

A new bench run, ``grant_order``, had been added to kill two lane mutants,
and the sign-off command allows at most twelve runs. The scenario became the
second part of the ``lanes`` run (d3651aa), which still fails on both mutants
and passes on the RTL.

Worst paths
-----------

From each level's sign-off report, and from the flat sessions for the paths
that cross a lane's edge (``scripts/worst_paths.py``):

================ =============== ========= ============================================= ===========================
level            check           slack     start -> end                                  belongs to
================ =============== ========= ============================================= ===========================
lane             func setup SS   +41.4 ps  ``u_control.readout_user[25]`` ->             the last flop of chain 3
                                           ``scan_out[3]``                               and its 741 ps port budget
lane             func setup SS   +52.4 ps  ``u_multiplier.b_im_1[2]`` ->                 complex multiplier, low
                 (registers)               ``u_multiplier.ri_low[18]``                   partial product
lane             func hold FF    +6.7 ps   ``scan_in[2]`` ->                             scan input to the first
                                           ``u_subtractor.queue[7][33]/SI``              flop of chain 2
lane             shift setup SS  +4.61 ns  ``diff_ready`` ->                             subtractor credit count
                                           ``u_subtractor.credits_used[3]``
lane             shift hold FF   +6.7 ps   as func hold                                  scan input
top              func setup SS   +80.6 ps  ``u_difference_collect.tiles_out[1]`` ->       TILES_OUT counter carry
                                           ``tiles_out[31]``
top              func hold FF    +12.4 ps  ``u_bank1.read_data[42]`` ->                  bank 1 read register,
                                           ``u_bank1.read_data[74]/SI``                  scan path
top              shift setup SS  +4.53 ns  ``s_axil_aresetn`` ->                         AXI4-Lite slave
                                           ``u_axil_slave.read_address_held``
top              shift hold FF   +12.4 ps  as func hold                                  scan path
flat             func setup SS   +187.4 ps ``u_lane3 ... xbar_req_wdata[105]`` ->         lane request to hub
lane to hub                                ``u_crossbar.hub_wdata[1001]``
flat             func setup SS   +372.9 ps ``u_crossbar.return_data[45]`` ->             hub return to lane port
hub to lane                                ``u_lane0 ... response_data[45]``
flat             func hold FF    +92.0 ps  ``u_lane3 ... xbar_req_wdata[84]`` ->          lane request to hub
lane to hub                                ``u_crossbar.hub_wdata[852]``
flat             func hold FF    +35.4 ps  ``u_crossbar.return_data[367]`` ->            hub return to lane port
hub to lane                                ``u_lane2 ... response_data[111]``
================ =============== ========= ============================================= ===========================

The lane's setup is limited by the functional path from the last flop of a
scan chain to its ``scan_out`` port, which the top budgets at 741 ps outside
the lane; among its registers the complex multiplier's 16-bit partial product
is the longest logic. Next we would try lower-Vt cells on the cone ahead of
the scan-out port before touching the budget. The top's worst
setup path is the 32-bit TILES_OUT counter's carry, a register-to-register
path inside the difference collector with 80 ps in hand, so nothing on the
crossbar binds. Hold at both levels is set by scan paths (a scan input port,
and a QN to SI link in bank 1's read register). The router's repair aims at
10 ps on its own extraction, and sign-off reads a few picoseconds less. Ordering
the chains by clock leaf after the tree would give these paths room. The crossbar stages
across the lane edge have 187 ps of setup and 35 ps of hold or more, so the
lane boundary is not where either level is limited.
