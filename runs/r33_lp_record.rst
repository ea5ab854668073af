r33: the revision's first recording run, and flat timing
=========================================================

r33 is ``make signoff DERIVATIVE=lp THREADS=8 SIGNOFF_FLAGS=--record`` on
b174b80 in a second development build, whose lane carries the routed
repair's 40 ps setup margin on the paths inside the block (r32's fix). It
built the 1.2 lane and top again for the frozen checks (``dcc7bad8`` and
``5a175c0a``, byte for byte) and wrote both levels' figures to
``runs/signoff.csv``::

    SIGNOFF PASS dce_lane_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS handsaw_dce_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: failed: check-flat-timing

================================  ====================  ====================
figure                            lane (r33)            top (r33)
================================  ====================  ====================
setup at SS                       +39.7 ps              +51.7 ps
hold at FF, func / shift          +10.9 / +10.9 ps      +8.4 / +8.4 ps
placed cells                      27,226                34,364
power (sign-off, workload)        30.36 mW              152.54 mW, block
IR drop                           0.14%                 0.89%
global route, first / repair      -                     34 / 22 tracks over
================================  ====================  ====================

Every project step passed but flat timing: scan shift of all twenty chains,
the four-state check, spares, SLVT (4.24% and 1.25% routed), both floorplan
checks, the crossbar wires and the port traces of the final netlists against
1.3. Flat timing read::

    func setup SS      wns     27.3 ps  tns       0.0 ps  PASS
    func hold FF       wns     -4.5 ps  tns     -58.0 ps  FAIL
    shift hold FF      wns     -4.7 ps  tns     -64.4 ps  FAIL

The lane's new views moved the top: its synthesis gave 21,592 cells against
r32's 21,616, and the tree stage built another tree (skew 120 ps at SS
against 57, 125 gates moved up against 5, 2,150 hold cells against 1,045),
with the lanes 1 to 18 ps before the top's mean at SS rather than 20 to
30 ps after it. Both of this pass's tops fail flat timing at the same ends,
so the cause is not that tree alone: r32's layouts, timed flat afterwards on
their own sign-off parasitics, gave -1.3 ps of hold at the same outputs and
+39.1 ps of setup.

The failing ends are the difference stream's outputs (``m_diff_tdata``,
``m_diff_tuser``). Their registers, behind the gates that synthesis infers
in the difference collector, come 33 ps (r33) and 46 ps (r32) before the
top's mean at FF, and flat timing sets the output budgets against the mean
of the whole block, which the lanes' 110,000 registers set: in r33 that
reference lay 45 ps after the top's own at FF and 48 ps before it at SS. The
top alone read +40.7 ps of hold at ``m_diff_tdata[43]`` where flat timing
read -4.5 ps, and +75.3 ps of setup at ``fe_out[184]`` against +27.3 ps.
That output's path had been moved to RVT cells by the leakage stage, down to
its 75 ps margin.

The fix keeps flat timing's margins in the top's own stages
(``flow/top/flat_margins.tcl``): the repair on extracted wires asks the
difference stream's outputs for 50 ps more hold and the front-end bus for
80 ps more setup than the constraints, and the leakage stage keeps the same
margins while it swaps cells (``TOP_LEAKAGE_MARGIN_SCRIPTS``). The margins
act on those two buses alone and only inside the flow; the constraints and
sign-off are unchanged.

r33's layouts were laid out again in the same build for the fix, so no
picture of r33 was kept; its lane is r34's (``dce_lane_lp.png``), and its
top differs from r34's from the route stage on.
