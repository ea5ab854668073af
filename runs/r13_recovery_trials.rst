Area and power recovery: trials on the way to release 1.1 (r13)
================================================================

Release 1.0 (r12) placed 148,373 cells against 114,910 synthesized, and its
standard cells drew 67.9 mW of the 359.2 mW that sign-off reads. This record
covers the flow trials that led to the settings of release 1.1. Each trial ran
the flow from the stage it changed, in a build of its own at THREADS=4. The
figures are the flow's own: setup at SS and hold at FF on extracted wires
from the final stage, global-route overflow from the router's GRT-9010 lines
(tracks over the reserve at the first route and after repair), cell counts
from ``scripts/cell_growth.py`` and hold-repair cells on scan paths from
``scripts/hold_cells.py``. Where a trial also ran parts of the sign-off
command (``--only``), that is said. The signed-off figures of 1.1 are those
of r14 and r15.

What 1.0 spent
--------------

``scripts/power_split.py`` on the sign-off tables of r12 (lane four times,
top once) puts the standard cells at 67.893 mW: clock tree 16.326, registers
28.388 and logic 23.179 mW, of which hold-repair cells draw 3.974 mW and
setup repeaters 4.274 mW. Leakage of all cells at TT is 0.166 mW, so the
leakage stage was judged at SS 100 C. The macros draw 291.3 mW, 56 mW of it
the sign-off command's fixed allowance for the SRAMs.

``scripts/hold_cells.py`` found fewer hold cells on scan paths than the plan
had assumed (half): 684 of the lane's 3,257 and 1,147 of the top's 3,175.
Nearly all of them sat on links between flops of different clock leaves.
Links between flops of one leaf needed a hold cell in 8 cases out of 3,955.

``scripts/crossbar_repeaters.py`` on the top of r12 lists 11,217 cells on
6,431 nets. Of the 7,824 setup repeaters, 6,048 were already there after the
timing-driven global placement; 3,824 nets shorter than 100 um carry 5,658
repeaters, and 2,013 buffered nets have 0.3 ns of slack or more at their
ends. The hub's request registers stand 62 um off the middle of their stage
on average, and every crossbar stage starts on an SDFHx1, the only scan flop
size that repair may use.

Lane trials
-----------

===== ======================================== ======= ======== ===== ======= ========================
trial change                                   setup   hold FF  hold  on scan placed cells
                                               SS ps   ps       cells paths
===== ======================================== ======= ======== ===== ======= ========================
r12   release 1.0                              17.2    6.7      3,257 684     28,588
L1    scan order after the tree, leakage stage 13.1    4.2      2,434 198
L2    L1, repair on extracted wires at 10 ps   13.1    11.2     2,715 390
L3    L1, the same repair at 7 ps              13.1    4.2      2,434 198     the repair read 8.5 ps:
                                                                              port budgets not read
                                                                              again
L4    L3 with the SDC read again first         13.2    10.5     2,592 259     158 buffers for one
                                                                              end 3 ps short
L5    L4, only missed ends padded              13.1    8.3      2,435 199     27,819
L6    L5 with BUFx4 and BUFx8 leaves           19.3    8.8      1,862 290     27,347
L7    L6 with 4 ps hold before routing         19.3    8.3      1,646 277     27,134
L8    L7 with a setup margin of 10 ps          -2.2    7.4      2,476 193     27,967
L9    L7 with clock gates from 4 bits          stopped at the tree: skew 24 -> 57 ps, port
                                               registers 34.7 ps off the mean (limit 30)
c1    L5 with 4 ps hold before routing         14.5    8.8      2,423 180     27,821
===== ======================================== ======= ======== ===== ======= ========================

Parts of the sign-off command passed on L4 (``--only slack,electrical``:
setup +40.0, hold +9.9 ps), L5 (``--only power``: 76.375 mW), L6 and L7
(``--only slack,electrical,power``, with clocks on L7: +41 and +9 ps at
76.032 mW, +49 and +8 ps at 75.956 mW) and c1 (``--only
slack,electrical,clocks,power``: +38 and +9 ps at 76.338 mW), against 76.530
mW in r12. L7 drew the least, but every top built on its views had a tree 65 ps longer with over 100 ps of skew (below), so release 1.1
takes c1.

The scan order cut the lane's late links (capture flop clocked over 5 ps
after the launch flop at FF) from 179 to 29 and its changes of clock leaf
along the chains from 3,114 to 876, at 1% less link length. Each chain kept
its length, its ports and its end flops, and the routed netlists shift all
twenty chains (``check-scan-final``).

Top trials
----------

===== ==== =============================== ========= ====== ====== ====== ====== ===========
trial lane change                          overflow  setup  hold   rep.   on     placed
                                           first/    SS ps  cells  cells  scan   cells
                                           repaired
