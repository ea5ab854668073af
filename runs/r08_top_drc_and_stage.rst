Top: DRC run time and the lane-to-hub stage (r08)
=================================================

The first full sign-off of the top (r06) was stopped in its DRC check with
157,083 markers. All of them were in rule classes that stock blocks break too
(the V*.M*.AUX.2 via rules, M4.S.5, LIG.S.4-5, M1.S.2 and a few more), which
the command reports and does not judge: a full ``--only drc`` run on that
layout passed with 0 violations in 1,386 s. The hub uses M6 for its east-west
traffic, and V5.M6.AUX.2 fires on nearly every via onto a horizontal M6 wire.

The real fault was in the GDS merge. Reading the lane's GDS appended its own
copies of the kit cells and of the router's vias to the top's cells of the
same name (AO32x2 had 224 shapes instead of 112), so the lane's content inside
the top was 17.2 M shapes instead of 9.1 M. The merge now reads a copy of the
lane's GDS with those shared cells emptied; the lane inside the top equals the
lane's own GDS, and the deck took 959 s.

The lane-to-hub stage measured 157.3 um against the 150 um rule, because the
band's register strips had grown to 26 um and 133 of the 1,104 hub request
registers sat in fence corners 150 to 157 um from the farthest lane. The
request fences are now cut in three steps that keep their outer edge within
148 um of every lane request pin.

======================== ================== ==================
figure                   r06                r08
======================== ================== ==================
lane request to hub      157.3 um           146.7 um
hub to bank              128.0 um           130.8 um
bank to hub return       135.0 um           136.1 um
hub return to lane       124.9 um           114.1 um
setup at SS (sign-off)   +51.4 ps           +60.7 ps
hold at FF (sign-off)    +13.4 ps           +14.0 ps
overflow over reserve    324 tracks         877 tracks
judged DRC violations    0                  0
======================== ================== ==================

The smaller fences cost routing: global routing ends 877 tracks over the
reserve on 855 edges, in the rows just above and below the fences, all with
free tracks, and detailed routing still ends with 0 markers. Pulling each
register's input logic into its fence moved the overflow into the middle
column (862 tracks) and cost 30 ps of setup, so it was dropped. The overflow
is open.
