# Working on Handsaw-DCE

## Build folder

`build/` is never committed. Make it a link to a folder outside the checkout
on a disk with room:

    mkdir -p /var/cache/handsaw_dev
    ln -s /var/cache/handsaw_dev build

A build with both sign-off runs and the changed top takes about 8 GB. Keep
some 20 GB free for each `make signoff` that runs at once: a full disk stops
sign-off's tools in the middle of a check (run r20).

Each stage of the flow hashes the contents of its inputs and settings, so a
stage runs again when what it reads changes, not when a date does. A build
folder kept from an earlier checkout is reused stage by stage.

Run one `make` at a time on one build folder. Two makes that reach the same
stage race on its hash file and its work files, and one of them can rebuild
the stage from half-written inputs. A second build folder is made with
`LANE_BUILD=` and `TOP_BUILD=` on the command line.

## Threads

`THREADS` (default 4) is passed to every tool. At a fixed `THREADS` the layouts
repeat exactly; another value gives another, equally valid layout. Releases
are built at `THREADS=4`.

## Checks while working

- `make ci`: what CI runs, in three groups side by side at 7, 4 and 4
  threads (15 in all; `make print-ci-groups`). `make ci-serial THREADS=8`
  runs the same steps one after another.
- `signoff run signoff/NAME.toml --only slack,electrical,clocks --out DIR`:
  a few sign-off checks on the current layout. Give each such run its own
  `--out`, because a run empties its folder first.

## Releasing

A release is signed off from a fresh clone, never from a working folder:

    git clone /path/to/handsaw-dce release && cd release
    mkdir /var/cache/handsaw_rNN && ln -s /var/cache/handsaw_rNN build
    make signoff THREADS=4 SIGNOFF_FLAGS=--record > ../rNN.log 2>&1

The recording run rewrites `runs/signoff.csv` with the figures of every level.
It must end with SIGNOFF PASS at every level and `signoff: every step passed`.
Commit `runs/signoff.csv` with the run's record in `runs/`, then clone that
commit afresh into a new, empty build folder and run

    make signoff THREADS=4 SIGNOFF_FLAGS=--release

which applies the release bars, under which nothing may be open.

A top's power counts each lane with the power of the lane's own sign-off
run, and its levels check needs that run to have passed: sign off a lane
before its top. A top signed off first records its power without the
lanes; renew it once the lane has passed with

    signoff run signoff/TOP.toml --only power,levels --record --out build/signoff/TOP_power

(its own `--out`, since a run empties its folder). When several runs record
at once, each writes its own rows of `runs/signoff.csv`; commit a part's rows
only once its runs are done, and keep the others' rows as they were. The release is
the commit of this second run. `make handoff` then gathers the hand-off views
from its build folder. The README names each release with its commit and
runs.

## The tops' layout netlist

Every part's top is laid out from a netlist synthesized with the bank
manager's test grant as it stood in release 1.2
(`flow/top/bank_pool.layout.patch`, applied to a copy in
`build/TOP/layout_src/`), so each part keeps its release's placement and
routes. The grant's term `test_tile != ref_tile` goes in on the routed top,
in the stage `bank_pool` between `route` and `shift_hold`
(`flow/top/bank_pool.tcl`, `make top-bank-pool`). `build/TOP/synth/` still
holds the synthesized netlist of the RTL as it is, which the CI's early
checks read and sign-off's equiv check compares the final netlist with; the
rtl check compares it with the RTL. A change of the RTL that should be laid
out in full empties `TOP_LAYOUT_PATCH`, which also drops the stage.

## Speed grades

A speed grade lays out both levels again in build folders of their own
(`flow/grade/GRADE.mk`, `flow/grade/grade.mk`); `GRADE=1188` is the
1.1875 GHz grade of release 1.4. Every target above takes it:

    make signoff GRADE=1188 THREADS=4 SIGNOFF_FLAGS=--record
    make signoff GRADE=1188 THREADS=4 SIGNOFF_FLAGS=--release
    make handoff GRADE=1188

The grade's `make signoff` builds the 1.2 lane and top first (the grade's
lane is the 1.2 lane's netlist, and the 1.2 top's DEF is the start of the
frozen check), and `make signoff` without `GRADE` still signs off release
1.3. Keep one make per build folder at a time: a grade's make runs sub-makes
in the product's folders too (`grade-base`). A check that depends on a
level's final files rebuilds that level if its inputs changed; run such
checks only once the layouts are as wanted.

A grade's copy of the RTL and bench (`build/handsaw_dce_GRADE/src`) takes
revision 2's patches and then `eco/*.GRADE.patch`. A patch that touches
`rtl/` also needs its own mutants and coverage in CI (`ci-grade` refuses
it until they are added).

## Derivatives

