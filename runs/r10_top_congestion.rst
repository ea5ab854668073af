Top: global-route congestion and the cells added after synthesis (r10)
======================================================================

Global routing of the signed-off top (r09) ended 5,050 tracks over the
routing reserve on 4,264 gcell edges after repair, and 3,571 tracks on 2,986
edges at the first route. The router reported the cause itself::

    [INFO GRT-1286] Routing has little room in the area from (107.2, 127.7) to
    (156.2, 190.4) um: 5164 nets must cross its edge, and at these settings the
    router counts 5696 tracks across it.

That area is the hub between the fourth and fifth bank. Every crossbar stage
starts or ends in it, and over a bank only M6 runs east to west, so most of
its nets leave through its north and south edges on M3, M5 and M7. The
congestion map (``r10_congestion_r09.png``, from ``scripts/congestion_map.py``)
shows a solid row of vertical overflow along the north edge of the request
fences, and by layer the first route was over on M3 (2,114 tracks), M6 (667),
M5 (395) and M7 (233). The nets through the hot edges were the lanes' request
data into the hub's request multiplexers and the multiplexers' outputs into
the hub request registers.

The M7 strap pitch of r09 was the trigger. Halving it to 5.4 um for the lanes'
IR drop took a fifth of the M7 tracks over the whole die, the hub included,
and moved the hub's north-south traffic down onto M5 and M3. The full
flow with the r08 pitch (10.8 um) routed with 769 tracks over.

Each idea was judged by a global route on the r09 placement with only the grid
changed (marked "same"), or by the full flow from the floorplan ("full"). All
runs used 4 threads, and the setup figure is the flow's own, on the global
route after repair.

===================================== ===== =========== ============ =========
change (on r09)                       run   first route after repair setup SS
                                            (tracks)    (tracks)     (ps)
===================================== ===== =========== ============ =========
r09 as signed off                     full  3,571       5,050        +8.3
M7 at 10.8 um everywhere (r08 grid)   full  769         877          +39.4
routability-driven placement          full  3,571       5,050        +8.3
M7 at 10.8 um over the band only      same  1,146       1,716        +36.3
and no M7 over the hub column         same  55          121          +33.8
M7 at 5.4 um, none over the hub       same  76          877          -16.8
===================================== ===== =========== ============ =========

Routability-driven placement changed nothing: the placer found no congestion
worth swelling cells for, because the shortage lies on the hub's edges and
not in its cell density.

The second, fourth and fifth rows are the finding: the lanes need the dense straps,
the band does not, and the hub column needs none. The top's grid now keeps
every M7 strap pair over the lanes, every second pair over the band and none
over the hub column (``flow/top/pdn.tcl``). The hub's cells draw a few
milliwatts and take it through the M6 straps from the pairs on either side.
The cut straps keep their parts over the lanes, which still reach the die edge
as supply pins.

With that grid the full flow gave 27 tracks over at the first route. The
global-route hold repair then padded some 2,800 paths with a 20 ps margin,
which had been set for front-end inputs whose extracted hold came 14 ps under
the estimate. The repair after detailed routing, which times the extracted
wires, now covers that gap, so global routing repairs hold to the tree stage's
10 ps margin. After repair 34 tracks stay over.

==================================== ========= ========== =============
full flow from the floorplan         first     after      setup / hold
                                     route     repair     (flow, ps)
==================================== ========= ========== =============
new grid, hold margin 20 ps          27        40         +62.4 / +16.8
new grid, fence halo 1.08 um         467       459        +34.9 / +18.9
new grid, hub padding 2 sites        50        50         +22.9 / +20.0
new grid, placement seed 2           62        215        +38.6 / +18.5
new grid, repair wires on M4 and M5  -         -          +0.9 / +9.3
new grid, hold margin 10 ps          27        34         +74.0 / +12.6
==================================== ========= ========== =============

What is left is one track on each of about thirty gcell edges. Most lie in
the gcell column at x = 107.7 to 108.3 um, which the fourth bank's east edge
covers for 0.47 of its 0.57 um, so that gcell keeps only part of its
horizontal capacity (8 tracks) for the nets that leave the hub westward; the
fifth bank's west edge falls near a gcell boundary and shows none. The rest lie
on the west edge of the return fence at x = 126 um. More congestion rounds
(300) end at 26 tracks, and cutting every other M6 strap over the band, on
the same placement, changed nothing (27 and 34 tracks), so M6 is not what
those edges lack. Every edge has free tracks, and detailed routing
ends with 0 markers. The remainder is listed in ``signoff/pending``. The
congestion map of the new grid's first route is ``r10_congestion_new.png``
(the same layout as the recording run r11).

Cells added after synthesis
---------------------------

``scripts/cell_growth.py`` sorts the cells of a layout by the step that added
them, from the names the router gives its cells. The synthesized count is the
netlist's standard cells, as the sign-off command's size check counts them
(21,482). The 23,524 of s01 counted the same way on an earlier synthesis.

================================ ========== ==========
top, cells                       r09        new grid
================================ ========== ==========
synthesized                      21,482     21,482
removed or renamed               -268       -9
setup repair (repeaters)         +7,831     +7,824
hold repair                      +5,722     +3,175
port buffers                     +726       +718
clock tree                       +565       +546
slew and load repair             +236       +218
setup repair (rebuilt logic)     +372       0
scan enable tree                 +70        +65
placed, without taps and fill    36,738     34,021
================================ ========== ==========

The repeaters are on the crossbar's long wires: some 4,000 nets of up to
150 um between the lanes, the hub and the banks, about two repeaters each. A
repair that estimated them on M4 and M5 instead of M3 and M4 kept the same
number and lost 60 ps, because the router does put most of them low. Of the
hold buffers of r09, 2,055 sat on scan paths (a flop's QN straight into the
next flop's SI, where the tree's 50 to 70 ps of skew between leaves exceeds
the flop's clock-to-output) and most of the rest on register-to-register
paths in the hub; the new grid and the lower global-route margin together removed 2,547 of
them. A
repair of the tree's skew (``repair_clock_tree``) raised the skew from 69 to
87 ps and added hold buffers, so it was not kept. Ordering the chains by clock
leaf after the tree would remove most of the scan hold buffers and was not
tried.

The figures of the flow's own extraction above are estimates; the sign-off
figures of the new grid are in the record of the next run.
