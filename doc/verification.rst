Verification
============

The reference model (``model/dce_model.py``) is a fixed-point model of the
lane in Python integers, bit-exact with :doc:`plan`. It writes the expected
streams of five cases into ``tests/cases/`` (``model/make_cases.py``), and the
top-level testbench compares every m_diff and m_spec beat with them. The
testbench was written from :doc:`plan` and :doc:`interface` without reading the
RTL.

Model
-----

``python3 -m pytest -q model`` checks the forward transform against
``numpy.fft.fft2``, the round trip through the inverse, both CORDIC modes
against floating point, the fit on a tile with a known shift of
(+0.30, -0.20) px (fitted as (+0.301, -0.201)), the weight floor on a blank
tile, the band's scan order, and that a corrupted case file is caught.

Testbench runs
--------------

Each run is ``+test=NAME +seed=1`` of ``handsaw_dce_tb``, in Verilator, as the
sign-off command runs it. On the base RTL they run 784,522 cycles in all,
``workload`` 286,442 and ``dr2`` 196,412 of them, and take under the 40 s
past which sign-off notes that gate-level runs and mutants slow down; on the
low-power copy they took 57 s and 59 s, and sign-off noted it.

=============== ================================================================
run             what it shows
=============== ================================================================
``workload``    the sustained run over all four lanes, three passes of the
                32-tile case; prints ``FIGURE tile_cycles``, ``cordic_stages``,
                ``read_latency_min`` and ``read_latency_max`` (all 32 lane-bank
                pairs must have been read)
``dr1``         m_diff TREADY low for 2,048 cycles at the start of a readout
``dr2``         m_spec TREADY low for 15,000 cycles while s_ref keeps filling;
                then, from a core reset, nine tiles with m_spec held 28,000
                cycles from the first beat, so that test spectra take every free
                bank, and from another core reset ten tiles with a reference
                beat only every 30 cycles (``ref_period``), so that the lanes
                ask for test banks before their references have banks; every
                tile must come out, in order
``dr3``         master clock and ``reg_phase`` from one divider model; AXI4-Lite
                outputs change only in step with the master's edges
``reset_core``  rst_n alone in mid-traffic and during a prefetch with 40 of 128
                beats taken; SLVERR on core-side registers; restart at a tile
``reset_reg``   s_axil_aresetn alone, also in the middle of a write; lanes finish
                their tiles and take no new one until enabled again
``reset_both``  both resets at their minimum lengths after random traffic, and
                released in each core cycle of a register-clock period
``dr5``         uniform 0 and 255, lines along x and y, noise; low flags
``dr6_dr7``     full-scale defects of both signs; reference exponents other than
                the natural one, up to 31, where every difference saturates
``malformed``   TLAST early, late and missing on both inputs; framing bits and
                their clear
``registers``   register map, strobes, DECERR, write before read, AW and W order
``lanes``       a lane disabled while it holds a taken and a preloaded tile;
                then, after both resets, lane 0 takes tiles 0 and 1 before
                lane 1 is enabled for tiles 2 and 3, so tile 2 waits for its
                test bank behind tile 1 until after its own inverse transform
=============== ================================================================

Revision 2 tests
~~~~~~~~~~~~~~~~

Revision 2 (release 1.3, :doc:`interface`, Revisions) adds seven tests to a
patched copy of the testbench (``eco/weak_fit.tb.patch``). The sign-off
command allows twelve runs, so ``+test=`` takes a list in the copy, and two
of its runs carry the new tests:
``+test=dr5,weak_fit_lanes,weak_fit_normal,weak_fit_same_cycle`` and
``+test=registers,weak_fit_id,weak_fit_clear,weak_fit_reset,weak_fit_reg_reset``.

========================= ==========================================================
test                      what it shows
========================= ==========================================================
``weak_fit_id``           ID reads 0x44434532 and ignores a write; ERRORS reads 0
                          after reset and after a write of all ones