A derivative changes the RTL through a patch of its own and lays both levels
out anew, in outlines that the floorplan rules derive from its netlists
(`flow/derivative/DERIVATIVE.mk`, `flow/derivative/derivative.mk`).
`DERIVATIVE=c8` is the eight-stage part of release 1.5, whose patch
`eco/cordic_stages.c8.patch` sets `CORDIC_STAGES` to 8. Every target above
takes it, and `GRADE` and `DERIVATIVE` can't be set together:

    make signoff DERIVATIVE=c8 THREADS=8 SIGNOFF_FLAGS=--record
    make handoff DERIVATIVE=c8

Its copy (`build/handsaw_dce_c8/src`) takes revision 2's patches and then
`eco/*.c8.patch`, and both levels are synthesized from it. CI runs the copy's
bench, mutants and coverage and the early checks of both synthesized
netlists (`ci-c8`). `derivative-check-pins` builds the 1.2 top's floorplan
in the product's folders (`derivative-base`) and checks the integration
notes' pin table against the derivative's routed top. After a change that
moves a pin, write the table again with `scripts/pin_offsets.py` and paste
it between its markers.

The derivative's flow settings stand in `flow/derivative/c8.mk` as
overrides of the level makefiles' values. One of them,
`LANE_MACRO_HOLD_AT_ROUTE = 1`, makes the lane's tree stage leave the SRAMs'
data inputs to the hold repair at global route (`flow/lane/cts.tcl`), and
`TOP_GATE_BALANCE_LIMIT = 30` moves clock gates whose registers come over
30 ps late up the top's tree (`balance_late_gates` in `flow/top/common.tcl`).
The product keeps both off, so its layouts stay byte for byte.
`TOP_MACRO_CLOCK_FEED_SHARE` and `TOP_MACRO_CLOCK_TRIALS` (`flow/top/top.mk`)
cap the macros that one tree net feeds and time more feeds for each macro;
no part sets them (trials t1 to t3 in `runs/r29_c8_release.rst`), and a
trial sets them on make's command line. `TOP_HUB_GAP` (`flow/top/top.mk`)
keeps that many um between the hub and the banks beside it free of cells,
and the pairs move outward into the end strips' room, so a part that sets it
narrows `TOP_BANK_CHANNEL` by half of it to keep its ends; the low-power
revision sets `TOP_BANK_CHANNEL=8 TOP_HUB_GAP=4`, as trial t4 of
`runs/r30_c8_release.rst` did.

`DERIVATIVE=lp` is the low-power revision of release 1.6, whose patch
`eco/clock_gates.lp.patch` gates the SRAM clocks and the free-running
register groups. It keeps the 1.2 outlines and pins: the lane's core comes
from `LANE_CORE_SIZE` instead of its netlist, and both levels' sign-off
configurations hold ports, pins, pin order and outline to the 1.2 layouts
of the same build (`[frozen]`), which `derivative-base` builds to their
final stage (`DERIVATIVE_BASE_FINAL`). Its own checks:

    make check-port-traces        # every bench run's top ports against the revision-2 RTL
    make check-port-traces TRACE_CANDIDATE_NETLISTS=LIST.f TRACE_CANDIDATE_BUILD=build/trace/NAME
    make macro-duty               # SRAM access duty of the workload, the SRAM power it implies
    make gate-duty                # each clock gate's share of passed edges in the workload
    make DERIVATIVE=lp lp-enable-slack   # the register gates' enables on the 1.3 layouts

A netlist candidate's list names the lane's and the top's netlists and then
the cell models of `build/trace/cells/cells.f` (`make trace-netlist-cells`).
CI runs the copy's bench, four-state check, early checks and port traces
(`ci-lp`). In the tree stage a macro clock pin behind its own gate stays on
the gate, and the gate's clock pin comes off the net and goes on the macro's
clock buffer (`detach_macro_clocks` in `flow/common/clock.tcl`); scan
keeps such gates shut (`drives_macro_only` in `flow/common/scan.tcl`). The
top's `6_cts.register_clock.rpt` gives the register clock's mean arrival
against the core clock's port registers. Two settings of the revision act in
its own stages alone: `LANE_ROUTED_SETUP_MARGIN` with
`tools/hooks/routed_repair_setup.tcl` (a setup margin for the lane's routed
repair, kept off the port paths so that the lane's views move little), and
`flow/top/flat_margins.tcl` in the top's routed repair and leakage stage
(`TOP_LEAKAGE_MARGIN_SCRIPTS`), which holds the margins that flat timing
needs at the difference stream's and front-end bus's outputs.

`scripts/overflow_nets.py` puts a top's global-route overflow in areas
against the hub and the fourth bank and classes the nets named at that
bank's east edge; give it the route stage's congestion report and the DEF
that the route read (the tree stage's for the first route).
