Sustained run: tile time and lane-bank pairs (b01)
==================================================

The first sustained run printed ``FIGURE tile_cycles 24740``, over the 14,000
budget, while every beat matched the model. A lane's ``pix_ready`` says only
whether the next beat fits, and a lane still filling its second pixel buffer
showed it every other cycle. The dispatcher therefore gave a third tile to a
busy lane while others sat idle. It now counts each lane's tiles from the first
pixel beat to the last difference beat and starts a tile only in a lane with a
buffer to spare. The run then gave 11,857 cycles for every steady-state tile of
every lane.

The same run read only 21, later 28, of the 32 lane-bank pairs. References went
into whichever bank came free next, and the traffic settled into a fixed
pattern, so three passes of the case read no more pairs than one. Reference
``t`` now goes to bank ``(t + t/4) mod 8`` and the fill waits for it. With
lanes taking tiles in turn, lane ``l`` reads banks ``l + 5k mod 8``, every bank
in eight of its tiles.

=================================== ============= ==========================
run                                 tile_cycles   lane-bank pairs read
=================================== ============= ==========================
first RTL                           24,740        21 of 32
dispatcher counts tiles             11,857        28 of 32
reference bank (t + t/4) mod 8      11,857        32 of 32, all 6 cycles
=================================== ============= ==========================
