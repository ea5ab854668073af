Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in
it, working concrete cases through it. Each row gives the failing case that was
shown, its severity, the fix now in :doc:`plan` and :doc:`interface`, and the
testbench run (``+test=NAME`` of the top-level testbench) or flow run that
covers it. The status of each run is kept in the README's results table and in
``tb/pending`` and ``signoff/pending``.

First round
-----------

===== ======== ================================================== ================================================ ===========================
id    severity failing case                                       fix                                              covered by
===== ======== ================================================== ================================================ ===========================
DR-1  high     Buffer B reused on a schedule: with m_diff TREADY  B changes hands on release. The reference copy   bench ``dr1`` (TREADY low
               low for 100 cycles, 12 reference words land in B   starts once the readout has left B, and the band 2,048 cycles at the start
               before a pixel is read, and the bit-reversed       products wait for the copy.                      of a readout, every beat
               layout reaches bins 0 to 3 only after cycle 64.                                                     checked)
DR-2  high     With m_spec held for 15,000 cycles, four test      The next forward transform starts only once A is bench ``dr2`` (m_spec
               banks and four unclaimed references fill the       written to its test bank. References, claimed or TREADY low 15,000 cycles
               pool, and the next forward transform overwrote an  not, hold at most four banks. Test banks are     while s_ref fills; from a
               undrained test spectrum in A.                      granted in tile order, and only to a tile whose  core reset, m_spec held
                                                                  reference already has a bank.                    28,000 cycles, then a
                                                                                                                   reference beat every 30
                                                                                                                   cycles)
DR-3  high     The register clock's phase followed the release of The chip's divider drives ``reg_phase``, which   bench ``dr3``; timing in
               rst_n: on the wrong phase an AXI4-Lite input has   enables the register-clock gate. It is           func mode with the
               941 - 940 - 28 = -27 ps, and four subsystems can   registered at its pin, with no reset and a       ``reg_phase`` budget
                                                                  380 ps budget.
               pick different phases.
DR-4  high     rst_n alone stopped the register clock while the   The register clock runs through either reset.    bench ``reset_core``,
               master ran, so a write was lost with no BVALID;    Only s_axil_aresetn resets the register domain.  ``reset_reg``,
               with both resets the clear never acted.            Core-side registers answer SLVERR during a core  ``reset_both``
                                                                  reset. Each reset has a minimum length.
DR-5  medium   A uniform tile gives zero weight on every pair,    Below the weight floor an axis's shift is 0 and  bench ``dr5`` (model cases
               so the fit divided by zero; on noise the mean can  a flag is set. Both shifts are clamped to half a uniform 0 and 255, lines
               reach 16 pixels.                                   pixel before the ramp and TUSER.                 along x and y, noise)
DR-6  low      Eight-bit differences clipped: a black defect on   Four signed 16-bit differences a beat, 256 beats bench ``dr6_dr7``
               white (-255) saturated to -128.                    a tile.
DR-7  low      Block exponents had no storage, so a reference     One exponent register a bank, passed on ``job_`` bench ``dr6_dr7`` (reference
               exponent of 3 was lost and m_spec TUSER had no     at claim and returned at completion.             exponents other than the
               source.                                                                                             natural one, m_spec TUSER)
DR-8  low      Lane request to bank request was about 190 um      The spare register moved to the request side;    ``scripts/crossbar_wires.py``
               (lane 3 to bank 0), over the 150 um rule.          still six cycles for all 32 pairs.               on the placed top; bench
                                                                                                                   ``workload`` latency figures
===== ======== ================================================== ================================================ ===========================

Second round
------------

===== ======== ================================================== ================================================ ===========================
id    severity failing case                                       fix                                              covered by
===== ======== ================================================== ================================================ ===========================
R2-1  high     ``reg_phase`` did not say which core edge is the   ``reg_phase`` is high in the core cycle that     bench ``dr3`` (master clock
               master's. Driven as an ordinary enable, the master begins at the master's rising edge, so the gate  and ``reg_phase`` from one
               runs on odd edges and the block on even ones, with passes the master's next edge.                   divider model, independent
               1 ps left for an input.                                                                             of the design)
