Runs
====

One row for each run that decided something. Setup WNS and TNS are at SS with
5% OCV and 28 ps uncertainty, hold at FF; "placed" figures use ideal clocks
and estimated wires, "routed" figures extracted wires. Areas are placed cells
and utilization of the core. A dash means the stage did not produce the
figure. The records beside this file give the paths, the cause and the fix.

==== ========================== ============ ========== ========= ========= ======== ======== =====================
run  level and change           stage        WNS (ps)   TNS (ps)  hold (ps) overflow router   area
                                                                                      markers
==== ========================== ============ ========== ========= ========= ======== ======== =====================
r01  lane, first flow           placed       -109.8     -24,856   -6.6      -        -        23,927 cells, 54.9%
r02  lane, synthesis margin,    placed       +54.2      0         -6.8      -        -        25,442 cells, 55.5%
     16-bit clock gates, repair
r03  top, first flow with       placed       +27.6      0         -6.8      -        -        21,469 cells, 55.8%
     register fences
r04  lane, clock tree and       routed       +49.9      0         +8.6      9 edges  8        28,525 cells, 60.8%
     routing
r05  lane, SRAM pairs on the    routed       +54.4      0         +8.7      3 edges  0        28,370 cells, 61.9%
     pin grid, port buffers
r06  top, clock tree and        routed       +51.4      0         +13.4     296      0        37,473 cells, 75%
     routing                                                                 edges
r07  lane, signals from M2      sign-off     +41.4      0         +6.7      3 edges  0        SIGNOFF PASS,
                                                                                               4,573 um2 of cells
r08  top, stepped hub fences,   routed       +60.7      0         +14.0     855      0        35,768 cells, 75%
     GDS merge without                                                       edges
     duplicate cells
r09  top, M7 straps at 5.4 um   sign-off     +20.1      0         +6.5      5,050    0        36,738 cells,
     for the lanes' current                                                 tracks            IR 1.16%
r10  top, M7 thinned over the   routed       +74.0      0         +12.6     34       0        34,021 cells
     band, none over the hub,   (flow)                                      tracks
     hold margin 10 ps
r11  both levels, first clean   sign-off     lane +41.4 0         lane +6.7 34       0        SIGNOFF PASS
     make signoff, recording                 top +80.6            top +12.4 tracks            at both levels
r12  both levels, clean make    sign-off     lane +41.4 0         lane +6.7 34       0        SIGNOFF PASS
     signoff with the release                top +80.6            top +12.4 tracks            at both levels
     bars (release 1.0)
r13  both levels, trials of     routed       lane +14.5 0         lane +8.8 24 to    0        lane 27,821 cells,
     release 1.1: scan order,   (flow)       top +51.7            top +7.0  236               top 34,919 (c1)
     leakage stage, hold on                                                 tracks
     extracted wires
r14  both levels, clean make    sign-off     lane +37.9 0         lane +8.6 128      0        SIGNOFF PASS,
     signoff, recording                      top +53.6            top +5.9  tracks            146,210 cells
     (release 1.1)
r15  both levels, clean make    sign-off     lane +37.9 0         lane +8.6 128      0        SIGNOFF PASS
     signoff with the release                top +53.6            top +5.9  tracks            at both levels
     bars (release 1.1)
r16  both levels, spare cells,  sign-off     lane +43.8 0         lane +7.4 30       0        SIGNOFF PASS,
     shift-mode hold repair,                 top +64.1            top +9.5  tracks            146,162 cells
     recording (release 1.2)
r17  both levels, clean make    sign-off     lane +43.8 0         lane +7.4 30       0        SIGNOFF PASS
     signoff with the release                top +64.1            top +9.5  tracks            at both levels
     bars (release 1.2)
r18  lane, base top, changed    sign-off     lane +43.8 -         lane +7.4 30       0        lane PASS; changed
     top, recording (release    (failed)                                    tracks            top's sign-off found
     1.3)                                                                                     no design file