===== ==== =============================== ========= ====== ====== ====== ====== ===========
r12   r12  release 1.0                     27/34     74.0   3,175  7,824  1,147  34,021
a     L4   bank edges on gcells, nearest   223/211   6.2    5,318  7,958  360    36,540
xa    L4   floorplan of 1.0                208/236   69.1   2,752  7,724  285    33,913
xb    L4   bank edges on gcells, away from 93/93     49.5   4,551  7,400  382    35,218
           the hub
xc    L5   no scan order at the top        73/73     51.1   5,997  7,667  1,251  36,780
xd    L5   scan order at the top           24/24     57.2   6,776  7,768  379    37,601
xe    L5   xb on the lane of L5            69/59     49.2   4,058  7,554  347    34,711
xf    L5   SDFHx2 to x4 allowed in repair  102/100   47.9   4,395  7,268  222    34,796
xh    L5   4 ps hold before routing        97/81     59.9   4,602  7,666  312    35,315
t2    L7   4 ps hold before routing        52/52     36.1   3,326  7,702  270    34,235
t3    L7   t2 with BUFx4/BUFx8 tree        219/291   49.6   3,270  7,804  531    34,311
t5    L7   t2 with macro clock trim        55/54     54.7   3,664  7,709  249    34,648
t6    L7   t5 with 10 ps hold              142/131   24.8   3,311  7,697  243    34,271
t7    L7   t6 without timing-driven        79/126    64.3   4,275  3,845  368    34,618
           global placement
w2    L7   t5 with setup margin 10 ps      66/61     57.6   3,040  7,703  226    33,966
c1    c1   10 ps hold, macro clock trim    80/128    51.7   3,927  7,623  274    34,919
c3    c1   c1 without timing-driven        407/618   55.7   5,782  4,366  406    36,544
           global placement
===== ==== =============================== ========= ====== ====== ====== ====== ===========

Trials a, xa and xb ran before the routed repair padded only missed ends.
Every other trial had it.

Findings:

* The scan order after the tree took the top's hold cells on scan paths from
  1,147 (and 1,251 in trial xc, without it) to 222 to 382, and its link length
  from 26.3 to 15.7 mm.
* Putting the fourth bank's east edge on a gcell boundary did not remove the
  overflow. Moved 0.12 um towards the hub (trial a) it left the gcell column
  over the bank edge fully blocked, and global routing ended 211 tracks over;
  moved 1.03 um away (xb, xe) it ended 93 and 59 tracks over. On the floorplan
  of 1.0, trials that differ only in the lane's views or in hold margins ended
  anywhere from 24 to 236 tracks over, so the remainder follows the placement
  more than the bank edge. The floorplan of 1.0 stays.
* Without timing-driven global placement the top needed half the repeaters
  (t7: 3,845 against 7,697), which confirms that most of 1.0's repeaters came
  from the placer's own repair. Its tree had 130 ps of skew, hold repair added
  1,000 cells, and on another lane (c3) the global route overflowed by 618
  tracks, so it was not taken.
* Allowing SDFHx2 to x4 in repair (xf) removed only 500 repeaters.
* With 4 ps of hold before routing at the top (t5), sign-off (``--only
  slack,electrical,clocks``) failed hold in shift mode by 12.4 ps on the
  AXI-Lite inputs (``s_axil_bready`` into ``s_axil_bvalid``), since the flow
  times the functional SDC only, failed one slew by 5 ps, and failed the port
  registers' clock skew by 0.1 ps. The top keeps 10 ps.
* The lanes' clock pins are fed from tree nets that lie 20 to 40 ps apart, and
  one lane came 38.6 ps before its aim (t2). A macro more than 8 ps early now
  takes a delay buffer ahead of its clock buffer, kept only where it brings
  the macro nearer its aim.
* On c1, sign-off (``--only slack,electrical,clocks``) passed slack and found
  11 pins up to 86 ps over the 320 ps slew limit at SS. The leakage stage had
  swapped inverters that drive long wires to bank inputs to RVT. The stage
  now takes back any swap that takes a pin of the cell's nets over the slew
  aim (the limit less the repair margin).

* On the chosen flow, sign-off (``--only slack,electrical,clocks``) read the
  top's worst hold in shift mode at FF: +5.9 ps on ``s_axil_wdata[6]`` into
  ``u_axil_slave.write_data[6]``, with the routed repair's margin at 7 ps and
  again at 9 ps. In shift mode the AXI-Lite inputs are launched against the
  mean clock of the core's port registers but captured behind the
  register-clock gate, about 35 ps later at FF, and the flow repairs hold in
  the functional mode only. Functional hold rose from +8.1 to +9.0 ps with
  the 9 ps margin, which stays.

What was not tried
------------------

Moving the hub's request registers to the middle of their stages, gating more
of the lane's flops with a tree that balances gated and free branches, routing
named crossbar nets on M6 and M7, and a hold repair of the routed top under
the shift-mode constraints were not tried. No trial changed the RTL.