R2-2  high     A tile preloaded into a lane that is then disabled A tile is taken at its first accepted beat, with bench ``lanes``, and
               blocked all output, since later tiles wait for it  the configuration latched then. A disabled lane  ``reset_reg``
               in tile order.                                     finishes every taken tile, and the dispatcher
                                                                  starts no further tile in it.
R2-3  high     The top's IR-drop run had no load for the lanes,   The top's drop analysis loads each lane's supply the top's sign-off ``ir``
               about 40 mW of SRAM alone plus their logic, so the pins with that lane's own power from its         with 76.5 mW a lane: 2.44%
               top could pass 2% while the real drop is larger.   sign-off run under the sustained workload. The   at 10.8 um straps, 1.16%
                                                                  M7 straps stand every 5.4 um for that current.   at 5.4 um (runs r08, r09)
R2-4  high     After a core reset alone, sources that continue    rst_n aborts all four streams. After it both     bench ``reset_core``
               mid-tile leave pixels and references mispaired     sources restart at beat 0 of one tile, and the   (reset with 40 of 128 beats
               for good, with no error reported.                  sinks discard partial tiles.                     of a prefetched tile taken)
===== ======== ================================================== ================================================ ===========================

Changes after the review
------------------------

The reference model showed two faults in the reviewed arithmetic, which were
fixed in the plan before the lane's datapath was finished. Neither change has
had a review round of its own yet.

===== ======== ================================================== ================================================ ===========================
id    severity failing case                                       fix                                              covered by
===== ======== ================================================== ================================================ ===========================
M-1   high     On a blurred structured tile the cross-spectrum is Vector each of the 81 cross-spectrum values and  model test
               10,558 at DC and 19 to 142 next to it, so products take each pair's phase difference, weighted by   ``test_known_subpixel_shift``
               of neighbouring values rounded to zero: Wx = 38,   the smaller of the two magnitudes.               and every bench case
               both axes below the floor, a true shift of
               (+0.30, -0.20) px fitted as (0, 0).
M-2   medium   The butterfly's pre-shift rounded every scaled     Round the pre-shift half to even.                model test
               part down, and the inverse transform gathered the                                                   ``test_inverse_recovers_tile``
               bias into pixel 0: differences of 8 to 18 grey                                                      and every bench case
               levels at pixel 0 of every tile.
===== ======== ================================================== ================================================ ===========================

Review of the release 1.1 plan
------------------------------

The plan for release 1.1 (area and power recovery, :doc:`plan`, Release 1.1)
was reviewed before the flow changed. Each finding names the run that shows
the fix.

===== ======== ================================================== ================================================ ===========================
id    severity failing case                                       fix                                              covered by
===== ======== ================================================== ================================================ ===========================
DR-9  high     Ordering a whole chain by clock leaf moves its     Each chain keeps the first and last flops of     sign-off of both levels
               ends. The lane's worst setup path (last flop of    1.0; only the inside is reordered, after the     and flat timing in both
               chain 3 to ``scan_out[3]``) and worst hold path    tree, and the lane's views are written again     modes at SS and FF, and
               (``scan_in[2]`` to the first flop of chain 2) are  before the top is built on them.                 ``check-scan-final`` on all
               both chain ends, and a last flop 60 to 100 um from                                                  twenty chains (r14, r15)
               its pin breaks them.
DR-10 high     A strict sort by leaf arrival makes long QN-to-SI  The order keeps to short links: it prices a      link length and late links
               wires across the hub, whose edges are 91% used,    change of leaf and a late link in um of wire,    per chain in the tree
               and each such wire also loads a functional net.    turns a link round only where the capture flop   stage's log, global-route
                                                                  is clocked over 5 ps after the launch flop, and  overflow before and after
                                                                  may not lengthen the chains in all.              (r13, r14)
DR-11 medium   Moving crossbar stage nets to M5 to M7 loads the   No stage net was moved to another layer. The     ``scripts/crossbar_repeaters.py``
               layers that overflowed in r09, at the hub's        repeaters were listed by net and cause first,    on 1.0, global route of the
               edges.                                             and most were found to stand on short nets with  top after repair (r13, r14)
                                                                  slack, placed by the timing-driven placement.