r19  lane, base top, changed    sign-off     lane +43.8 0         lane +7.4 30       0        SIGNOFF PASS, 0
     top, recording (release                 top +64.1            top +9.5  tracks            cells added, 71
     1.3)                                                                                     nets rerouted
r20  lane, base top, changed    sign-off     -          -         -         -        -        stopped: disk full
     top, release bars (1.3)    (failed)                                                      during the lane's
                                                                                              sign-off
r21  lane, base top, changed    sign-off     lane +43.8 0         lane +7.4 30       0        SIGNOFF PASS
     top, release bars (1.3)                 top +64.1            top +9.5  tracks            for the lane and
                                                                                              the changed top
r22  the 1.1875 GHz grade in    sign-off     lane +30.1 0         lane +8.8 187      0        all checks pass but
     the development build      (failed)     top +22.2            top +8.0  tracks            the lane's bench and
                                                                                              power: the bench ran
                                                                                              941 ps
r23  the 1.1875 GHz grade,      sign-off     lane +30.1 0         lane +8.8 187      0        SIGNOFF PASS at both
     recording (release 1.4)                 top +22.2            top +8.0  tracks            levels, 147,928 cells
r24  the 1.1875 GHz grade,      sign-off     lane +30.1 0         lane +8.8 187      0        SIGNOFF PASS at both
     release bars (1.4)                      top +22.2            top +8.0  tracks            levels, same DEFs as
                                                                                              r23
r25  the eight-stage derivative sign-off     lane +24.0 0         lane      510      0        SIGNOFF PASS at both
     (release 1.5), first full               top +33.6            +10.2     tracks            levels, 142,815 cells
     pass, recording                                              top +10.2
r26  the derivative, no hold    sign-off     lane +24.0 0         lane      489      0        SIGNOFF PASS at both
     repair on the top's global              top +54.8            +10.2     tracks            levels, 141,146 cells,
     route estimate, recording                                    top +8.4                    3,083 hold cells in
                                                                                              the top (r25: 4,752)
r27  the derivative's lane      sign-off     lane +49.1 0         lane +9.0 57       0        lane PASS; top FAIL
     with SRAM-input hold at    (failed)     top +63.7            top +8.3  tracks            on one port
     global route, recording                                                                  register's clock
                                                                                              skew; 134,629 cells
r28  the derivative's top with  sign-off     lane +49.1 0         lane +9.0 46       0        SIGNOFF PASS at both
     late clock gates moved up               top +61.6            top +8.4  tracks            levels, 134,524 cells
     the tree, recording
r29  the derivative, clean make sign-off     lane +49.1 0         lane +9.0 46       0        SIGNOFF PASS at both
     signoff with the release                top +61.6            top +8.4  tracks            levels, same DEFs as
     bars (release 1.5); trials                                                               r28; trials: top
     t1 to t3 of the top's                                                                    +62.7 / +7.7 ps, 90
     macro clocks                                                                             tracks (t3)
r30  the derivative, release    sign-off     lane +49.1 0         lane +9.0 46       0        SIGNOFF PASS at both
     run from a clean clone                  top +61.6            top +8.4  tracks            levels, same DEFs as
     (release 1.5); trial t4 of                                                               r28
     the hub gap
r31  1.3's layouts, timing and  sign-off     lane +43.8 0         lane +7.4 -        -        359.2 mW, 291.3 of it
     power again                (timing,     top +64.1            top +9.5                    in SRAMs
                                power)
r32  the low-power revision     sign-off     lane +22.0 0         lane      30       0        FAIL on record only;
     (release 1.6), first full               top +57.5            +10.9 top tracks            152.0 mW
     pass                                                         +8.3
r33  the revision, lane's       sign-off     lane +39.7 0         lane      22       0        SIGNOFF PASS at both
     routed setup margin,                    top +51.7            +10.9 top tracks            levels; flat hold
     recording                                                    +8.4                        -4.5 ps