``weak_fit_lanes``        each lane alone sets WEAK_FIT through ``dx_low`` (a line
                          tile of the fit's floor cases) and through ``dy_low``;
                          the bit reads 1 at the first ERRORS read after the
                          LANE_STATUS read that counts the tile, and clears
``weak_fit_normal``       eight tiles with neither flag over all four lanes leave
                          ERRORS at 0, then a uniform tile sets the bit
``weak_fit_clear``        writes of 0, of bit 2 without strobe 0 and of every
                          other bit leave it set; bits 0, 1 and 2 clear apart
``weak_fit_same_cycle``   a clear in the cycle of a new event leaves the bit set,
                          on every lane; one 32 cycles later clears it
``weak_fit_reset``        during a core reset ERRORS and LANE_STATUS answer
                          SLVERR and ID OKAY; after it ERRORS reads 0, and a weak
                          tile sets it again
========================= ==========================================================

All of them fail on the base RTL, on the ID, and pass on the patched copy with
the other runs. The same-cycle test works from the ports alone: it holds
m_diff TREADY low until the lane stalls, releases it at a chosen edge and
times the clear write from two constants measured once in a scratch copy
with probes inside the design (the last beat three edges after the release,
the clear eight core edges after the write). Each timed tile checks its own
release-to-last-beat count, but a change of depth in the difference
collection or the register write path would need the constants measured
again, and from the ports a set that wins in the clear's cycle looks the same
as a clear that wins with the set one cycle later. Whether a register-domain
reset alone touches the bit is not tested, since the specification does not
say. In the patched copy a failed check also ends the run with ``$error``.

A seventh test, ``weak_fit_reg_reset``, asserts the register reset right
behind the write that clears WEAK_FIT, lets a weak tile finish while the
register domain is held in reset, and expects the bit set after it. It runs
in the ``registers`` run.

The sign-off command's mutant draw on the patched copy placed one mutant in
the new logic, which was caught. Fourteen hand mutants of the new logic were
also run, one edit each in a copy of the patched RTL, against the two runs
that hold the new tests. Twelve were caught by the first six tests: the delay
of the tile ends left out, the ``dx_low``, ``dy_low`` or lane 3 term
dropped, the flags ANDed, the clear taken from bit 1, the clear winning over
a same-cycle event, bit 2 left out of the core reset, the read of bit 2 stuck
at 0, the revision left at 0x31, and the tile ends rotated by a lane or tied
low. The clear of bit 2 left out of the register reset survived them, and
``weak_fit_reg_reset`` was written for it: the mutant then fails at the
offset where the reset lands on the register-clock edge after the clear was
loaded. The clear acting without the register tick survives, because the
clear is held for a whole register-clock period and a read only ever sees
the state after its second core cycle. It differs at the ports only if
``reg_phase`` pauses the register clock, which the integration notes rule
out (run beside the unmutated register file on random stimulus, the two
differed inside in about 12,300 of a million cycles and never at a
register-clock edge).

The base's twelve runs pass unchanged on the base RTL. CI runs them, and the
patched copy's runs with mutants and coverage (``make function-eco``).

Mutants
-------

The sign-off command's mutants check passes its bars. Four mutants survive,
and each changes a register that no output can observe while the design keeps
its own protocol, so no test can catch them:

* ``dce_ramp`` loading ``minus_dx`` in every cycle but the start. The fit holds
  ``dx`` constant from its done pulse to the next tile, so the loaded value is
  the same.
* ``dce_crossbar_port`` with a stuck bit in the second latency stamp. A lane
  reads at most one bank word in eight cycles and a read takes six, so the
  second stamp is never used.
* ``dce_bank_manager`` loading the reference exponent in every cycle. Lanes
  sample it only with their grant pulse.
* ``dce_phase_fit`` loading the x operands in the idle state instead of the load
  state. The sums are final one cycle before the load state, so the divider
  starts from the same values.

The lane's own run draws another set. Six of its mutants survived the first
twelve runs, within the bars. Four of them change nothing that the design's
protocol lets an output see:

* ``dce_crossbar_port`` loading the head stamp while one read is in flight. A
  lane reads at most once in eight cycles and a read takes six, so a second
  read never meets a first.
* ``dce_lane`` with bit 8 of the pipeline's in-flight count stuck at 0. The
  count never reaches 256.
* ``dce_subtractor`` with its tile parity not toggling. A readout starts only
  once the previous tile has left the subtractor, so the two TUSER slots are
  never both in use.
* ``dce_band_products`` clearing its settle counter to 1 instead of 0 (mutant
  92, line 145). The changed constant is the clear value, not the step, so
  the normalization state lasts seven cycles instead of eight. The last band bin reaches the running maximum at the end of the
  sixth cycle and the shifts are loaded from it at the end of the seventh, so
  every shift, product and fit is unchanged. The only trace at the ports is
  that each tile leaves one cycle sooner (``workload`` prints ``tile_cycles``
  11,856 instead of 11,857). :doc:`plan` gives the tile time as a budget, not
  as an exact count, so no check that follows it can tell the two apart.

The other two need a lane that is still waiting for its test bank when its
band reads end. A probe of the four lane controls in the first twelve runs
found no such lane, and no tile start held back because buffer A was not yet
written out. The ``lanes`` run was given a second part for them (the sign-off
command allows at most twelve runs), here called the grant-order part. Lane 1 starts tile 2 while
lane 0 still holds tile 0, and lane 0 starts tile 1 only after tile 0's inverse
transform. Test banks are granted in tile order, so tile 2's grant comes about
11,000 cycles after its band reads end and about 4,700 cycles after its
hand-off to the readout.

* ``dce_lane_control`` with ``test_granted`` read inverted (mutant 17, line
  218). The lane starts the test write when its band reads end, without its
  grant, and writes buffer A into whatever bank its bank register still
  holds. In the grant-order part that overwrites a test spectrum still waiting for
  m_spec, and the run fails at the comparison of m_spec tile 0, beat 0.
* ``dce_lane_control`` with ``a_free`` not cleared at the start of a tile
  (mutant 94, line 230). The next forward transform no longer waits for A to
  be written out. In the grant-order part lane 1 starts tile 3 at tile 2's hand-off,
  and its request for a test bank replaces tile 2's. Tile 2 is never granted,
  m_spec stops there, and the watchdog fails the run after 40,000 cycles
  without a transfer.

Each of the three mutants was made by hand in a copy of the RTL outside the
project, and the sign-off command's bench check of the top was run on each
copy. With mutant 17 or 94 the ``lanes`` run failed as described above and the
other eleven runs passed. With mutant 92 all twelve runs passed, and on the
unchanged RTL all twelve pass at both levels. The sign-off command's mutants
check of the lane, run with the grant-order scenario as a run of its own on a
copy of the project, reported mutants 17 and 94 caught by it and the four
survivors listed above.

Coverage
--------

The testbench runs reach the sign-off command's 90% of lines and branches of
the RTL.

Project checks
--------------

These cover what the sign-off command does not:

=========================== ==================================================
check                       make target
=========================== ==================================================
scan shift through every    ``check-scan-lane``, ``check-scan-top``,
chain, on the netlist       ``check-scan-chip`` (placed netlists, in CI);
                            ``check-scan-final`` runs all three on the routed
                            netlists in ``make signoff``
no unknown control output   ``check-xprop`` (four-state simulation)
after either reset
flat timing of both levels  ``check-flat-timing``, with the worst path out
                            of the lanes and into them in each session
port budgets of both levels ``make budgets`` (``scripts/port_budgets.py``)
hand-off views match the    ``make handoff`` (``scripts/handoff.py``)
signed-off layouts
floorplan and scan targets  ``lane-floorplan-check``, ``top-floorplan-check``
crossbar stage wire length  ``top-crossbar``
spare cells: share,         ``check-spares`` (``scripts/spare_cells.py``)
distance to a cluster,
spare flops by the register
file, unchanged since
placement
no unknown control output   ``check-xprop-eco``
in the patched copy
the metal-only change: its  the change stage (``eco/weak_fit.eco.tcl``,
logic against the RTL's     ``flow/eco/metal_eco.tcl``)
equations, opens and rules
of the changed nets
new wiring in sign-off's    ``scripts/eco_drc_cover.py``, a report
DRC windows
SLVT share                  ``scripts/cell_counts.py`` after synthesis
clock tree insertion and    ``scripts/clock_tree.py``
skew
SLVT share of placed and    ``grade-check-vt`` (``scripts/vt_share.py``),
routed layouts, 1.1875 GHz  at most 28% of each level's standard cells
grade
lanes' registers against    ``grade-check-lane-clocks``
the top's, and the worst    (``scripts/grade_study.tcl``,
path of each class, 1.1875  ``scripts/lane_clocks.py``)
GHz grade
no unknown control output   ``grade-check-xprop``
in the grade's copy
=========================== ==================================================

Each was seen to fail once on a bad input (``make check-selftest`` repeats the
scan, four-state and flat timing cases; the budget and hand-off scripts were
run by hand on a broken SDC, a missing SPEF and a view that differs from the
signed-off one). ``scripts/congestion_map.py``, ``scripts/cell_growth.py``,
``scripts/power_split.py``, ``scripts/hold_cells.py`` and
``scripts/crossbar_repeaters.py`` are reports, not checks: they stop on a line
they cannot read or on counts that do not add up, and ``power_split.py`` stops
unless its groups add up to sign-off's ``power_mw`` within 0.1%. The power
and hold scripts were run by hand on a cut table, a netlist with a line of
junk and a changed total, and the repeater list on a DEF with a broken
coordinate, and each stopped. The spare check failed when it asked for three register-clock spare flops by
the register file, and the change stage stopped when its patch was given a
wrong equation for the read term of ``core_read[2]``. The scan order of the flow (``flow/common/scan_order.py``) stops
on a chain file with a short line or fewer than three flops, and
``check-scan-final`` shifts the chains it produced.

The SLVT count was seen to fail on a ceiling of 5% and on a missing DEF, and
the lanes' clock check on the 1.3 layouts, whose lanes lie 20 to 38 ps after
the top at 842 ps (``runs/s02_grade_study.rst``).

The bench at another period
---------------------------

The bench takes ``+period_ns``, and sign-off adds the design's period to
every run. Its clock generator, though, read ``period_ns`` at time zero,
before the run sequence took the plusarg, so every run applied the default
of 941 ps whatever the plusarg said. At 1.0625 GHz the default is the
period, and nothing showed it. The first sign-off of the 1.1875 GHz lane
found it: bench failed its clock item (the runs applied 0.941 ns against
0.842 ns) and power its workload's period. The bench in ``tb/`` is locked
and stays as it is. The grade's copy takes ``eco/bench_period.1188.patch``,
which reads the plusarg in the clock generator as well; with it, all 15
bench items pass at 842 ps, and the grade's sign-off runs (and ``ci-grade``)
use that copy. This is a defect of the locked bench, listed here: a run of
the locked bench at any other period would apply 941 ps.

Unit testbenches
----------------

``tests/unit/`` holds self-checking testbenches of the complex multiplier,
the CORDIC (at 8 to 16 stages), the shift fit, the subtractor and the lane on
its own with a behavioural crossbar. ``make check-unit`` runs the CORDIC and
lane testbenches in the simulator at both depths (see below), and CI runs
it. The other unit testbenches are not part of CI.

Release 1.5: eight CORDIC stages
--------------------------------

The c8 derivative is revision 2 with ``CORDIC_STAGES`` = 8
(``eco/cordic_stages.c8.patch``). Every vector goes round the eight stages
twice, which must give the model's results bit for bit at half the CORDIC's
rate (:doc:`plan`, CORDIC). Logic that 16 stages leave dead is live here: the
return from stage 8 to stage 1 with the second-pass shifts and arctangents,
the input hold-off (``in_ready`` low in the cycle before a first-pass vector
returns to stage 1), the ramp's held angle while ``in_ready`` is low, and the
band products' four-cycle period. The runs below take the copy that
``make DERIVATIVE=c8 derivative-src`` makes, at both levels.

Sign-off runs
~~~~~~~~~~~~~

Each run is ``signoff run signoff/CONFIG --only GROUPS -j 4 --out build/signoff/FOLDER``:

============================== ============================== ================================ ======= ==========
CONFIG                         GROUPS                         FOLDER                           result  wall time
============================== ============================== ================================ ======= ==========
``handsaw_dce_c8.toml``        lock,design,bench,mutants,     ``v_handsaw_dce_c8``             5 pass  11 min 25 s
                               coverage
``dce_lane_c8.toml``, without  lock,design,bench,mutants,     ``v_dce_lane_c8``                5 pass  8 min 37 s
the extra testbench            coverage
``dce_lane_c8.toml``           lock,design,bench,mutants,     ``v_dce_lane_c8_extra``          5 pass  9 min 12 s
                               coverage
``handsaw_dce_eco1.toml``      lock,design,bench,coverage     ``v_handsaw_dce_eco1``           4 pass  3 min 35 s
(16 stages)
============================== ============================== ================================ ======= ==========

The runs shared the machine with a layout run of the lane. Each ends with
SIGNOFF PARTIAL, because ``--only`` leaves the other checks out.

All twelve runs of the locked testbench pass at eight stages (15 of 15 bench
items). From the top's ``workload`` run::

    workload: 84 steady-state tile intervals measured
    FIGURE tile_cycles 13033
    FIGURE cordic_stages 8
    check read latency: 32 of 32 lane-bank pairs seen
    FIGURE read_latency_min 6
    FIGURE read_latency_max 6

=============================== =========== ============ ======================
figure                          8 stages    16 stages    bar at 8 stages
=============================== =========== ============ ======================
``bench_tile_cycles``           13,033      11,857       at most 16,000
``bench_cordic_stages``         8           16           exactly 8
``bench_read_latency_min``      6           6
``bench_read_latency_max``      6           6            at most 6, spread 0
=============================== =========== ============ ======================

Every lane finished each tile 13,033 cycles after its previous one, against
the plan's estimate of 13,218 (:doc:`plan`, Tile sequence and cycle budget),
which leaves 2,967 cycles of margin. These bars belong to the goals check,
which the runs above leave out, so the figures were compared with them by
hand.

Mutants at eight stages
~~~~~~~~~~~~~~~~~~~~~~~

The top caught 28 of 30 (18 of 20 in control logic), with mutant 12 proved
equivalent. Its four survivors are the ones that the top's 16-stage run of
revision 2 lists (same numbers, read from its mutants list), and none of them
touches the CORDIC or the band period, so the reasons under Mutants above
hold unchanged:

* 16, ``dce_ramp.sv:76``: ``minus_dx`` loaded in every cycle but the start.
* 23, ``dce_crossbar_port.sv:111``: bit 1 of the second stamp's bank stuck
  at 1. At the top the hub returns every read in six cycles, so the second
  stamp is never loaded. The same change made by hand in a copy of the lane
  is caught by the lane testbench at ten-cycle reads (below), which reports
  banks 0 and 2 seen after a copy from bank 0.
* 97, ``dce_bank_manager.sv:233``: the reference exponent loaded in every
  cycle.
* 99, ``dce_phase_fit.sv:159``: the x operands loaded in the idle state.

The lane's own run caught 27 of 30 (17 of 20 in control logic) without the
extra testbench. Mutant 7 was proved equivalent and 16 set aside as a RAM
address bit. Six survived:

======= =============================== ====================================================
mutant  place and change                answer
======= =============================== ====================================================
9       ``dce_crossbar_port.sv:88``,    caught by ``dce_lane_tb +latency=10``, the extra
        head stamp loaded while a read  testbench below
        is in flight
19      ``dce_lane.sv:605``,            the in-flight count never reaches 256 (as in 1.3)
        ``inflight[8]`` stuck at 0
26      ``dce_subtractor.sv:65``, tile  the two TUSER slots are never both in use (as in
        parity not toggling             1.3)
90      ``dce_ramp.sv:84``,             the ramp's held cycles come in runs of exactly
        ``generated[6]`` inverted in    eight, see below
        every cycle without an advance
92      ``dce_band_products.sv:145``,   every tile leaves one cycle sooner, 13,032 cycles
        settle counter cleared to 1     instead of 13,033 in the lane testbench (as in 1.3)
101     ``dce_cordic.sv:182``,          a stray vector leaves while the lane is idle, see
        ``stage_valid[4]`` without      below
        reset
======= =============================== ====================================================

Mutant 90 flips bit 6 of the ramp's count in every cycle in which the ramp
does not advance. While the ramp runs, it is the CORDIC's only user, and it
offers a new angle in every cycle. The CORDIC then takes eight angles and
holds off for eight cycles, because each of the eight comes back to stage 1
for its second pass. A probe of the held cycles in a copy of the lane saw
4,064 runs of held cycles over the 32 tiles of the workload case, every one
exactly eight cycles long. Each run flips the bit an even number of times
and leaves the count as it was. The pattern follows from the CORDIC's depth
and not from any input, so no test can change it. The mutant made by hand
gave the same log, line for line, as the unchanged lane in the lane
testbench (shift and workload cases, 20% back-pressure). The lane's earlier
16-stage run lists the same mutant as proved equivalent.

Mutant 101 takes the reset off the valid bit of CORDIC stage 4, so the bit
also holds its value during reset. A vector that sits in stage 4 when the
reset comes, or a start value of 1, leaves the CORDIC within two passes
after the reset. At that time every consumer of the CORDIC's output is gated
by a lane phase (``phase_band``, ``phase_ramp``) that the reset has cleared,
and the band products are held in their idle state, where the stray result
changes no counter. A new tile needs 128 pixel beats before the CORDIC is
used again. The mutant made by hand, run with the locked testbench in the
simulator, left a stray vector in all four lanes after a reset in
``reset_both``, and that run passed. Note that ten of the twelve runs fail
there, because the four-state simulator starts the bit unknown, and the
unknown then circulates in the two-pass loop forever. In hardware the bit
starts at 0 or 1, and the sign-off command's check runs in two states.

Extra testbench of the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/dce_lane_c8.toml`` adds ``tests/unit/dce_lane_tb.sv`` as an
``[[extra_bench]]`` with two runs: ``+latency=10`` (the shift case) and
``+latency=9 +case=tests/cases/dr5 +stall=30 +hold=300``. Its crossbar model
returns reads nine or ten edges after the request register, longer than the
eight-cycle bank period, so two reads of a lane are in flight and the latency
monitor's second stamp is used. The lane interface states six edges, and the
monitor keeps two stamps for the case where a read takes a bank period or
more. The testbench checks at each reference release that the banks seen by
the monitor are exactly the banks read so far, and that each of them reads
the crossbar model's latency.

With it, the lane's run catches mutant 9 (28 of 30, 17 of 20), and coverage
reaches the load of the second stamp (``dce_crossbar_port.sv:111`` to 113).
An ``[[extra_bench]]`` does not count at a release. The locked testbench
alone gives 90% and 85% on the lane's mutants and 99.2% and 98.3% on its
lines and branches, which still pass the bars. The only verdicts that rest on
the extra testbench are mutant 9 caught, and the reach of
``dce_crossbar_port.sv:111``. The top's configuration has no extra testbench.

The lane testbench now also takes ``+period_ns`` (default 10 ns) and reads
lane outputs only once ``rst_n`` is high. Before that change it failed in
Verilator from a random start, on a release pulse and bank writes seen before
the reset had acted. It was built and run in Verilator as the sign-off
command runs it, from random starts with two seeds, on the shift, dr5, dr6
and workload cases at latencies of 6 to 12.

Hand mutants of the eight-stage logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off draw placed only mutants 90 and 101 in logic that is live at
eight stages alone. Fifteen more were made by hand, one edit each in a copy
of the c8 RTL, and run with the CORDIC and lane testbenches and the locked
testbench's twelve runs, all in the simulator:

============================================== ================================================
change                                         result
============================================== ================================================
``in_ready`` tied high                         caught by all three
``in_ready`` from stage 6 instead of stage 7   caught by all three
``in_ready`` low for any vector in stage 7,    caught only by the CORDIC testbench, see below
second pass included
return to stage 1 after the second pass too    caught by all three
second pass shifts by the first-pass amount    caught by all three
second pass takes the arctangent one entry     caught by all three
early
first-pass results leave as well               caught by all three
returning vector takes the mode of stage 0     caught by all three
returning vector takes the tag of stage 0      caught by all three
band period 2 at eight stages                  caught by the lane testbench and 12 runs
band period 3                                  not caught, see below
band queue pops without ``in_ready``           caught by the lane testbench and 12 runs
band queue head replaced on a push at one      not caught, see below
entry without a pop
ramp advances without ``rotate_ready``         caught by the lane testbench and 12 runs
ramp drops ``rotate_valid`` while held off     caught by the lane testbench and 12 runs
============================================== ================================================

Holding off for second-pass vectors as well costs about 8% of the lane's
rate (14,050 cycles a tile in the lane testbench) and changes no result, so
it passed every testbench at first. The CORDIC testbench now checks
``in_ready`` in every cycle: with fewer than 16 stages it must be low
exactly when a vector taken ``CORDIC_STAGES`` cycles before returns to stage
1, which is the plan's half rate under full demand. The mutant then fails
with 14,293 errors.

A band period of three cycles gives the same results and a tile 80 cycles
shorter (12,953 in the lane testbench). The products then reach the CORDIC
three cycles apart and meet hold-offs of one cycle only. The four-cycle
period is a margin, and only a test of the exact tile time could tell the
two apart, which the plan does not give. The band queue never holds more
than one product at either depth, because products come four cycles apart
and a hold-off lasts one cycle, so its second entry is never used and the
queue change cannot be seen.

Coverage at eight stages
~~~~~~~~~~~~~~~~~~~~~~~~

======================================= ========== ==========
run                                     lines      branches
======================================= ========== ==========
top, 8 stages                           99.45%     98.75%
top, 16 stages (revision 2)             99.45%     98.74%
lane, 8 stages, locked testbench        99.20%     98.28%
lane, 8 stages, with extra testbench    99.46%     98.44%
======================================= ========== ==========

The uncovered lists of the top at 8 and at 16 stages are identical: the
clamp and saturation arms of the multiplier and subtractor,
``dce_band_products.sv:83``, ``dce_crossbar_port.sv:111`` and
``dce_lane_control.sv:123``. The top at eight stages counts 1,631 lines and
883 branches, against 1,628 and 871 at 16, and every added point is
reached. Compared point by point, these are live
only at eight stages:

================================= ===================================================
place                             what it is
================================= ===================================================
``dce_cordic.sv:136`` to 140      stage 1 takes mode, x, y, z and tag from stage 8
                                  when a first-pass vector returns (constant at 16)
``dce_cordic.sv:158`` to 160      second-pass shifts and arctangent, both arms (not
                                  built at 16)
``dce_ramp.sv:69``                ``rotate_valid`` held while the CORDIC holds off
                                  (constant at 16)
================================= ===================================================

Three more pieces are live only at eight stages but carry no coverage point,
because they are continuous assignments or constants: ``recirculate`` and
``in_ready`` (``dce_cordic.sv:67`` and 68), ``final_valid``
(``dce_cordic.sv:205``) and the period itself (``dce_band_products.sv:54``
and 109). The hand mutants above test them. The hold arm of each stage
(``dce_cordic.sv:191`` to 193) is constant at both depths and not counted.

Unit testbenches at both depths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-unit`` runs in the simulator:

============== ===================== =============================================
target         RTL                   pass lines
============== ===================== =============================================
unit-cordic-16 ``rtl/lane``          ``PASS dce_cordic``, ``CORDIC_STAGES 16:``
unit-cordic-8  the c8 copy           ``PASS dce_cordic``, ``CORDIC_STAGES 8:``
unit-lane-16   ``rtl/lane``          ``PASS dce_lane``, latency 6 and latency 10
unit-lane-8    the c8 copy           ``PASS dce_lane``, latency 6 and latency 10
============== ===================== =============================================

The eight-stage targets first run ``make DERIVATIVE=c8 derivative-src``,
which makes the copy again only when its inputs change. ``UNIT_LANE_16`` and
``UNIT_LANE_8`` name other RTL folders. A run fails on the simulator's exit
status, and again if its log lacks the pass line. All four pass. At eight
stages the CORDIC testbench took 19,901 of 34,298 offers, and the lane
testbench gives 13,033 cycles a tile (11,857 at 16).

The target was seen to fail twice. With ``UNIT_LANE_8`` set to a copy of the
c8 lane whose ``in_ready`` is tied high, ``unit-cordic-8`` reported 48,695
errors and make exited 2. With ``UNIT_LANE_16`` set to the c8 copy,
``unit-cordic-16`` passed its testbench but found no ``CORDIC_STAGES 16:``
line and failed. The hand copy of lane mutant 9 fails ``unit-lane-8`` at
latency 10 with bank latencies of 2.

Not run or not reached
~~~~~~~~~~~~~~~~~~~~~~

* Only the function groups were run. The goals, gate-level simulation and
  every layout check of the derivative are not part of this record.
* The hand mutants, the probe for mutant 90 and the run of mutant 101 were
  run in the simulator (four states), not in Verilator. The lane testbench's
  changes were also run in Verilator.
* Lane mutants 19, 26, 90, 92 and 101 and top mutants 16, 23, 97 and 99
  survive. Mutant 92 and the hand-made band period of three show at the
  lane's and top's ports only in the tile time, which the plan gives as a
  budget. The hold-off for second-pass vectors shows there the same way, and
  only the CORDIC testbench catches it.
* The lane's coverage at eight stages was compared with the earlier
  16-stage sign-off folder of the lane (``build/signoff/dce_lane``), which
  was read and not run again. It shows the same differences as the top.
* CI runs ``check-unit``. The unit testbenches of the complex multiplier,
  the shift fit and the subtractor are not part of CI.

Release 1.6: the low-power revision
-----------------------------------

The revision's copy runs the locked bench and the revision-2 bench as they
are, and ``make check-port-traces`` compares every run's top ports, cycle
by cycle, with the 1.3 RTL (``flow/common/trace.mk``): the copy's RTL and
both levels' synthesized and final netlists matched on all twelve runs (the
netlists with ``scan_out`` left out and values before the resets' first
release not judged). The comparison was seen to fail on a trace with one bit
changed and on a copy with one port value changed in one cycle.