DR-12 high     The power target of 348 mW assumed 56 mW of SRAM   The target is on standard-cell power, at most    ``scripts/power_split.py``
               power; sign-off puts 291.1 mW in the SRAMs, so     64 mW from 67.9 mW. The split by group and kind  on 1.0 (r13) and on 1.1
               348 mW needed 16% of all cell power, and leakage   was run on 1.0 first, and leakage is also        (r14), and each leakage
               at TT, where power is read, is small.              reported at SS 100 C.                            stage's report
DR-13 medium   The plan allowed setup down to +20 ps and hold     Floors of +30 ps setup and +6 ps hold at each    sign-off of both levels
               down to 0 at each level, which leaves nothing for  level and flat, every trade recorded.            and flat timing (r14, r15)
               the few ps that flat timing loses against a block
               alone.
===== ======== ================================================== ================================================ ===========================

Review of the release 1.2 and 1.3 plan
--------------------------------------

The plan for releases 1.2 and 1.3 (:doc:`plan`, Release 1.2 and Release 1.3)
was reviewed before the spare cells went in. Each finding names the run or
check that shows the fix.

===== ======== ================================================== ================================================ ===========================
id    severity failing case                                       fix                                              covered by
===== ======== ================================================== ================================================ ===========================
DR-14 high     Spare flops with their scan enable tied off and    Spare flops are stitched into their domain's     ``check-scan-final`` on all
               left out of the chains fail the project's own scan chains with D tied and SE on ``scan_en``, never  chains, and the lane's
               checks: the shift simulation fails on scan flops   as a chain's end, and the chains stay within one floorplan check, in the
               on no chain, and the lane's floorplan check on     flop of each other. No flop is dont_touch.       runs of 1.2 and 1.3
               chains that do not hold every flop.
