Handsaw-DCE interface
=====================

This is what is seen at the ports and registers of the top, ``handsaw_dce``,
and of the lane partition, ``dce_lane``. Number formats, bin order and the
arithmetic are in :doc:`plan`. All streams follow AXI4-Stream: a beat transfers
in a cycle where TVALID and TREADY are both high at a rising edge of ``clk``,
and a source holds TVALID and its data until the beat transfers.

Top ports
---------

================================ ====== ===== ========= ==========================================
port                             dir    width clock     meaning
================================ ====== ===== ========= ==========================================
``clk``                          in     1               core clock, 941 ps
``rst_n``                        in     1     async     core reset, low active
``reg_phase``                    in     1     clk_core  register-clock phase from the chip's divider
``s_pix_tdata``                  in     64    clk_core  eight test pixels, pixel ``8j+i`` in bits [8i+7:8i]
``s_pix_tvalid``, ``_tready``    in/out 1     clk_core
``s_pix_tlast``                  in     1     clk_core  expected on beat 127 of a tile
``s_ref_tdata``                  in     128   clk_core  four reference bins, location ``4j+i`` in [32i+31:32i]
``s_ref_tuser``                  in     5     clk_core  reference block exponent ``e_ref``
``s_ref_tvalid``, ``_tready``    in/out 1     clk_core
``s_ref_tlast``                  in     1     clk_core  expected on beat 255
``m_diff_tdata``                 out    64    clk_core  four differences, pixel ``4j+i`` in [16i+15:16i]
``m_diff_tuser``                 out    32    clk_core  ``dx`` in [15:0], ``dy`` in [31:16], Q11 pixels
``m_diff_tvalid``, ``_tready``   out/in 1     clk_core
``m_diff_tlast``                 out    1     clk_core  on beat 255
``m_spec_tdata``                 out    128   clk_core  four test bins, as ``s_ref_tdata``
``m_spec_tuser``                 out    5     clk_core  test block exponent ``e_fwd``
``m_spec_tvalid``, ``_tready``   out/in 1     clk_core
``m_spec_tlast``                 out    1     clk_core  on beat 255
``s_axil_aresetn``               in     1     async     register-domain reset, low active
``s_axil_awaddr``, ``_araddr``   in     12    clk_reg   byte address; bits [1:0] ignored
``s_axil_awvalid``, ``_awready`` in/out 1     clk_reg
``s_axil_wdata``                 in     32    clk_reg
``s_axil_wstrb``                 in     4     clk_reg   byte enables
``s_axil_wvalid``, ``_wready``   in/out 1     clk_reg
``s_axil_bresp``                 out    2     clk_reg   OKAY 0, SLVERR 2, DECERR 3
``s_axil_bvalid``, ``_bready``   out/in 1     clk_reg
``s_axil_arvalid``, ``_arready`` in/out 1     clk_reg
``s_axil_rdata``                 out    32    clk_reg
``s_axil_rresp``                 out    2     clk_reg
``s_axil_rvalid``, ``_rready``   out/in 1     clk_reg
``fe_in``                        in     192   clk_core  front-end bus from the north neighbour
``fe_out``                       out    192   clk_core  ``fe_in`` delayed by exactly two cycles
``scan_en``                      in     1               scan shift enable
``test_mode``                    in     1               holds clock gates open, bypasses reset synchronizers
``scan_in``, ``scan_out``        in/out 20    clk_shift chains 0 to 3 the top's own, 4+4l to 7+4l lane l's
================================ ====== ===== ========= ==========================================

Tiles and spectra
-----------------

A test tile is 128 s_pix beats and a spectrum is 256 beats. Tiles are numbered
in the order in which their first s_pix beat is accepted, and the n-th reference
on s_ref belongs to the n-th test tile. m_diff and m_spec carry the tiles in that
same order, whatever lane took them.

The block counts beats to find tile boundaries. TLAST is only checked: a TLAST
on another beat, or a beat 127 (s_pix) or 255 (s_ref) without TLAST, sets the
sticky bit ``PIX_FRAMING`` or ``REF_FRAMING`` in ``ERRORS`` and changes nothing
else. TUSER of s_ref is taken from the first beat of each reference.

m_diff carries the same TUSER on every beat of a tile. m_spec TUSER is the test
tile's ``e_fwd``, on every beat.

A tile counts as taken by a lane at its first accepted beat: the lane latches
its configuration then and finishes the tile even if it is disabled later. The
dispatcher gives each new tile to the next enabled lane after the one that took
the last tile, skipping lanes that hold two tiles already (a tile is held from
its first pixel beat until its last difference beat leaves the lane). At a tile
boundary s_pix_tready stays low while no lane qualifies, or while 16 tiles are
waiting to leave on m_diff. The dispatcher starts no further tile in a disabled
lane. After rst_n the first tile goes to the lowest-numbered enabled lane.

A tile takes ``CONTROL`` and ``WEIGHT_FLOOR`` as they stand when its first beat
is accepted. For a write whose response comes within 9 core cycles of that
beat, either value may apply.

