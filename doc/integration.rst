Handsaw-DCE integration notes
=============================

The image computer carries four Handsaw-DCE subsystems, one for each sensor
tap. Each one sits between the front end (north) and the defect classifier
(south), with the memory fabric's stream ports on its west and east edges. These
notes cover what the chip's integrator must provide and what the block promises
at its edges. Ports and registers are specified in :doc:`interface`.

Pin sides and bit order
-----------------------

=========================================== ====== ==============================================
ports                                       edge   placement
=========================================== ====== ==============================================
``fe_in[191:0]``                            north  centred on the channel between lanes 0 and 1,
                                                   bit 0 furthest west
``fe_out[191:0]``                           south  the same x positions as ``fe_in``, same order
``s_pix_*``, ``s_ref_*``                    west   on the bank band
``m_diff_*``, ``m_spec_*``                  east   on the bank band
``s_axil_*``, ``clk``, ``rst_n``,           south  beside ``fe_out``
``reg_phase``, ``scan_*``, ``test_mode``
=========================================== ====== ==============================================

Because ``fe_in`` and ``fe_out`` keep the same x positions and bit order, the
front-end bus passes straight from the north neighbour through the block to the
south neighbour. Its two register stages are the block's own and have no reset.

The top routes north to south over the lanes on M7 only, and east to west only
in the bank band.

Register clock
--------------

The register clock is made inside the block from the core clock by a clock gate
enabled by ``reg_phase``. The chip's clock generator must drive ``reg_phase``
from the same divider that clocks the AXI4-Lite master, high in the core cycle
that begins at the master's rising edge. The block registers ``reg_phase`` at its
pin, so its register clock rises at the master's next rising edge, which is
exactly where the master's own next edge falls. With that rule the master and
the four subsystems share every register-clock edge.

Example: number the core edges 0, 1, 2 and so on, and let the master's clock
rise at even edges. ``reg_phase`` is high from edge 0 to edge 1, from edge 2 to
edge 3, and so on. The pin register holds it high from edge 1 to edge 2, and the
gate passes edge 2. If ``reg_phase`` were driven one cycle earlier, as an
ordinary enable, the block would run on odd edges and an AXI4-Lite input would
have only 941 - 940 = 1 ps before it is captured.

AXI4-Lite timing is budgeted against the register clock: inputs arrive 940 ps
after its edge and outputs must be captured at the next edge.

Lane orientations
-----------------

The lane is hardened once and placed four times: ``u_lane0`` R0 and ``u_lane1``
MY above the bank band, ``u_lane2`` MX and ``u_lane3`` R180 below it. Every
lane's pins lie on one long edge, which faces the band, with the crossbar pins at
the end nearest the hub.

Reset sequencing
----------------

The two resets are independent. Either may be asserted alone, and the clocks
must run through both.

* ``rst_n`` must be held for at least 16 core cycles. It aborts all four
  streams. After it, the sources of s_pix and s_ref must both restart at beat 0
  of one and the same tile, since the block numbers tiles from 0 again and pairs
  the n-th reference with the n-th test tile. The sinks of m_diff and m_spec
  must discard a partial tile.
* ``s_axil_aresetn`` must be held for at least 16 register-clock cycles. It
  disables every lane, so software must write ``CONTROL`` again after it. Tiles
  already taken by a lane still come out.
* At power-up, hold both resets until the clock runs, then release them in
  either order. The first AXI4-Lite access may follow in the next register-clock
  cycle.

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are high and ``clk`` runs at up to
100 MHz. ``test_mode`` holds the register-clock gate open and bypasses the reset
synchronizers, so one clock shifts all twenty chains. Chains 0 to 3 are the
top's own (the register-clock registers on a chain of their own), and chains
``4+4l`` to ``7+4l`` belong to lane ``l``.
