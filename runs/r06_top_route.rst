Top: clock tree and routing (r06)
=================================

Five faults stood between the placed top and a routed one.

* Global routing first overflowed by 49,350 tracks: 4,757 nets crossed the
  hub's column, and over a bank only M6 runs east to west. The band's register
  strips were widened from 13 to 26 um, which costs die height and lengthens
  the lane-to-hub stage.
* The router found no access to 1,216 pins of the mirrored lanes, whose M5
  pins fell off the top's track grid. The east lanes moved 24 nm west onto the
  grid; the channel is 11.976 um.
* The router's repair buffered 29,623 nets against crosstalk, which no limit
  asks for, and the hub overflowed again. That cure is switched off.
* With the lanes on the clock tree, the builder balanced them by their views'
  insertion delay and pulled the top's registers out to 441 ps at SS with
  -73 ps of hold. Lanes and banks now come off the tree and are fed from the
  net whose arrival suits them.
* The GDS merge lost the lane's LEF through a relative path, so three lanes
  were out of place and LVS failed; the paths are now absolute.

=================== ============= =========== ==================================
stage               setup at SS   hold at FF  other
=================== ============= =========== ==================================
placed              +54.3 ps      -6.8 ps
clock tree          +21.2 ps      +9.7 ps     top registers 372 ps, skew 57 ps
global route        +39.7 ps      +16.5 ps    after repair
final, extracted    +51.4 ps      +13.4 ps    0 router markers, 0 antenna
=================== ============= =========== ==================================

The first full sign-off of the top was stopped in its DRC check, at 89 of 184
windows, with 157,083 markers in the top cell, mostly via-to-metal width rules
in the hub (V5.M6.AUX.2 71,258, V4.M5.AUX.2 36,053, V2.M3.AUX.2 16,701,
V6.M7.AUX.2 13,177). Before it stopped it had passed lock, size, structure,
equiv, design, placement, rtl, grid, coverage, parasitics, slack, corners,
lvs, clocks, constrained, exceptions, sdc, bench, macros, power, ir and
routing. The reset crossing failed on the synchronizer's test bypass, which
synthesis had built with a consensus term; the bypass is now an instantiated
AND-OR cell. The lane-to-hub stage measured 157.3 um against the 150 um rule,
and global routing ended 320 tracks over the reserve on 296 edges, all with
free tracks. The IR-drop pass carried each lane at 0 W, because the lane's own
run was on an older lane GDS; the lane's run gives 76.2 mW a lane.
