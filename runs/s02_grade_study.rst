s02: timing study of release 1.3 at 842 ps
==========================================

Before the first layout of the 1.1875 GHz grade, the routed databases of
release 1.3 (run r21: the lane and the changed top ``handsaw_dce_eco1``) were
timed at SS under constraints at 842 ps, on the parasitics that sign-off
extracted in r21. ``scripts/grade_study.tcl`` times each class of path in
one session: the lane alone (its netlist, its SPEF,
``constraints/dce_lane_1188.func.sdc`` with the provisional split of 419 ps
outside for every port, 375 ps for ``diff_ready`` and 663 ps for
``scan_out``), and both levels flat (the lane's netlist and SPEF under each
lane instance, ``constraints/handsaw_dce_1188.func.sdc``). Only setup at SS
was timed here: hold does not move with the period. The class tables are in
``s02/``, with the worst path of four classes.

Classes
-------

=========================== ========= ================================================ =====================================
class                       slack     worst path                                       fix it calls for
=========================== ========= ================================================ =====================================
lane: multiplier            -49.1 ps  ``ir_low[6]`` to ``im_sum[32]``                  threshold and sizing: RVT scan flop
                                                                                       (103 ps clock to QN), 11 of 20 cells
                                                                                       RVT or LVT; 33 ps of skew between
                                                                                       launch and capture
lane: fit divider           -41.1 ps  ``phase_1[0]`` to ``product_low[17]``            as the multiplier
lane: CORDIC                -35.6 ps  ``stage_z[6][0]`` to ``stage_z[7][17]``          as the multiplier
lane: address sequencing    +131.9 ps ``count[0]`` to ``state[0]``                     none
lane: control               +28.3 ps  ``stat_tiles[0]`` to ``stat_tiles[15]``          none
lane port: ``scan_out``     +2.8 ps   ``readout_user[25]`` to ``scan_out[3]``          budget: the lane uses 148 ps of the
                                                                                       period; it keeps 190 ps
lane port: ``xbar_`` out    +70.3 ps  ``xbar_req_wdata[120]``                          budget: the lane uses 325 ps; it
                                                                                       keeps 314 ps, the rest from a faster
                                                                                       flop and port buffer
lane port: ``xbar_`` in     +175.5 ps ``xbar_rsp_data[106]``                           none
lane port: ``pix_`` in/out  +146.7 /  ``pix_valid``, ``pix_ready``                     none
                            +173.3 ps
lane port: ``diff_`` in/out +12.7 /   ``diff_ready`` to ``credits_used[3]``,           threshold on the credit counter
                            +143.8 ps ``diff_data[29]``
flat: lane to hub           -16.3 ps  lane 3 ``xbar_req_wdata[107]`` to                the lanes' clock taps (the launching
                                      ``hub_wdata[491]``                               lane is clocked 86 ps after the hub
                                                                                       register), and LVT or SLVT for the
                                                                                       stage's RVT repeaters and muxes
flat: hub to lane           +239.6 ps ``return_data[3]`` to lane 0                     none
flat: ``scan_out``          +37.1 ps  lane 1 ``readout_user[25]`` to ``scan_out[11]``  none
flat: whole                 -49.5 ps  lane 1 CORDIC                                    the lane's register paths
top: registers              -29.1 ps  ``read_word[3]`` (register clock) to             synthesis at 842 ps and threshold:
                                      ``core_read[8]``                                 the register read path, launched
                                                                                       49 ps after the core registers
top: TILES_OUT carry        -17.0 ps  ``tiles_out[1]`` to ``tiles_out[31]``            synthesis at 842 ps and threshold
top: ``m_spec_tready``      +2.6 ps   into ``u_drain.u_queue.count[1]``                synthesis at 842 ps
top: ports in / out         -4.3 /    ``s_pix_tvalid`` to ``buffers_used[3][1]``,      synthesis at 842 ps
                            +27.6 ps  ``fe_out[39]``
register clock, into it     +159.6 ps ``scan_in[0]`` to ``write_strobe[1]``            none
register clock, out of it   -29.1 ps  as "top: registers"                              as "top: registers"
=========================== ========= ================================================ =====================================

The lanes' registers were clocked 19.7 to 38.2 ps after the top's registers
on the mean (``s02/flat_SS_lane_clocks.tsv``; the top's own clock-tree
report of r21 reads 31.5 to 50.3 ps from the lane's insertion delay).

What followed
-------------

* No class called for an RTL change: every class with a gap has a cell
  choice on its worst path that layout can still make (RVT flops and
  repeaters, RVT and LVT gates), and the top is synthesized again at 842 ps.
  The grade has no patch of its own.
* The lanes' port budgets were split again over 814 ps on these figures
  (doc/plan.rst, Release 1.4).
* The lanes' clock taps got an aim: the lanes' registers within -25 to
  +10 ps of the top's registers on the mean at SS, checked by
  ``make grade-check-lane-clocks GRADE=1188``.
* ``scripts/lane_clocks.py`` was seen to fail on these 1.3 figures: all four
  lanes lie outside that aim (+19.7 to +38.2 ps).

The study's worst paths here come from the r21 build, which the study does
not rebuild; ``make grade-check-lane-clocks GRADE=1188`` runs the same
classes on the grade's own sign-off data.