r34  the revision, flat margins sign-off     lane +39.7 0         lane      22       0        SIGNOFF PASS at both
     in the top's repair and                 top +51.5            +10.9 top tracks            levels, every step;
     leakage, recording                                           +8.4                        152.6 mW, 143,491
                                                                                              cells
r35  the revision, release run  sign-off     lane +39.7 0         lane      22       0        SIGNOFF PASS at both
     from a clean clone                      top +51.5            +10.9 top tracks            levels, release bars,
     (release 1.6)                                                +8.4                        same DEFs as r34
r36  bank-pool repair, 1.2.1    sign-off     +62.4      0         +8.0      192      0        SIGNOFF PASS but
     top laid out again,                                                                      levels (no lane run
     development build                                                                        yet), power rerun
     1.3.1: revision 2 by       sign-off     +58.9      0         +8.0      (1.2.1)  0        as 1.2.1; frozen 17
     metal only on 1.2.1                                                                      items, 0 cells added
     1.4.1 top laid out again   sign-off     +42.9      0         +8.8      133      0        as 1.2.1; lanes'
                                                                                              clock check fails
     1.5.1 top laid out again   sign-off     +59.5      0         +9.1      672      0        as 1.2.1
     1.6.1 top laid out again   sign-off     see r40    see r40   see r40   103      0        clocks failed twice
                                                                                              (slew 62.8 ps at TT);
                                                                                              third layout in r40
r37  1.2.1 and 1.3.1, release   sign-off     as r36     0         as r36    192      0        SIGNOFF PASS, release
     run from a clean clone                                                                   bars, every step;
                                                                                              DEFs r36's
r38  1.4.1, release run         sign-off     as r36     0         as r36    133      0        SIGNOFF PASS, release
                                                                                              bars; the lanes'
                                                                                              clock check fails
r39  1.5.1, release run (the    sign-off     as r36     0         as r36    672      0        SIGNOFF PASS, release
     top's step resumed in                                                                    bars, every step;
     the same build)                                                                          DEFs r36's
r40  1.6.1, recording run from  sign-off     +61.1      0         +8.0      103      0        SIGNOFF PASS, every
     a clean clone                                                                            step, no release
                                                                                              bars; clock slew
                                                                                              48.2 ps
r42  releases' layouts with the sign-off     +64.1      0         +9.5      30       0        SIGNOFF PASS,
     bank-pool term after                                                                     recording, every
     routing, 1.2.1                                                                           step; 15 cells added
     1.3.1: revision 2 by       sign-off     +63.8      0         +9.5      (1.2.1)  0        as 1.2.1; frozen 17
     metal only on 1.2.1                                                                      items
     1.4.1                      sign-off     +22.1      0         +8.0      332      0        as 1.2.1; lanes'
                                                                                              clocks -3.9 to +0.7
     1.5.1                      sign-off     +61.6      0         +8.5      129      0        as 1.2.1
     1.6.1                      sign-off     +51.5      0         +8.4      72       0        as 1.2.1; flat hold
                                                                                              +8.3 ps
r44  1.6.1, release run from a  sign-off     +51.5      0         +8.4      72       0        SIGNOFF PASS, release
     clean clone                                                                              bars, every step
==== ========================== ============ ========== ========= ========= ======== ======== =====================

Overflow is the top's global route after repair, over the routing reserve
(from r09 on; earlier rows count edges). For r42 it is read from the route
stage's report after repair; the rows of 1.4 (r23, r24), 1.5 (r28 to r30)
and 1.6 (r34, r35) gave the router's count at the start of the repair's
route, whose reports after repair read 332, 129 and 72 on the same layouts
(``r42_release_layouts.rst``). Function runs that decided something
are recorded too: ``m01_model_fit.rst``
(the fit and the rounding of the plan) and ``b01_sustained_run.rst`` (the
dispatcher and the bank rotation).