Reference ``t`` (counted from 0 after the core reset) is written into bank
``(t + t/4) mod 8``, and the fill waits until that bank is free. s_ref takes at
most two beats of a reference before the fill has its bank, and holds TREADY
low until it has. With four lanes
taking tiles in turn, every lane then reads every bank within 32 tiles. Test
banks go in tile order, each to the lowest-numbered free bank, and tile ``t``
gets one only once the fill has taken a bank for reference ``t``. A test grant
wins a bank that the fill wants in the same cycle. The bank manager looks at one
lane in each cycle, in turn, for both kinds of request, so a request waits at
most three cycles for its turn once its bank is ready. A lane that holds a test
bank therefore always has its reference in a bank and finishes the tile, so the
banks cannot deadlock: every tile taken comes out on m_diff and m_spec, in
order, at whatever pace the four streams allow (:doc:`plan`, Crossbar and
banks).

Register interface
------------------

The register file sits on ``clk_reg``. The slave serves one transaction at a
time. A write needs both its address and its data, which may come in either
order. When a read and a complete write are pending in the same cycle, the write
is served first, so the read returns the written value. Every access completes
with a response; none is dropped.

Core-side registers (marked *core*) live in the core clock domain. While the
core is in reset (``rst_n`` asserted, or its synchronizer and pipeline not yet
released), an access to one of them completes with SLVERR, a read returns 0, and
a write has no effect. Register-domain registers keep their contents through a
core reset and answer OKAY. Addresses not listed answer DECERR and read 0.

========== ================ ====== ====== ===========================================================
address    name             access domain meaning
========== ================ ====== ====== ===========================================================
0x000      ``ID``           RO     reg    0x44434531 (revision 1), 0x44434532 (revision 2)
0x004      ``CONTROL``      RW     reg    [3:0] lane enable, one bit a lane; reset 0
0x008      ``WEIGHT_FLOOR`` RW     reg    [23:0] weight floor of the shift fit; reset 0x000100
0x00C      ``PARAMS``       RO     reg    [4:0] ``CORDIC_STAGES``
0x010      ``STATUS``       RO     reg    [0] core in reset
0x014      ``ERRORS``       RW1C   core   [0] ``PIX_FRAMING``, [1] ``REF_FRAMING``, [2] ``WEAK_FIT``
                                          (revision 2), sticky
0x018      ``TILES_IN``     RO     core   tiles taken since core reset, 32 bits
0x01C      ``TILES_OUT``    RO     core   tiles whose last m_diff beat has left, 32 bits
0x020+4l   ``LANE_STATUS``  RO     core   lane l: [0] busy: a tile is held, from its first pixel beat
                                          until its last difference beat leaves the lane; [1]
                                          ``dx_low``, [2] ``dy_low`` of its last tile, [31:16]
                                          tiles finished by the lane
0x040+4l   ``LANE_SHIFT``   RO     core   lane l's last fitted shift, ``dx`` [15:0], ``dy`` [31:16]
0x100+     ``LATENCY``      RO     core   lane l, bank b at 0x100 + 32l + 4b: [3:0] cycles of the last
32l+4b                                    read from that bank, [8] at least one read seen
========== ================ ====== ====== ===========================================================

Write strobes apply per byte to RW registers: ``CONTROL`` takes byte 0 and
``WEIGHT_FLOOR`` bytes 0 to 2. A write to a RO register completes OKAY and
changes nothing. ``ERRORS`` clears the bits written as 1 under strobe 0, and an
error in the same cycle as its clear stays set. The core reset clears every bit
of ``ERRORS``. A read that arrives while a
write waits for its address or its data is served first and returns the old
value. Bits not listed read 0 and ignore writes. ``LATENCY[3:0]`` reads 0
while ``[8]`` is 0.

The counters ``TILES_IN`` and ``TILES_OUT`` show a handshake two core cycles
after it. ``LANE_STATUS`` busy shows a tile six core cycles after its first
s_pix beat when the dispatcher's queue is empty, and later when beats of an
earlier tile still wait there, since the beat reaches the lane behind them. A
read can therefore count a tile in ``TILES_IN`` and still find every lane idle.
``LANE_STATUS`` and ``LANE_SHIFT`` show a tile one core cycle after
its last difference beat leaves the lane, while up to four of its m_diff beats
may still wait in the top's output stage, so a lane can count a tile before
``TILES_OUT`` does. A framing bit shows in ``ERRORS`` three core cycles after
the beat at fault.

Revisions
---------

The low byte of ``ID`` gives the revision. Releases 1.0 to 1.2 are revision 1.
Revision 2 (release 1.3) is a change of the top's wiring only and adds one
error bit, ``WEAK_FIT`` in ``ERRORS[2]``. It is set when any lane finishes a
tile whose shift fit set ``dx_low`` or ``dy_low``, the flags that the lane's
``LANE_STATUS`` shows for that tile, and it reads 1 no later than the read of
``LANE_STATUS`` that first shows that tile in the lane's count. It is sticky,
is cleared as bits 0 and 1 are, and stays set when a new event falls in the
cycle of its clear. In revision 1, bit 2 of ``ERRORS`` reads 0 and a write to it
does nothing. Everything else is the same in both revisions.