Sign-off drew mutants on the copy in r32 at both levels; both draws passed
their bars, and ten survived. Each was read against the RTL and, where a
port of its level could not show it, is listed with the reason; monitors in
a scratch copy of the lane's bench backed the readings (largest in-flight
count 11, no port-1 write to B without one on port 0, no ramp held off with
16 stages, no tail stamp at six-cycle reads). Mutant 92 changes only the
timing at the ports, and the lane's extra bench now has a run that holds
every tile from the third on to 11,857 cycles (``+tile_cycles=11857``); it
fails at 11,856 on the unchanged copy and with the mutant made by hand. An
extra bench counts for the mutant and coverage checks but not at a release,
where the design's own bench gives 86.7% and 85.0% at the lane.

====  =====  =======  ==========================================  ==============  ==================================================================
No.   level  draw     change                                      verdict         test or reason
====  =====  =======  ==========================================  ==============  ==================================================================
14    lane   all      ``u_buffer_b.write0_valid_q`` stuck at 1    no port can     Buffer B's port-0 registers are gated by ``write0_valid`` and keep
                      (``dce_spectrum_buffer.sv:50``)             show it         the last port-0 write, so the stuck valid rewrites that half word
                                                                                  with the data it already holds. Port 1 writes only in the same
                                                                                  cycle as port 0, and the reference copy rewrites all of B before B
                                                                                  is read after a reset.