DR-15 high     The planned mix could not build WEAK_FIT. The      Ten spare flops stand on a ring round the        ``check-spares`` (spare
               clear of ERRORS is registered on the register      register file, two of them on the register       flops within 30 um of the
               clock and a lane's finished tile is seen one cycle clock, and every cluster holds two hold-delay    register file by clock),
               after its end, so the change needs a               cells.                                           and the 1.3 record: spares
               register-clock flop and about five core flops near                                                  used and the new registers'
               the register file, and every planned spare flop                                                     timing
               was on the core tree.
DR-16 high     Routing the patch by plain incremental routing     The changed nets alone are routed, with every    sign-off of
               moves neighbours' wires and clock trunks, and the  other net held as special wiring, and ``layers`` ``handsaw_dce_eco1``:
               frozen check holds the layers that ``layers``      names every layer that the patch leaves          frozen, with cells added,
               names, so a list of the layers the patch uses      unchanged.                                       removed and moved 0 and
               would fail or freeze too little.                                                                    nets rerouted recorded
DR-17 medium   A 40 um spare distance over the whole top cannot   The top's distance is measured over the bank     ``check-spares`` on 1.2,
               be met: the channels between lanes hold port       band's rows. In this floorplan they hold every   and the top's floorplan
               buffers and repeaters up to a lane's height from   standard cell of the top, since the channels     check
               the bank band.                                     between the lanes have no rows.
DR-18 medium   CI took 1,031 s of its 20-minute aim in 1.1. A     CI runs the bench of both copies, and mutants    the time of ``.ci/run`` on
               second top-level bench with mutants and coverage   and coverage on the patched copy in place of the a clean checkout
               on the patched copy would overrun it.              base's.
===== ======== ================================================== ================================================ ===========================

Review of the release 1.4 plan
------------------------------

The plan for release 1.4 (:doc:`plan`, Release 1.4) was reviewed before the
first layout of the grade. Each finding names the run or check that shows the
fix.

===== ======== ================================================== ================================================ ===========================
id    severity failing case                                       fix                                              covered by
===== ======== ================================================== ================================================ ===========================
DR-19 high     The lane's floorplan sets the core from the        The grade's lane is laid out from the 1.2 lane's ``lane-floorplan-check``
               synthesized netlist at 54%, and the top takes its  synthesized netlist in the 1.2 outline at 54%    on the grade's build; the
               width from the lane's abstract. A lane             (``LANE_NETLIST``); the layout makes up the      top's ``frozen`` (outline,
               synthesized for 842 ps grows both outlines, which  synthesis margin. Its floorplan and grid come    pins, pin order) and both
               fails the frozen outline and both die-area goals.  out byte for byte those of 1.2.                  die-area goals, in the
                                                                                                                   grade's sign-off (r23)
DR-20 high     Every register path loses 99 ps at 842 ps: the     The 1.3 layouts were timed at 842 ps first       flat timing at SS and FF in
               TILES_OUT carry and the flat lane-to-hub stage end (s02), the lanes' crossings split again over     both modes
               near -17 ps, the lanes' registers are clocked 31   814 ps, and the lanes' clock taps got an aim of  (``check-flat-timing``), the
               to 50 ps after the top's, and the lane's           -25 to +10 ps against the top's registers. Each  classes of the study and the
               ``scan_out`` path fails; the rule for RTL changes  lane's clock buffer hangs from a root buffer of  lanes' clock arrival
               named only register paths.                         its own. Lane pins may move where a report       (``grade-check-lane-clocks``)
                                                                  shows it; none had to.                           in the grade's sign-off (r23)
DR-21 medium   A timing patch of 1.4 applied to the revision-2    The grade has a copy of its own                  ``make signoff`` of 1.3 with
               copy would break the 1.3 sign-off, and a lane      (``build/handsaw_dce_1188/src``): revision 2's   the grade's patch in the
               patch would fail its levels check.                 patches, then its own. Its own patch fixes the   tree: the 1.2 and 1.3 DEFs
                                                                  bench's clock period (bench only); there is no   byte for byte those of r21
                                                                  RTL patch.                                       (dev build); the record
                                                                                                                   runs' comparison
DR-22 medium   CI took 1,036 s of its 20 minutes, and two more    The grade's early checks run on the 1.2 lane's   the time of ``.ci/run`` on
               levels with their early sign-off would overrun     netlist and the grade's synthesis; the           a clean checkout: 836 s
               it.                                                revision-2 copy's mutants and coverage serve     at 8 threads (aa5d21f)
                                                                  both grades, since their RTL is the same.
===== ======== ================================================== ================================================ ===========================

Review of the release 1.5 plan
------------------------------

The plan for release 1.5 (:doc:`plan`, Release 1.5) was reviewed before the
derivative's first layout. Each finding names the run or check that shows
the fix.

===== ======== ================================================== ================================================ ===========================
id    severity failing case                                       fix                                              covered by
===== ======== ================================================== ================================================ ===========================
DR-23 high     CI took 836 s of its 1,200 s on a clean checkout   The eight-stage copy holds revision 2 as well,   the time of ``.ci/run`` on
               of 1.4, 164 s of it in the grade's checks. The     so its mutants and coverage take the place of    a clean checkout:
               derivative needs a lane synthesis, early checks    the revision-2 copy's in CI (``ci-c8``), whose   498 s (9bf4f68), 490 s (0082012) and 472 s (fa9af1a, release 1.5), three groups side by side (one after another 920 s on 2745111 and 1,410 s on 6212c09), with the
               on two new levels and mutants and coverage of its  bench still runs. The base lane's mutants stay   mutants of the base lane
               own, and one more campaign had overrun CI in 1.1   at 16 stages. The derivative's early checks run  and of the eight-stage
               (DR-18).                                           on its own synthesized netlists.                 top
DR-24 high     The requirements put the outline into the locked   Two steps, as for the base: the copy, its        both outlines derived in
               limits at RTL freeze, but the derivative's limits  synthesis, both outlines derived and a first     :doc:`plan` (Release 1.5);
               keep 1.2's die areas as ceilings, so about 540     full pass, then the RTL freeze, at which the     ``lane-floorplan-check``
               and 3,100 um2 would be held only by the project's  outlines join the limits; closure follows.       on the derivative's build
               floorplan check.                                                                                    (r25, r26); the die-area goals
                                                                                                                   in the locked limits, met in
                                                                                                                   the release run r30 (12,111
                                                                                                                   and 86,545 um2)
DR-25 medium   With the lane about 2.8 um narrower the channel    The front-end bus keeps its pitch, layer and     ``top-floorplan-check``
               moves west, so all 192 front-end pins would shift  bit order, centred on the channel, each          (pin sides and order, the
               by about 78 tracks, and the stream pins move with  ``fe_in`` pin above its ``fe_out`` pin. The      bus over the channel) and
               the shorter band. Neighbours built for 1.2 would   integration notes give every pin group's offset  ``derivative-check-pins``
               no longer meet the bus.                            from its 1.2 position.                           (the notes' table against
                                                                                                                   the routed DEF), r25, r26,
                                                                                                                   r30 (10 groups)
===== ======== ================================================== ================================================ ===========================

Review of the release 1.6 plan
------------------------------

The plan for release 1.6 (:doc:`plan`, Release 1.6) was reviewed before the
revision's RTL. Each finding names the run or check that shows the fix.

===== ======== ================================================== ================================================ ===========================
id    severity failing case                                       fix                                              covered by
===== ======== ================================================== ================================================ ===========================
DR-26 high     Gating the hub's request registers by their valid  The hub's request registers of the lane ports    the gated groups with their
               puts a gate's clock pin at the end of the flat     keep 1.3's clocking; the lane's gated request    enables' 1.3 slack (r31,
               lane-to-hub stage (+82.7 ps in 1.3); a gate's      register keeps their inputs quiet. A group is    ``lp-enable-slack``: least
               enable setup and the gated branch's insertion cost gated only where its enable's 1.3 slack covers   168 ps); flat setup of the
               65 to 115 ps, so the stage would end near -15 to   the gate's cost and the +30 ps floor, 145 ps in  lane-to-hub stage +84.2 ps
               -30 ps.                                            all.                                             on r34's layouts (no
                                                                                                                   crossbar stage is gated)
