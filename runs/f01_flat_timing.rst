Flat timing of both levels (f01)
================================

Each level is signed off against its own constraints, and the top sees the
lane only through the lane's Liberty views, so ``scripts/flat_timing.tcl``
times the whole design flat: the top's final netlist with the four lanes as
instances of the lane's final netlist, each level's SPEF from its own sign-off
run (the lanes' read with ``read_spef -path``), the top's SDC of each mode, one
corner a session.

The first real run failed every port path, by up to 274 ps for setup and
194 ps for hold, because the script read the SDC before declaring the clock
trees built. The SDC then took its port delays against the clock source
instead of the mean arrival at the port registers, which sign-off uses.
With ``::clock_tree_built`` set before the SDC is read::

    func setup SS   wns    52.2 ps  tns 0.0 ps  unannotated 411/159977 (0.26%)  PASS
    func hold FF    wns     8.7 ps  tns 0.0 ps  unannotated 411/159977 (0.26%)  PASS
    shift setup SS  wns  4518.1 ps  tns 0.0 ps  unannotated 411/159977 (0.26%)  PASS
    shift hold FF   wns     8.7 ps  tns 0.0 ps  unannotated 411/159977 (0.26%)  PASS

The unannotated drivers are tie cells and a few input ports. The run used the
lane of r07 and the top of r08; the SRAMs are timed by their typical-only
views with the 10% derate, so paths through them are estimates.

After the top's grid change (r09) the flat run was repeated on the new top and
its extracted parasitics::

    func setup SS   wns    20.1 ps  tns 0.0 ps  unannotated 411/160947 (0.26%)  PASS
    func hold FF    wns     7.5 ps  tns 0.0 ps  unannotated 411/160947 (0.26%)  PASS
    shift setup SS  wns  4516.9 ps  tns 0.0 ps  unannotated 411/160947 (0.26%)  PASS
    shift hold FF   wns     7.6 ps  tns 0.0 ps  unannotated 411/160947 (0.26%)  PASS