21    lane   all      ``inflight[8]`` stuck at 0 in               no port can     The sequencer issues one butterfly a cycle into a pipeline that
                      ``pipeline_empty`` (``dce_lane.sv:652``)    show it         never stalls, so ``inflight`` never passes the pipeline depth (11
                                                                                  at most in every lane run) and bit 8 is always 0.
27    lane   all      ``tile_parity`` never toggles               no port can     The control hands the next tile to the readout only after
                      (``dce_subtractor.sv:76``)                  show it         ``diff_end``, when the last beat of the previous tile has left the
                                                                                  port, so no older beat is queued when the next tile writes its
                                                                                  TUSER slot, and one slot gives the same ``diff_user``.
90    lane   control  ``u_ramp.generated[6]`` inverted in the     no port can     With sixteen CORDIC stages ``rotate_ready`` is tied high, so the
                      hold arm of ``else if (advance)``           show it         ramp advances in every cycle that it runs. The hold arm acts only
                      (``dce_ramp.sv:85``)                                        while the ramp is idle, and ``start`` reloads ``generated`` before
                                                                                  it is read.
92    lane   control  ``settle`` restarts at 1 instead of 0       new test        Third run of the lane's extra bench, ``+tile_cycles=11857``:
                      (``dce_band_products.sv:146``)                              every tile from the third on must leave exactly 11,857 cycles after
                                                                                  the one before. The mutant ends the normalization one cycle early
                                                                                  with the same shifts, so the data are right and every tile leaves
                                                                                  after 11,856 cycles.