DR-27 medium   The cell target was 1.2's own count, 146,162; the  The target is 1.2's count plus the counted gates cells by kind against 1.2
               revision adds 80 SRAM gates, about 60 register     and buffers: at most 146,500 placed.             (r34, ``scripts/cell_growth
               gates, the SRAM gates' shift hold-off and leaf                                                      .py``): lane 27,226 with
               buffers, and removes nothing.                                                                       1,309 hold cells (2,496),
                                                                                                                   top 34,587 with 3,034
                                                                                                                   (2,193), block 143,491
DR-28 medium   CI stood near its bound after 1.4 and 1.5, and the CI adds the copy's bench, four-state check,      ``.ci/run`` on a clean
               copy brings two syntheses, early checks on two     early checks on its own netlists and port traces checkout of 2a18de9, empty
               levels, a bench and a campaign of mutants and      against 1.3 (``ci-lp``); its mutants and         HOME, nothing else running:
               coverage.                                          coverage would take the place of the base lane's 775 s, 13 steps passed
                                                                  16-stage campaign only past 1,200 s.             (``ci-lp`` 303 s)
DR-29 medium   An enable held at 1 reloads a register every       Register gates go through the clock-gate wrapper the copy's mutant draws in
               cycle, as 1.3 did, so no run can fail on it; a     with an existing valid as the enable, and the    r32 and r34 (lane 86.7% and
               cross-module phase enable may leave the sign-off's registers get no load condition; the internal-   85.0% by the design's own
               proof undecided, and a test of a stopped SRAM      clock test is dropped. A survivor gets a better  bench, top 28 of 30 and 18
               clock needs a probe inside the design.             test or is listed with its reason.               of 20): nine survivors
                                                                                                                   listed with reasons, one
                                                                                                                   (92) caught by a new lane
                                                                                                                   bench run
                                                                                                                   (:doc:`verification`,
                                                                                                                   Release 1.6)
===== ======== ================================================== ================================================ ===========================