Resets
------

Reset actions and minimum lengths are in :doc:`plan`. At the ports:

* ``rst_n`` reaches the core logic through a synchronizer and a pipeline, so
  ``s_pix_tready``, ``s_ref_tready``, ``m_diff_tvalid`` and ``m_spec_tvalid``
  fall within four core cycles of its assertion and stay low until at most
  five core cycles after its release. Core-side registers answer SLVERR from
  the second core cycle of the reset until one cycle after the core logic is
  released. A source may offer the first beat of tile 0 in the first cycle
  after the release; it is taken when TREADY rises.
* ``s_axil_aresetn`` reaches the register domain through a synchronizer, so
  ``s_axil_awready``, ``_wready``, ``_arready``, ``_bvalid`` and ``_rvalid``
  fall at the second register-clock edge of the reset and stay low until it is
  released. ``s_axil_awready``, ``_wready`` and ``_arready`` rise at the
  third ``clk_reg`` edge after the release, so an access is accepted at the
  fourth edge at the earliest.
* ``fe_out`` follows ``fe_in`` through either reset.

Lane ports
----------

Every lane output comes straight from a register, and every input goes first into a register, except ``diff_ready``, which advances the lane's output register directly.

========================= ==== ===== ================================================================
port                      dir  width meaning
========================= ==== ===== ================================================================
``clk``, ``rst_n``        in   1     core clock; synchronous reset, low active, from the top's pipeline
``pix_data``              in   64    test pixels, as s_pix
``pix_seq``               in   8     tile number, valid with every beat
``pix_valid``             in   1
``pix_ready``             out  1     high while a pixel buffer can take a beat
``diff_data``             out  64    differences, as m_diff
``diff_user``             out  32    ``dx``, ``dy``, as m_diff TUSER
``diff_last``             out  1     on beat 255
``diff_valid``            out  1
``diff_ready``            in   1
``xbar_slot``             in   3     bank that the request loaded at the next edge will reach
``xbar_req_valid``        out  1     lane request register
``xbar_req_write``        out  1
``xbar_req_addr``         out  8     bank word
``xbar_req_wdata``        out  128
``xbar_rsp_valid``        in   1     from the hub return register, six cycles after the request
``xbar_rsp_data``         in   128
``job_ref_req``           out  1     wants the reference of tile ``job_ref_seq``; held until granted
``job_ref_seq``           out  8
``job_ref_grant``         in   1     one-cycle pulse
``job_ref_bank``          in   3     with the grant
``job_ref_exp``           in   5     ``e_ref``, with the grant
``job_ref_release``       out  1     one-cycle pulse: the copy into B is done, the bank is free
``job_test_req``          out  1     wants a test bank for tile ``job_test_seq``; held until granted
``job_test_seq``          out  8
``job_test_grant``        in   1     one-cycle pulse
``job_test_bank``         in   3     with the grant
``job_test_done``         out  1     one-cycle pulse: A is written to the test bank
``job_test_exp``          out  5     ``e_fwd``, with the done pulse
``cfg_weight_floor``      in   24    static; latched at a tile's first pixel beat
``stat_busy``             out  1     a tile is in the lane
``stat_dx_low``           out  1     of the last finished tile
``stat_dy_low``           out  1
``stat_dx``, ``stat_dy``  out  16    last fitted shift
``stat_tiles``            out  16    tiles finished since reset
``stat_latency``          out  32    bank b's last measured read latency in [4b+3:4b]
``stat_latency_seen``     out  8     bank b read at least once
``scan_en``               in   1
``test_mode``             in   1
``scan_in``               in   4     four chains
``scan_out``              out  4
========================= ==== ===== ================================================================

Crossbar timing at the lane: ``xbar_slot`` at the pin in cycle ``t`` names the
bank that a request loaded into the lane's request register at the end of cycle
``t+1`` will reach. The lane registers the slot once, so the registered value
names the bank for the request it loads in that cycle. A read's data is in the lane's port register six edges after the
request register was loaded. The latency monitor measures that distance for
every read and keeps the last value for each bank.

Request and release order at the lane: a lane claims the reference of a tile
only after its difference readout of the previous tile has left B, and it asks
for a test bank only after its forward transform. The bank manager grants
references when they are complete and test banks in tile order, to a tile whose
reference already has a bank. A grant passes
the lane's input register, so ``job_ref_req`` and ``job_test_req`` stay high for
one cycle after their grant pulse, and the bank manager must not grant the same
lane again in that cycle. ``job_test_done`` follows the last write request by
eight cycles, which covers the hub and bank registers behind it.

``pix_ready`` tells only whether the next beat fits. The lane writes a beat into
its single-port pixel SRAM in two cycles, so it takes at most one beat every
other cycle. The ``stat_`` outputs of a tile change when its last difference
beat leaves the lane.