95    lane   control  read clock gate of ``u_buffer_a``           no port can     The SRAM's read clock then runs in every functional cycle, but the
                      SRAM 1: ``enable`` stuck at 1 in            show it         macro reads only while ``ren_in`` is high, which is still the
                      ``enable && !test_mode``                                    access, so the extra edges change nothing. In test mode both
                      (``dce_macro_clock_gate.sv:13``)                            versions keep the gate shut.
17    top    all      ``u_lane2.u_ramp.minus_dx`` loads ``-dx``   no port can     ``dx`` changes only on the edge that raises the band's ``done``, one
                      on every edge but the start one             show it         edge before ``ramp_start``, and the band stays idle until the ramp
                      (``dce_ramp.sv:77``)                                        and the inverse transform are over, so ``minus_dx`` holds ``-dx``
                                                                                  whenever it is used.
25    top    all      ``u_lane2`` latency monitor: ``bank_tail``  no port can     The tail stamp loads only when a lane has a second read accepted
                      loaded with bank bit 1 set                  show it         before the first returns. The top's crossbar returns every read in
                      (``dce_crossbar_port.sv:120``)                              six cycles and a lane's slot comes round every eight, so that never
                                                                                  happens in the top (the lane's bench reaches it with reads of nine
                                                                                  and ten).
