Handsaw-DCE integration notes
=============================

.. The runs whose layouts are handed off. Figures from a sign-off run or a flow
   report of those layouts name their run through these two substitutions,
   which are the one place to change for a new release.

.. |lane-run| replace:: r42
.. |top-run| replace:: r42
.. |grade-run| replace:: r42

The image computer carries four Handsaw-DCE subsystems, one for each sensor
tap. Each one sits between the front end (north) and the defect classifier
(south), with the memory fabric's stream ports on its west and east edges. The
block is a hard macro in ASAP7 of 264.33 x 339.12 um (|top-run|). It uses M1 to
M7 and leaves M8 and above to the chip. It holds four copies of the hardened
lane ``dce_lane`` and, in the band between them, the banks and the top's logic.
These notes give what the chip's integrator must provide and what the block
promises at its edges. Ports, registers and stream rules are in
:doc:`Handsaw-DCE interface <interface>`.

These notes are of release 1.3.1, revision 2 with the bank-pool repair
(README, Releases 1.2.1 to 1.6.1). The lane's views come from its sign-off run
|lane-run|, and the top's from the same run, which signed off the top with
those lane views. Run |top-run| is the recording run of the development
build, which signed off both levels and then ran the flat timing and scan
checks on them; the release run from a clean clone is still to come (README,
Releases 1.2.1 to 1.6.1). Sign-off timing uses 5% OCV (10% on the SRAMs) and 28 ps setup
and 8 ps hold uncertainty. The top has +63.8 ps of setup slack at SS and
+9.5 ps of hold slack at FF in the functional mode and in scan shift
(|top-run|), and the lane +43.8 ps and +7.4 ps (|lane-run|; the lane's layout
is release 1.2's, byte for byte). Timed flat, with the lane's netlist and
parasitics under each lane instance, the block has +48.3 ps setup at SS and
+9.0 ps hold at FF in the functional mode and +9.3 ps in scan shift
(|top-run|, on the same two layouts).

Revisions and spare cells
-------------------------

Release 1.3.1 is revision 2 of the top, made from release 1.2.1 by metal only
(:doc:`Handsaw-DCE interface <interface>`, Revisions). For the integrator:

* ``ID`` reads 0x44434532, and ``ERRORS[2]`` is the sticky WEAK_FIT bit.
  Software that masks ``ERRORS`` to bits 0 and 1 sees no other change.
* Outline, pins, pin order, supply straps, the lanes, the clock tree and
  every cell and its place are those of the 1.2 top of the same release
  (1.2.1 for 1.3.1). The GDS differs on M1 to M4 and V1 to V3 only, where 74
  nets were wired again, and sign-off's frozen
  check held every other layer to that top's routed layout (|top-run|).
* The hand-off views to take are the changed top's netlist, GDS and SPEF
  (``make handoff``). The lane's views are unchanged.
* Both levels carry spare-cell clusters for later changes by metal only. The
  top has 26 clusters of 14 cells, of which revision 2 uses 36 cells, and
  each lane 26 clusters, all unused. Spare gates are tied to their cluster's
  tie cells, and spare flops shift in the scan chains.

The 1.1875 GHz grade
--------------------

Release 1.4 added, and 1.4.1 repairs, a second speed grade,
``handsaw_dce_1188``: the same
function (revision 2), ports, outline, pins and pin order as the 1.2 and 1.3
tops, with four ``dce_lane_1188``. Sign-off's frozen check holds its ports,
pin shapes, pin order and outline to the routed 1.2 top of the same build
(|grade-run|), so it drops into the same place on the chip. What differs for
the integrator:

=============================== ===================================== =====================================
item                            1.0625 GHz (1.3.1)                    1.1875 GHz (1.4.1)
=============================== ===================================== =====================================
core clock ``clk``              941 ps                                842 ps
register clock ``clk_reg``      1,882 ps                              1,684 ps
scan shift clock                up to 100 MHz                         up to 100 MHz
``s_pix_*`` budget outside      420 ps                                376 ps
``s_ref_*``, ``m_spec_*``       500 ps                                448 ps
``m_diff_*``, ``fe_*``,         380 ps                                341 ps
``reg_phase``
``s_axil_*``                    940 ps of the register clock          842 ps of the register clock
scan ports (functional mode)    470.5 ps                              421 ps
``rst_n`` / ``s_axil_aresetn``  941 / 1,882 ps                        842 / 1,684 ps
reach
mean clock arrival at the top's 328.4 / 246.2 / 201.8 ps (|top-run|)  336.1 / 248.1 / 201.5 ps
port registers, SS / TT / FF                                          (|grade-run|)
``clk_reg`` port registers, SS  314.5 / 236.6 / 193.4 ps              328.5 / 243.0 / 197.2 ps
/ TT / FF                                                             (|grade-run|)
lanes' registers against the    +20 to +38 ps at 842 ps (s02)         -3.9 to +0.7 ps (|grade-run|)
top's, SS, flat
power, whole block (estimate)   359.2 mW (|top-run|)                  403.0 mW (|grade-run|), see Power
                                                                      and supplies
timing views of the lane        ``build/dce_lane/views``              ``build/dce_lane_1188/views``
hand-off                        ``make handoff``                      ``make handoff GRADE=1188``, in
                                                                      ``build/handoff_1188``
=============================== ===================================== =====================================

* No lane pin moved: the grade's lane is the 1.2 lane's netlist in the 1.2
  floorplan, whose pins the floorplan stage places as in 1.2, and every
  crossing closed with them (``runs/s02_grade_study.rst``,
  |grade-run|). The lane's abstract is the same; its Liberty views differ.
* Inside, each lane's clock buffer hangs from a root buffer of its own beside
  the top's root buffer, so the lanes' registers fall on the top's. The
  chip sees this only through the mean arrival above.
* The lanes' own port budgets are split again over the 814 ps that the
  period leaves after uncertainty (:doc:`plan`, Release 1.4): outputs 500 ps
  outside and 314 ps inside, inputs 419 and 395 ps, ``diff_ready`` 375 and
  439 ps, and ``scan_out`` keeps 190 ps of the lane's side.
* The IR analysis takes 1.12 mW for each lane SRAM and 2.24 mW for each bank
  SRAM, their 1.0625 GHz allowances scaled with the clock.

The eight-stage derivative
--------------------------

Release 1.5 added, and 1.5.1 repairs, ``handsaw_dce_c8``, a derivative for taps that need less
than the full rate. It has the function of revision 2, the same ports,
clocks, modes, port budgets and supplies as the 1.3 top, and four
``dce_lane_c8`` lanes whose CORDIC has eight stages instead of 16. Each vector
goes round the eight stages twice, so results are the same bit for bit and a
tile takes more cycles (:doc:`plan`, Release 1.5). ``PARAMS`` reads 8, so
software can tell the two parts apart.

Both levels are laid out anew in smaller outlines, so the derivative needs a
slot of its own on the chip. Release 1.5.1 is release 1.5's layout at both
levels with the bank-pool term added on the routed top; the figures below
are those of the recording run r42 (``runs/r42_release_layouts.rst``).

=============================== ============================ ============================
item                            1.3.1 (1.2 outline)          1.5.1 derivative (r42)
=============================== ============================ ============================
die                             264.33 x 339.12 um, 89,640   258.498 x 334.800 um,
                                um2                          86,545.1 um2
lane (die)                      126.14 x 100.44 um, 12,670   123.228 x 98.280 um,
                                um2                          12,110.8 um2
lane core; starting             123.98 x 98.28 um; 54%,      121.068 x 96.120 um; 54.0%,
utilization, aspect             1.26                         1.26
channel between the lanes       11.976 um                    12.000 um
band                            y = 100.44 to 238.68 um      y = 98.28 to 236.52 um
sign-off, lane / top            PASS / PASS (r42)            PASS / PASS (r42)
setup at SS, lane / top / flat  +43.8 / +63.8 / +48.3 ps     +49.1 / +61.6 / +32.4 ps
hold at FF, lane / top / flat,  +7.4 / +9.5 / +9.0 ps        +9.0 / +8.5 / +8.4 ps
both modes
mean clock at the port          328.4 / 246.2 / 201.8 ps     356.3 / 262.4 / 212.8 ps
registers, SS / TT / FF
register clock's port           314.5 / 236.6 / 193.4 ps     360.9 / 267.8 / 218.0 ps
registers, SS / TT / FF
timing views of the lane        ``build/dce_lane/views``     ``build/dce_lane_c8/views``
hand-off                        ``make handoff``             ``make handoff DERIVATIVE=c8``,
                                                             in ``build/handoff_c8``
=============================== ============================ ============================

``make handoff DERIVATIVE=c8``, run on the build of the release run, gathers
the derivative's views into ``build/handoff_c8`` with the same files, folders
and names as the table of Hand-off views below (``dce_lane/`` and
``handsaw_dce/``): the lane's abstract LEF and Liberty at SS, TT and FF, both
levels' GDS, netlists and SPEF at SS, TT and FF, both modes' constraints of
each level and the port budgets, each checked against what the derivative's
own sign-off runs (``build/signoff/dce_lane_c8`` and
``build/signoff/handsaw_dce_c8``) read, and ``MANIFEST`` with the sha256 of
each. It refuses the lot if a view is missing or differs. The views are the
1.5 part's: the module names stay ``dce_lane`` and ``handsaw_dce``, so the
two parts' views must not share a library on the chip.

At the workload, sign-off estimates the derivative's power at 350.8 mW
(r42), of which the lanes' own runs give 4 x 74.3 mW, the same lanes as 1.5's.
The SRAMs' share rests on their typical-only views. Standard-cell leakage at
SS and 100 C is 134.2 uW in a lane (1.5's) and 160.0 uW in the top (r42's
leakage stage), 696.8 uW for the block against 752.4 uW in 1.2 (r16). The
static drop is 1.32% at the top and 0.28% in a lane (r42). At 1.0625 GHz a
lane takes 13,033 cycles a tile (r42's bench; 11,857 in 1.3.1), 12.27 us,
so the four lanes compare 4 x 1,024 pixels every 12.27 us: 334 Mpixel/s of
test pixels, against 367 Mpixel/s in 1.3.1.

Every pin keeps its edge, layer, pitch and order. The front-end bus stays
centred on the channel, which moves west with the narrower lanes, and each
``fe_in`` pin stands straight above its ``fe_out`` pin, so a column of
derivatives passes the bus straight through as the 1.2 tops do. A neighbour
built for the 1.2 top meets the bus 2.916 um (81 M3 tracks) further west.
The table gives each pin group's move from its place in the 1.2 top, taken
from the pin centres of the two layouts by ``scripts/pin_offsets.py``, which
also checks this table against the routed derivative
(``make derivative-check-pins DERIVATIVE=c8``). A group whose pins moved by
different amounts gives the range. The south pins skip the supply straps, so
their moves differ by a few M7 tracks.

.. pin-offsets begin

============================= ===== ==== ================ =============
group                         edge  pins x offset (um)    y offset (um)
============================= ===== ==== ================ =============
pixel stream                  west  67   +0.000           -2.160
reference stream              west  136  +0.000           -2.160
difference stream             east  99   -5.832           -2.160
spectrum stream               east  136  -5.832           -2.160
front-end bus in              north 192  -2.916           -4.320
front-end bus out             south 192  -2.916           +0.000
clock, resets, test           south 5    -3.648 to -2.880 +0.000
scan chains 0 to 7, 12 to 15  south 24   -4.160 to -2.880 +0.000
scan chains 8 to 11, 16 to 19 south 16   -3.968 to -2.944 +0.000
AXI4-Lite                     south 107  -3.968 to -2.944 +0.000
============================= ===== ==== ================ =============

.. pin-offsets end

The low-power revision
----------------------

Release 1.6 added, and 1.6.1 repairs, ``handsaw_dce_lp``, a revision of the 1.3 top that draws
less power and does the same thing, cycle for cycle at the ports: the
function of revision 2 (ID 0x44434532), the same ports, clocks, modes, port
budgets, supplies and sixteen CORDIC stages, with four ``dce_lane_lp`` lanes.
It gates the clocks of the SRAMs and of idle register groups in its RTL
(:doc:`plan`, Release 1.6). It drops into the 1.3 part's place: sign-off's
frozen checks hold the top's ports, pin shapes, pin order and outline to the
1.2 top's routed layout, and the lane's to the 1.2 lane's. The module names
stay ``dce_lane`` and ``handsaw_dce``, so the two parts' views must not share
a library on the chip.

In scan shift (``test_mode`` high) the SRAM clocks stay stopped, so a shift
never writes a spectrum or a pixel buffer, and the register gates pass the
clock, so the twenty chains shift as in 1.3.

Release 1.6.1 is release 1.6's layout at both levels with the bank-pool
term added on the routed top (README, Releases 1.2.1 to 1.6.1). The figures
below are those of the recording run r42 (``runs/r42_release_layouts.rst``).

=============================== ============================ ============================
item                            1.3.1 (r42)                  1.6.1 revision (r42)
=============================== ============================ ============================
die, top / lane                 264.33 x 339.12 um /         the same (frozen check)
                                126.14 x 100.44 um
pins and pin order              1.2's                        the same (frozen check)
sign-off, lane / top            PASS / PASS                  PASS / PASS
setup at SS, lane / top / flat  +43.8 / +63.8 / +48.3 ps     +39.7 / +51.5 / +43.3 ps
hold at FF, lane / top / flat,  +7.4 / +9.5 / +9.0 ps        +10.9 / +8.4 / +8.3 ps
both modes
mean clock at the port          328.4 / 246.2 / 201.8 ps     403.0 / 297.0 / 240.6 ps
registers, SS / TT / FF
register clock's port           314.5 / 236.6 / 193.4 ps     383.0 / 279.3 / 223.2 ps
registers, SS / TT / FF
power at the workload, block    359.2 mW                     152.6 mW
leakage of standard cells at    148.6 / 158.1 uW             158.4 / 170.2 uW
SS, 100 C, lane / top
IR drop, lane / top             0.25% / 1.16%                0.14% / 0.90%
tile cycles; pixel rate         11,857; 367 Mpixel/s         11,857; 367 Mpixel/s
timing views of the lane        ``build/dce_lane/views``     ``build/dce_lane_lp/views``
hand-off                        ``make handoff``             ``make handoff DERIVATIVE=lp``,
                                                             in ``build/handoff_lp``
=============================== ============================ ============================

``make handoff DERIVATIVE=lp``, run on the build of a sign-off run of the part, gathers
the revision's views into ``build/handoff_lp`` with the same files, folders
and names as the table of Hand-off views below, each checked against what
the revision's own sign-off runs read, and ``MANIFEST`` with the sha256 of
each; it refuses the lot if a view is missing or differs.

The SRAM figures rest on the kit's typical-only views, which charge each
clock pin 1.345 pJ on both edges whether or not the SRAM is accessed. The
revision stops those clocks in the cycles without an access, so its saving
of about 185 mW in the SRAMs is an estimate from those views, not a
measurement of a memory. The standard cells save about 23 mW, most of it in
the lanes' clock trees and the CORDIC's registers.

Outline and pins
----------------

North is up. In the routed layout of |top-run| the lanes ``u_lane0`` (R0) and
``u_lane1`` (MY) sit above the bank band and ``u_lane2`` (MX) and ``u_lane3``
(R180) below it, with an 11.976 um channel between the west and east lanes
(x = 126.144 to 138.120 um). Each lane is 126.14 x 100.44 um, and the band runs
from y = 100.44 to 238.68 um. The signal pins are shapes 0.2 um deep on the die
edge, and the positions below are their centres in the same layout.

==================== ====== ===== ======================================== ==================================================
ports                edge   layer position (um)                            order
==================== ====== ===== ======================================== ==================================================
``fe_in[191:0]``     north  M3    x = 128.709 + 0.036 n for bit n,         bit 0 furthest west
                                  128.709 to 135.585
``fe_out[191:0]``    south  M3    the same x as ``fe_in``                  bit 0 furthest west
``s_ref_*``          west   M4    y = 103.596 to 168.396, 0.48 pitch       from the south: ``tdata[0]`` to ``tdata[127]``,
                                                                           ``tlast``, ``tready``, ``tuser[0]`` to ``[4]``,
                                                                           ``tvalid``
``s_pix_*``          west   M4    y = 171.420 to 234.780, 0.96 pitch       from the south: ``tdata[0]`` to ``tdata[63]``,
                                                                           ``tlast``, ``tready``, ``tvalid``
``m_spec_*``         east   M4    y = 103.596 to 168.396, 0.48 pitch       as ``s_ref_*``
``m_diff_*``         east   M4    y = 170.172 to 236.028, 0.672 pitch      from the south: ``tdata[0]`` to ``tdata[63]``,
                                                                           ``tlast``, ``tready``, ``tuser[0]`` to ``[31]``,
                                                                           ``tvalid``
control, west chains south  M7    x = 125.136 down to 114.896              westward from the channel: ``clk`` (125.136),
                                                                           ``reg_phase``, ``rst_n``, ``scan_en``,
                                                                           ``test_mode``, the ``scan_in`` of chains 0 to 7
                                                                           and 12 to 15, then their ``scan_out``
east chains, AXI     south  M7    x = 139.152 up to 184.976                eastward from the channel: the ``scan_in`` of
                                                                           chains 8 to 11 and 16 to 19, their ``scan_out``,
                                                                           then ``s_axil_*`` by name, bit 0 first
==================== ====== ===== ======================================== ==================================================

The south M7 pins stand 0.256 um apart (four M7 tracks) and skip the supply
straps, which leaves a few wider gaps in each group. The exact positions of all
pins are labelled in the top's GDS.

The front-end bus passes straight through the block. ``fe_in`` and ``fe_out``
take one M3 track a bit at the same x positions and in the same order, centred
on the channel, and the north and south neighbours' buses line up bit for bit.
The 192 bits take 6.9 um of the channel. Inside, the bus runs down the channel
to two register stages in the band, ``u_frontend_pipe.fe_stage`` and
``u_frontend_pipe.fe_out``, and from there down the channel to the south edge.
``fe_out`` is ``fe_in`` delayed by exactly two core cycles. The stages have no
reset and keep running through either reset.

The lane's abstract closes M1 to M6 over the whole lane, and inside the block
only M7 crosses a lane. The top routes north to south over the lanes on M7
between its supply straps, and east to west only in the band and across the
channels. The block uses M7 all over the die, and the chip must not route on M7
or below anywhere over it.

Clocks
------

``clk`` enters on M7 at x = 125.136 um on the south edge and drives the block's
clock tree, which also feeds the four lanes' clock pins. The SDC times it as
driven by a ``BUFx4_ASAP7_75t_R``. The port budgets (see Port budgets) are
taken against the mean clock arrival at the block's port registers, not against
the ``clk`` pin. The chip must therefore drive the ``clk`` pin earlier than
its registers that talk to the block by this insertion delay, as for any macro
with a clock latency:

========== =================================== ======== ======== ======== ==========
clock      where                               SS       TT       FF       run
========== =================================== ======== ======== ======== ==========
clk_core   mean at the top's port registers    354.6 ps 265.7 ps 218.5 ps |top-run|
clk_core   largest distance of one of them     43.0 ps  -        -        |top-run|
           from that mean
clk_reg    mean at the register-clock port     372.8 ps 273.8 ps 221.1 ps |top-run|
           registers
clk_core   mean at the lane's 801 port         185.2 ps 138.3 ps 113.1 ps |lane-run|
           registers, from the lane's pin
========== =================================== ======== ======== ======== ==========

Each released part has trees of its own, so the chip balances each to its
own means. From each part's recording run (sign-off's clocks check, the mean
over the port registers of each clock, in ps after the ``clk`` pin):

======= =========== ============================= =============================
part    run         core clock, SS / TT / FF      register clock, SS / TT / FF
======= =========== ============================= =============================
1.2.1   r42         328.4 / 246.2 / 201.8         314.4 / 236.5 / 193.4
1.3.1   r42         328.4 / 246.2 / 201.8         314.5 / 236.6 / 193.4
1.4.1   r42         336.1 / 248.1 / 201.5         328.5 / 243.0 / 197.2
1.5.1   r42         356.3 / 262.4 / 212.8         360.9 / 267.8 / 218.0
1.6.1   r42         403.0 / 297.0 / 240.6         383.0 / 279.3 / 223.2
======= =========== ============================= =============================

Example at SS: if the chip's registers beside the block see a clock edge at
time T, the block's ``clk`` pin must see it at T - 354.6 ps. An
``m_diff_tdata`` bit then leaves its port register at T and has its 380 ps
budget outside the block. With the pin balanced to T instead, the outputs
would start 355 ps late and no output budget would hold. The means are
sign-off's (its clocks check, over the port registers of each clock); ``make
port-clocks`` reads them again with the lanes' netlists linked flat, each
level on its own sign-off parasitics; on the 1.4.1 and 1.6.1 tops of r42 it
read the core clock's mean at SS 5.1 ps later and 7.6 ps earlier than
sign-off, whose port registers differ from it by one.

Inside, the top feeds each lane's ``clk`` pin from the tree net that arrives one
lane insertion delay ahead of the top's registers, so that the lanes' registers
fall near the top's. The tree's tap points leave them 31 to 51 ps after the
top's mean at SS. A lane whose pin still came more than 8 ps early gets a
delay buffer ahead of its clock buffer (none in |top-run|). The crossbar
stages across the lane edge absorb the rest, and flat timing, which times
them with the lanes' netlists, passes with +48.3 ps of setup and +9.0 ps of
hold (|top-run|). The final flow report of the 1.2.1 top, which revision 2
keeps as it is (``8_final.lane_clocks.rpt``), gives the arrival at each
lane's pin and where the lane's registers then fall against the top's mean,
which that report puts at 326.8 ps at SS:

======== ============== ==================== ============== ==============
lane     pin at SS      lane registers       pin at TT      pin at FF
                        against the top, SS
======== ============== ==================== ============== ==============
u_lane0  188.2 ps       +47.2 ps             146.2 ps       123.8 ps
u_lane1  172.4 ps       +31.5 ps             131.4 ps       109.7 ps
u_lane2  191.2 ps       +50.3 ps             149.1 ps       126.6 ps
u_lane3  179.2 ps       +38.3 ps             137.7 ps       115.6 ps
======== ============== ==================== ============== ==============

Register clock
~~~~~~~~~~~~~~

The register clock ``clk_reg`` is made inside the block from the core clock by
a clock gate enabled by ``reg_phase``, at half the core rate (1882 ps). The
chip's clock generator must drive ``reg_phase`` from the same divider that
clocks the AXI4-Lite master, high in the core cycle that begins at the master's
rising edge. The block registers ``reg_phase`` at its pin, so its register clock
rises at the master's next rising edge, which is exactly where the master's own
next edge falls. With that rule the master and all four subsystems share every
register-clock edge. No reset touches the pin register or the gate, so the
register clock runs through either reset.

Example: number the core edges 0, 1, 2 and so on, and let the master's clock
rise at even edges. ``reg_phase`` is high from edge 0 to edge 1, from edge 2 to
edge 3, and so on. The pin register holds it high from edge 1 to edge 2, and the
gate passes edge 2. If ``reg_phase`` were driven one cycle earlier, as an
ordinary enable, the block would run on odd edges and an AXI4-Lite input would
have 941 - 940 = 1 ps before it is captured, less than the 28 ps setup
uncertainty.

AXI4-Lite is budgeted against the register clock: inputs arrive 940 ps after
its edge at the block's register-clock port registers, and outputs must be
captured at the next edge, 1882 ps later. Those registers see the clock at
the register clock's mean arrival of the Clocks table above, and the
master's registers must be balanced to it.

Shift clock
~~~~~~~~~~~

In scan shift the same ``clk`` pin carries ``clk_shift`` at up to 100 MHz
(10 ns), with ``scan_en`` and ``test_mode`` high. ``test_mode`` holds the
register-clock gate and the inferred clock gates open, and one clock shifts
all twenty chains. Each port has half the shift period outside the block. Shift
timing at sign-off has +4.50 ns of setup slack at SS and +8.1 ps of hold slack
at FF (|top-run|). In shift mode the AXI4-Lite inputs are budgeted against the
core port registers' mean clock and captured behind the open register-clock
gate, so the flow repairs hold in shift mode as well after routing.

Port budgets
------------

Each port of the top is registered at the pin. Its budget is the input or
output delay that the SDC gives the outside, against the mean port-register
arrival above, and the inside keeps the rest of the period less the 28 ps setup
uncertainty. Inputs are timed as driven by a ``BUFx4_ASAP7_75t_R`` and outputs
with a 10 fF load. The minimum delay outside is 0 ps on all ports, which means
the neighbour's clock-to-output alone covers hold. In functional mode:

======================================= ========= ======== ======== ==============================
ports                                   clock     outside  inside   note
======================================= ========= ======== ======== ==============================
``s_pix_*``                             clk_core  420 ps   493 ps
``s_ref_*``                             clk_core  500 ps   413 ps
``m_diff_*``                            clk_core  380 ps   533 ps
``m_spec_*``                            clk_core  500 ps   413 ps
``fe_in``, ``fe_out``                   clk_core  380 ps   533 ps
``reg_phase``                           clk_core  380 ps   533 ps
``s_axil_*`` except ``s_axil_aresetn``  clk_reg   940 ps   914 ps   of the 1882 ps period
``scan_in``, ``scan_out``               clk_core  470.5 ps 442.5 ps
``scan_en``, ``test_mode``              clk_core  470.5 ps 442.5 ps held at 0 in this mode
``rst_n``                               none               941 ps   reach to its synchronizer, no
                                                                    hold check
``s_axil_aresetn``                      none               1882 ps  as ``rst_n``
======================================= ========= ======== ======== ==============================

In scan shift each clocked port has 5000 ps outside and 4972 ps inside, and
each reset 5000 ps of reach. ``make budgets`` writes these budgets from the SDC
files of both levels into ``build/budgets``, one CSV file a level, and ``make
handoff`` carries them. The lane's file also shows how each lane budget splits
its stage with the top. Most lane ports meet a top register, and of the 913 ps
that the period leaves after uncertainty the top's side takes 470 ps and the
lane's 443 ps. ``diff_ready`` enters logic in the lane and is split 421 ps to
492 ps, and the lanes' ``scan_out`` runs on to the top's pins, which leaves the
lane 172 ps.

Resets
------

The two resets are independent and asynchronous at their pins, and neither
needs a timing relation to ``clk``. Either may be asserted alone. ``clk`` and
``reg_phase`` must keep running through both, since the register domain counts
its reset in register-clock cycles.

================== ======================= ===================================================
reset              minimum                 what it does alone
================== ======================= ===================================================
``rst_n``          16 cycles of ``clk``    Resets the core through a synchronizer and a
                   (15.1 ns)               pipeline: lanes, bank states, crossbar, tile
                                           numbers and stream ports. All four streams are
                                           aborted. The register domain keeps running and
                                           keeps its contents, including ``CONTROL`` and
                                           ``WEIGHT_FLOOR``.
``s_axil_aresetn`` 16 cycles of            Resets the AXI4-Lite slave and the register file
                   ``clk_reg`` (32 of      to their defaults, which disables every lane. Lanes
                   ``clk``, 30.1 ns)       finish the tiles they have taken, and no new tile
                                           starts until software enables a lane again.
================== ======================= ===================================================

After ``rst_n`` the sources and sinks must keep this order:

#. ``s_pix_tready``, ``s_ref_tready``, ``m_diff_tvalid`` and ``m_spec_tvalid``
   fall within four core cycles of the assertion and stay low until at most
   five core cycles after the release.
#. Both sources, s_pix and s_ref, restart at beat 0 of one and the same tile.
   The block numbers tiles from 0 again and pairs the n-th reference after the
   reset with the n-th test tile. A source that was in the middle of a tile
   drops the rest of it. A source may offer the first beat in the first cycle
   after the release, and it is taken when TREADY rises.
#. The sinks of m_diff and m_spec discard any partial tile. The next beat they
   accept is beat 0 of the first tile after the reset.
#. Core-side registers answer SLVERR from the second core cycle of the reset
   until one cycle after the core is released. ``STATUS[0]`` (core in reset) is
   a register-domain bit and can be polled throughout.

After ``s_axil_aresetn``, ``s_axil_awready``, ``_wready``, ``_arready``,
``_bvalid`` and ``_rvalid`` fall at the second register-clock edge of the reset
and stay low until the release. ``s_axil_awready``, ``_wready`` and
``_arready`` rise at the third register-clock edge after the release, so an
access is accepted at the fourth edge at the earliest. Software must then
write ``CONTROL`` again, and ``WEIGHT_FLOOR`` if it should differ from the
default 0x000100.

At power-up, hold both resets until ``clk`` and ``reg_phase`` run, then release
them in either order. ``fe_out`` follows ``fe_in`` through either reset.

Power and supplies
------------------

Power at sign-off is taken at TT (0.7 V, 25 C) on the sustained workload, with
all four lanes busy at the 941 ps clock. The activity comes from a simulation
without cell delays and leaves glitch power out. The SRAMs' power comes only
from their typical-only Liberty views and a fixed allowance a macro (1 mW a lane
SRAM, 2 mW a bank), and any figure that contains it is an estimate.

====================== =========== ========== ==========================================
part                   power       run        note
====================== =========== ========== ==========================================
one lane               76.6 mW     |lane-run| estimate, 62.8 mW of it in the SRAMs
four lanes             306.3 mW    |top-run|  estimate, each lane at 76.6 mW
eight bank SRAMs       39.9 mW     |top-run|  estimate
the top's cells        12.9 mW     |top-run|
whole block            359.2 mW    |top-run|  estimate
====================== =========== ========== ==========================================

At the 1.1875 GHz grade the workload runs at 842 ps, and the SRAMs'
allowances scale with the clock (1.12 mW a lane SRAM, 2.24 mW a bank):

====================== =========== ============ ==========================================
part                   power       run          note
====================== =========== ============ ==========================================
one lane               85.8 mW     |grade-run|  estimate, 70.1 mW of it in the SRAMs
eight bank SRAMs       44.5 mW     |grade-run|  estimate
the top's cells        15.2 mW     |grade-run|
standard cells, block  78.0 mW     |grade-run|  67.9 mW at 1.0625 GHz (1.3.1)
whole block            403.0 mW    |grade-run|  estimate
====================== =========== ============ ==========================================

The supply pins are the top's M7 straps (|top-run|), 0.544 um wide. Over the
lanes there is one strap of each net every 5.4 um: 49 VSS straps centred at
x = 2.7 + 5.4 k um (k = 0 to 48) and 48 VDD straps at x = 5.4 + 5.4 k um
(k = 0 to 47). Over the band (y = 100.44 to 238.68 um) only the straps of even k
continue, and none in the hub column between the fourth and fifth bank
(x = 108.196 to 156.168 um), which keeps M7 there for the crossbar. Thus 20 VDD
and 20 VSS straps run the full height of the die, and the others stop at the
band's edges, which gives 76 VDD and 78 VSS pin shapes. The chip's grid should
meet them from M8. Under them the top's grid has M1 and M2 rails along its rows
at 0.54 um pitch, M5 straps at 2.16 um and M6 straps at 4.32 um. The banks are
joined through M5 straps over their M4 rails.
Each lane is reached where the M7 straps cross its supply pins, 23 VDD and 23
VSS straps on M6 (|lane-run|).
The routed layout also lists the ends of the band's M1, M2 and M6 supply lines
at the west and east edges as supply pins. The drop analysis did not use them
as supply points.

The static drop of each rail is budgeted at 3% in all and shared between the
levels, because their drops add: 1% inside the lane, from its M6 supply pins
inward, and 2% in the top, from the M7 straps to the lanes' pins and the top's
cells. In the top's analysis each lane draws the 76.6 mW of its sign-off run.

======== ========= ================================== ==========
level    budget    measured, worst rail               run
======== ========= ================================== ==========
lane     1%        0.25% (VSS, 1.78 mV)               |lane-run|
top      2%        0.90% (VSS, 6.30 mV at a clock     |top-run|
                   buffer in the hub)
both     3%        1.15%
======== ========= ================================== ==========

Both analyses hold the supply pins at the ideal voltage along their whole
shapes. The chip's drop up to the M7 straps comes on top of these figures.

Test
----

The block is full scan. All functional flops are scan flops except the first
stages of the two reset synchronizers, and the spare flops stand in the chains
of their clock domain too. Each chain stays in one clock domain and needs no
lock-up latch.

====== ========= =========== ============================================================
mode   scan_en   test_mode   what it constrains
====== ========= =========== ============================================================
func   0         0           ``clk_core`` at 941 ps, ``clk_reg`` at 1882 ps, the port
                             budgets above
shift  1         1           ``clk_shift`` at 10 ns on ``clk``, every port at half the
                             period
====== ========= =========== ============================================================

``test_mode`` holds the clock gates open and routes both resets around their
synchronizers. Hold ``rst_n`` and ``s_axil_aresetn`` high while shifting, as
the shift check did. Each scan flop stores the complement of its scan input.
A chain therefore inverts at each stage, and a chain with an odd number of
flops delivers the complement of what went in.

============= ========================== ======================================= ======= ========
chain         ports                      flops                                   length  inverts
============= ========================== ======================================= ======= ========
0             ``scan_in[0]``,            the top's register-clock flops          125     yes
              ``scan_out[0]``
1, 2          ``[1]``, ``[2]``           the top's core flops                    2,464   no
3             ``[3]``                    the top's core flops                    2,465   yes
4+4l          ``[4+4l]``                 chain 0 of lane l                       1,560   no
5+4l to 7+4l  ``[5+4l]`` to ``[7+4l]``   chains 1 to 3 of lane l                 1,561   yes
============= ========================== ======================================= ======= ========

The chains hold 32,230 flops, 7,466 of the top and 6,191 in each lane. The
longest takes 2,448 shift cycles to load, 24.5 us at 100 MHz. The order of the
flops inside each chain follows the clock tree's leaves and changes with each
layout, so test patterns must be made from the routed netlists. The ports, the
lengths and each chain's first and last flop are fixed. These lengths are
those that the scan shift check (``make check-scan-final``) traced and shifted
through all twenty chains of the routed netlists of |lane-run| and |top-run|,
both levels together.

Hand-off views
--------------

``make handoff`` gathers the views below into ``build/handoff``, one folder a
level, and writes ``build/handoff/MANIFEST`` with the sha256 of each file, for
``sha256sum -c MANIFEST`` to check a copy. It refuses the lot if a view is
missing, if a level's sign-off report is not a pass, or if a view differs from
what its level's sign-off run read or was not written from the layout that run
read. A rebuilt layout must therefore be signed off again before it can be
handed off. The run column names the run whose layout or constraints each file
belongs to.

======================================= ======= ============ ====================== ====================
file                                    level   corner, mode written by             run
======================================= ======= ============ ====================== ====================
``dce_lane/dce_lane.lef``               lane                 ``lane-views``         |lane-run|
``dce_lane/dce_lane_SS.lib``            lane    SS           ``lane-views``         |lane-run|
``dce_lane/dce_lane_TT.lib``            lane    TT           ``lane-views``         |lane-run|
``dce_lane/dce_lane_FF.lib``            lane    FF           ``lane-views``         |lane-run|
``dce_lane/dce_lane.gds``               lane                 ``lane-final``         |lane-run|
``dce_lane/dce_lane.v``                 lane                 ``lane-final``         |lane-run|
``dce_lane/dce_lane.SS.spef``           lane    SS           ``lane-signoff-full``  |lane-run|
``dce_lane/dce_lane.TT.spef``           lane    TT           ``lane-signoff-full``  |lane-run|
``dce_lane/dce_lane.FF.spef``           lane    FF           ``lane-signoff-full``  |lane-run|
``dce_lane/dce_lane.func.sdc``          lane    func         checked in             |lane-run|
``dce_lane/dce_lane.shift.sdc``         lane    shift        checked in             |lane-run|
``dce_lane/dce_lane.budgets.csv``       lane    func, shift  ``budgets``            |lane-run|, |top-run|
``handsaw_dce/handsaw_dce.gds``         top                  ``top-final``          |top-run|
``handsaw_dce/handsaw_dce.v``           top                  ``top-final``          |top-run|
``handsaw_dce/handsaw_dce.SS.spef``     top     SS           ``top-signoff-full``   |top-run|
``handsaw_dce/handsaw_dce.TT.spef``     top     TT           ``top-signoff-full``   |top-run|
``handsaw_dce/handsaw_dce.FF.spef``     top     FF           ``top-signoff-full``   |top-run|
``handsaw_dce/handsaw_dce.func.sdc``    top     func         checked in             |top-run|
``handsaw_dce/handsaw_dce.shift.sdc``   top     shift        checked in             |top-run|
``handsaw_dce/handsaw_dce.budgets.csv`` top     func, shift  ``budgets``            |top-run|
``MANIFEST``                            both                 ``handoff``
======================================= ======= ============ ====================== ====================

The top's GDS already holds the four lanes, merged from the lane's GDS. The
top's netlist instantiates ``dce_lane`` four times as a macro, and a complete
netlist takes the lane's netlist beside it. Timing at chip level reads each
lane either by its Liberty views or by its netlist and SPEF under each lane
instance, as the flat timing of |top-run| did. The lane's Liberty views were
written in its functional mode.

A few things about these views need care:

* The kit has one extraction model, so the SS, TT and FF SPEF files of a level
  hold one and the same extraction, and the MANIFEST shows the same sha256 for
  them. The corners differ only in their Liberty.
* The SDC files source the sign-off command's ``sdc.tcl`` for
  ``at_mean_arrival``, which references the port delays to the mean clock
  arrival at the port registers. That file is not part of the hand-off.
  Without it the same budgets follow from delays against the clock source: add
  the mean arrival of the port's clock and corner (Clocks table) to each input
  delay and subtract it from each output delay.
* The SRAMs (``fakeregfile_128x64`` and ``fakeram7_256x32`` in the lanes,
  ``fakeram_256x128`` in the banks) have no layout in the kit and are empty
  cells in both GDS files.
* There is no abstract LEF and no Liberty view of the top itself. The top's
  pins are labelled in its GDS at the positions of the pin table above.

Not checked, and estimates
--------------------------

* Paths through the SRAMs are timed by their typical-only views with a 10%
  derate at every corner, and the SRAMs' power and the drop that follows from
  it rest on the same views. These figures are estimates (|lane-run|,
  |top-run|).
* The DRC deck ran on sampled windows, 36 of 143 in the lane (|lane-run|) and
  184 of 918 in the top (|top-run|). The share of the wiring that revision
  2 added on the 1.2.1 top that lies in the top's windows was not measured
  for r42 (``scripts/eco_drc_cover.py`` gave 58% on release 1.3's, 77% with a
  second draw); the rest was checked by the router's own rule check only. Three more draws of each level ran on the layouts of 1.1 (run
  r15 lists the windows). Markers in the rule classes that the kit's own
  blocks break too (25,234 in the lane, 152,436 in the top) are not judged.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins without extracting devices, and traced the lanes inside the top to
  their pins only. The kit has no antenna rules.
* Only static drop was analysed, with ideal supplies at the pins, and the power
  leaves glitches out.
* Scan capture is not constrained. No mode has ``test_mode`` high and
  ``scan_en`` low, and capture timing at any speed is unchecked. No test patterns
  or fault coverage were made, and only shift was simulated.
* Sign-off's equivalence checks compare the netlists with ``scan_en`` and
  ``test_mode`` at 0 and leave ``scan_out`` out.
* Clock-domain crossings were searched in functional mode only, for structure.
  The test-mode bypass of the resets is listed with a reason and not verified.