97    top    control  ``u_bank_manager.ref_exp`` loads on every   no port can     A lane takes ``job_ref_exp`` only in the cycle after its grant, and
                      edge instead of on ``ref_hit``              show it         on the grant edge both versions load the claimed bank's exponent.
                      (``dce_bank_manager.sv:233``)                               The payload reaches nothing else.
99    top    control  ``u_lane3.u_phase_fit.load`` taken in       no port can     The divider then loads on the last IDLE edge, one cycle before
                      IDLE instead of LOAD_X                      show it         LOAD_X, and holds through LOAD_X. The last pair reaches the sums
                      (``dce_phase_fit.sv:185``)                                  three edges before that, and the weight floor is latched once a
                                                                                  tile, so both loads take the same operands.
====  =====  =======  ==========================================  ==============  ==================================================================

Mutants 14 and 95 exist only because of the clock gates: with the same change
made by hand, the revision-2 copy fails the lane bench at once and the
revision's copy passes. The other eight read the same in revision 2 (90 as
far as sixteen CORDIC stages go). Mutant 14 would show if ``test_mode`` rose
for a cycle in functional operation, which the plan gives no function to.

Releases 1.2.1 to 1.6.1: the bank-pool repair
---------------------------------------------

The locked bench's ``dr2`` run now goes on after its 15,000-cycle m_spec
stall: a core reset and nine tiles with m_spec held 28,000 cycles from the
first beat, then another core reset and ten tiles with a reference beat
every 30 cycles (Testbench runs, above). Before the repair it failed on a
clone of the earlier commit with "watchdog: no stream transfer for 40000
cycles" two beats into reference 7 after the first core reset, with the
other 14 runs passing; that clone is the repair's own mutant, the new term
of the grant held at 1, and ``dr2`` is the run that catches it. With the
repair, sign-off's bench check passes all 15 runs on the base RTL, the
revision-2 copy, the eight-stage copy and the low-power copy, and its
gate-level check all 24 runs on every repaired top's synthesized and final
netlists (r42).

Each repaired top is its release's layout with the grant's new term added
by a gate-level change after routing (:doc:`plan`, Releases 1.2.1 to
1.6.1). Sign-off's equiv check proves every output and every register's
next state of each final netlist equal to the synthesized netlist of the
repaired RTL (7,493 registers in the 1.2.1 top), and its rtl check compares
it with the RTL (r42).

The argument that the pool cannot deadlock is in :doc:`plan` (Crossbar and
banks). It was reasoned through for every order of requests, not proved by a
tool; ``dr2``'s two new parts are the cases that the fault's description
gives, and no run searches the space of stream timings.

The sign-off command's mutant draws of the repaired tops each have the four
survivors listed under Mutants above and in Release 1.6, with the same
reasons: the ramp's ``minus_dx`` load, the second latency stamp's bank bit,
the bank manager's ``ref_exp`` load and the phase fit's load state. The
repair added four lines to ``dce_bank_manager.sv``, so the ``ref_exp``
mutant now names line 237, and the draws of 1.2.1 number its neighbours 15
and 22 (1.3.1, 1.4.1 and 1.5.1: 16 and 23; 1.6.1: 17 and 25). No
draw took a mutant of the new term itself.
