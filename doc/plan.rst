Handsaw-DCE design plan
=======================

Handsaw-DCE compares a 32x32 test tile of 8-bit pixels with the reference die's
spectrum of the same tile. Each of four lanes transforms the test tile, fits the
residual subpixel shift from the phase of the cross-spectrum in the
low-frequency band, shifts the reference spectrum by that amount, transforms it
back and subtracts it from the held test tile. Eight 256x128 spectrum banks in
the top hold reference spectra filled from memory and test spectra drained to
it, and a 128-bit rotating crossbar joins them to the lanes and to the fill and
drain ports. The kit is ASAP7 and the core clock is 1.0625 GHz (941 ps) at SS,
0.63 V, 100 C.

The ports, registers and handshakes are specified in :doc:`interface`. This
document covers the arithmetic, the tile sequence, the memories, the clocks and
resets, the floorplan and the budgets.

Levels
------

=============== =============== ==================================================
level           module          placed as
=============== =============== ==================================================
top             ``handsaw_dce`` the assembly, M1 to M7
lane partition  ``dce_lane``    hardened once, ``u_lane0`` to ``u_lane3``, M1 to M6
=============== =============== ==================================================

The banks are ``u_bank0`` to ``u_bank7`` in the top. ``CORDIC_STAGES`` is a
constant in ``dce_lane_pkg`` (16 planned, 8 to 16 accepted), because a hardened
block is instantiated with no parameter override.

Number formats
--------------

All spectrum values are complex numbers with signed 16-bit real and imaginary
parts (two's complement). A bin is stored as 32 bits, real part in bits [15:0]
and imaginary part in [31:16].

``>>>`` is an arithmetic right shift (rounds toward minus infinity).
``sat16(v)`` clamps ``v`` to [-32768, 32767]. ``bitrev5(u)`` reverses the five
bits of ``u``. ``signed5(u)`` is ``u`` for ``u < 16`` and ``u - 32`` otherwise.

The complex multiplier computes, for 16-bit ``a`` and ``b`` and a shift ``s``
of 15 or 16::

    re = sat16((a.re*b.re - a.im*b.im + 2**(s-1)) >>> s)
    im = sat16((a.re*b.im + a.im*b.re + 2**(s-1)) >>> s)

written ``cmul(a, b, s)``. ``conj(b)`` negates the imaginary part first; the
multiplier takes a conjugate flag, and the negation is exact because it is done
on the 17-bit product terms, not on the 16-bit input.

Tile layout
-----------

A tile is 32 rows by 32 columns. Pixel ``(r, c)`` has the natural index
``L = 32*r + c``. In the spectrum buffers and on the spectrum streams, a
*location* ``L = 32*r' + c'`` holds frequency bin ``(v, u) = (bitrev5(r'),
bitrev5(c'))``, which is the order in which the in-place forward transform
leaves it. The signed frequencies are ``kx = signed5(u)`` and ``ky =
signed5(v)``.

Forward transform
-----------------

The input array is ``X[L] = (p[L] << 6, 0)``. Ten passes follow: passes 0 to 4
work along rows (location bits [4:0]) and passes 5 to 9 along columns (bits
[9:5]). In stage ``s`` of a pass direction (``s = 0..4``, pass ``s`` or
``5+s``), the span is ``h = 16 >> s``. For every index ``i`` along that
direction with ``i & h == 0`` and every position along the other direction, the
butterfly on the pair ``(i, i+h)`` with twiddle index ``e = (i mod 2h) << s`` is
a radix-2 decimation-in-frequency step::

    a' = rne(x[i],   sh)        (each part)
    b' = rne(x[i+h], sh)
    x[i]   = a' + b'
    x[i+h] = cmul(a' - b', W[e], 15)

``rne(v, sh)`` divides by ``2**sh`` and rounds half to even: with
``q = v >>> sh`` and ``r = v - q * 2**sh``, the result is ``q + 1`` if
``r > 2**(sh-1)``, or if ``r = 2**(sh-1)`` and ``q`` is odd, and ``q`` otherwise
(``rne(v, 0) = v``). A plain arithmetic shift would round every scaled part
down, and the inverse transform gathers that bias into pixel 0, which then
showed differences of 8 to 18 grey levels in every tile.

``W[e]`` for ``e = 0..15`` is the table below (``round(32767*cos(2*pi*e/32))``,
``round(-32767*sin(2*pi*e/32))``, rounding half up).

== ======= ======= == ======= =======
e  re      im      e  re      im
== ======= ======= == ======= =======
0  32767   0       8  0       -32767
1  32137   -6393   9  -6393   -32137
2  30273   -12539  10 -12539  -30273
3  27245   -18204  11 -18204  -27245
4  23170   -23170  12 -23170  -23170
5  18204   -27245  13 -27245  -18204
6  12539   -30273  14 -30273  -12539
7  6393    -32137  15 -32137  -6393
== ======= ======= == ======= =======

The shift ``sh`` of each pass is its block exponent step. Pass 0 of the forward
transform always uses ``sh = 1``. Every later pass, and pass 0 of the inverse
transform, takes ``sh`` from the values written by the step before it::

    big13 = some written part v has v >= 8192 or v < -8192
    big14 = some written part v has v >= 16384 or v < -16384
    sh    = 2 if big14 else 1 if big13 else 0

With this rule every part written by a butterfly lies within +-23171, so no
butterfly output saturates. The tile's block exponent is the sum of the ten
shifts, ``e_fwd`` for the forward transform (1 to 19).

Spectrum meaning: the true two-dimensional DFT of the 8-bit tile is
``stored * 2**e / 64``, for the test spectrum (``e = e_fwd``) and for a
reference spectrum alike (``e = e_ref``).

Band products
-------------

The band is the 81 bins with ``|kx| <= 4`` and ``|ky| <= 4``, scanned row by row
(``ky`` from -4 to 4, then ``kx`` from -4 to 4). ``T`` is the test spectrum in
buffer A and ``R`` the reference spectrum in buffer B, both at the bin's
location.

1. Normalization scan. ``M_T`` is the largest ``|part|`` of ``T`` over the 80
   band bins other than DC, and ``M_R`` that of ``R`` (``|-32768| = 32768``).
   ``n_T`` is the largest ``n`` in 0 to 15 with ``M_T * 2**n <= 32767``, or 0 if
   ``M_T >= 32768``, or 15 if ``M_T = 0``; ``n_R`` likewise.
2. Cross-spectrum of each band bin, with ``T' = sat16(T * 2**n_T)`` and
   ``R' = sat16(R * 2**n_R)`` part by part::

       C(kx, ky) = cmul(T', conj(R'), 16)

   Only the DC bin can saturate. Its parts are real for a real tile, so the
   saturation changes its weight and not its phase.

3. Each ``C`` is vectored by the CORDIC, giving a magnitude ``m(kx, ky)`` and a
   phase ``phi(kx, ky)`` (section CORDIC).
4. Adjacent pairs, 72 along x and 72 along y, each with a phase difference and
   a weight::

       x pair (kx-1, kx) at ky, kx = -3..4:  dphi = wrap16(phi(kx, ky) - phi(kx-1, ky))
                                             w    = min(m(kx, ky), m(kx-1, ky))
       y pair (ky-1, ky) at kx, ky = -3..4:  dphi = wrap16(phi(kx, ky) - phi(kx, ky-1))
                                             w    = min(m(kx, ky), m(kx, ky-1))

   ``wrap16`` keeps the low 16 bits as a signed value. Pairs are formed as the
   vectored bins come out, in scan order: for each bin its x pair (if ``kx >
   -4``), then its y pair (if ``ky > -4``).

The normalization leaves DC out because DC is by far the largest bin: scaled to
it, every other cross-spectrum value kept only 1 to 42 LSB, and the phase noise
pulled a true shift of (+0.30, -0.20) px to (+0.11, +0.04). Phase differences
take the place of products of neighbouring values, which square the band's
dynamic range again and in 16 bits rounded to zero.

CORDIC
------

Angles are 16-bit binary angles, ``2**15`` standing for pi. The arctangent table
is ``atan[i] = round(atan(2**-i) * 32768 / pi)``, rounding half up:

8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Both modes run exactly 16 iterations ``i = 0..15``. With ``CORDIC_STAGES = 16``
each stage does one iteration; with fewer stages the vector passes through the
pipeline twice, which gives identical results at half the rate. Shifts are
arithmetic, and each iteration uses the old ``x`` and ``y``.

Vectoring (magnitude and phase of a cross-spectrum value ``P``)::

    if P.re < 0: x, y, z = -P.re, -P.im, 32768
    else:        x, y, z =  P.re,  P.im, 0
    for i in 0..15:
        if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + atan[i]
        else:      x, y, z = x - (y >>> i), y + (x >>> i), z - atan[i]
    magnitude = x                                 (0 .. 76,314, 17 bits)
    phase     = ((z + 32768) mod 65536) - 32768   (16-bit signed)

Rotation (ramp phasor for an angle ``theta``, 16-bit signed), starting from the
gain-compensated vector ``(19898, 0)``, where 19898 is ``round(32767 / K)`` and
``K = 1.6467602578654548`` is the gain of 16 iterations::

    x, y, z = 19898, 0, theta
    if z > 16384:  x, z = -19898, z - 32768
    if z < -16384: x, z = -19898, z + 32768
    for i in 0..15:
        if z >= 0: x, y, z = x - (y >>> i), y + (x >>> i), z - atan[i]
        else:      x, y, z = x + (y >>> i), y - (x >>> i), z + atan[i]
    phasor = (clamp(x, -32767, 32767), clamp(y, -32767, 32767))

Internal widths of 19 bits for ``x`` and ``y`` and 18 bits for ``z`` hold every
intermediate value without overflow.

Shift fit
---------

Each pair gives a weight ``w`` and a phase difference ``dphi``. For a test tile
that is the reference moved by ``d`` pixels, ``dphi`` of an x pair is
``-2*pi*dx/32`` radians, which is ``-2048*dx`` binary units. The
shift is therefore kept in units of 1/2048 pixel (Q11), and no scaling multiply
is needed::

    Wx = sum of w over the x pairs          (24 bits, unsigned)
    Sx = sum of w*dphi over the x pairs     (40 bits, signed)
    q  = Sx / Wx, truncated toward zero     (sign and magnitude division)
    dx = clamp(-q, -1024, 1024)             (at most half a pixel)

``dy`` follows from the y pairs alike. The CORDIC gain is common to numerator
and denominator, so it cancels. If ``Wx`` is zero or below the weight
floor (``WEIGHT_FLOOR``, latched at tile start), ``dx = 0`` and the lane's
``dx_low`` flag is set for the tile; ``dy`` likewise. This covers blank tiles (a uniform
tile has cross-spectrum only at DC, and every pair has zero weight) and tiles
with lines along one axis. On noise alone the weighted mean can lie far outside
half a pixel, so the clamp is applied before the ramp and before TUSER.

Ramp
----

Every location of buffer B is multiplied by the ramp phasor of its bin::

    theta = -(kx*dx + ky*dy), wrapped to 16 bits signed
    B[L]  = cmul(B[L], rotate(theta), 15)

``kx*dx + ky*dy`` is an exact integer because ``dx`` and ``dy`` are in Q11 and
the binary angle unit is 1/65536 turn: ``-2*pi*kx*dx_pixels/32`` radians is
``-kx*dx`` binary units.

Inverse transform
-----------------

The inverse runs the same ten decimation-in-frequency passes on buffer B, rows
first, with conjugated twiddles (``W*[e] = (W[e].re, -W[e].im)``) and
bit-reversed addressing: the butterfly that pairs virtual indices ``i`` and
``i+h`` along a direction reads and writes locations ``bitrev5(i)`` and
``bitrev5(i+h)`` along it. Since B holds frequency ``v`` at location
``bitrev5(v)``, the passes leave spatial sample ``L`` at location ``L``, in
natural order. Pass 0 takes its shift from the ramp's written values, as above;
``e_inv`` is the sum of the ten shifts.

Difference
----------

With ``s = e_ref + e_inv - 16`` and ``re`` the real part of B at location
``L``::

    v    = re * 2**s                                  if s >= 0
    v    = (re + 2**(-s-1)) >>> (-s)                  if s < 0
    diff = sat16(p[L] - v)

The reconstruction is exact in the model (unbounded integers); the RTL
saturates where ``|v|`` would exceed the 16-bit range and must give the same
``diff``. The imaginary part is not used.

Tile sequence and cycle budget
------------------------------

A lane runs one tile at a time through these phases; the buffers change hands
on release, not on a schedule.

=============================================== ============ ===========
phase                                           16 stages    8 stages
=============================================== ============ ===========
forward transform, P into A, 10 x 512           5,120        5,120
band scan, cross-spectrum and vectoring         400          550
weighted sums and two divides                   80           80
ramp phasors and multiply, 1,024 bins           1,024        2,048
inverse transform in B, 10 x 512                5,120        5,120
pipeline fill and phase changes                 300          300
total, against 14,000 and 16,000                12,044       13,218
=============================================== ============ ===========

* The reference copy (bank into B, 256 crossbar reads, one every 8 cycles,
  2,048 cycles) runs during the forward transform. It starts only once the
  previous tile's difference readout has left B, and the band products wait for
  it.
* The test write (A into a test bank, 256 crossbar writes, 2,048 cycles) runs
  during the ramp and the inverse transform. The next tile's forward transform
  starts only once A is written out.
* The difference readout (B and the held pixel buffer, 256 beats) of tile n
  overlaps the forward transform of tile n+1.

Spectrum buffers
----------------

Buffers A and B are four ``fakeregfile_128x64`` each (one read and one write
port, two bins a word, a write mask per bit). Location ``L`` is kept at::

    SRAM  = {L[9], parity(L)}      parity = XOR of all ten bits
    word  = L[8:2]
    half  = L[1]                   (bits [31:0] or [63:32])

The two locations of every butterfly, in every pass and in both addressing
orders, differ in exactly one bit, so they always lie in different SRAMs: each
cycle reads two bins and writes two bins with no port conflict. The four
locations of one crossbar word (``4j`` to ``4j+3``) lie in two SRAMs, two in the
same word of each, so a crossbar word is read or written in one cycle.

The pixel buffers P0 and P1 are ``fakeram7_256x32`` (single port), four pixels a
word in natural order, pixel ``4w`` in bits [7:0]. One s_pix beat (8 pixels)
takes two write cycles.

Crossbar and banks
------------------

In cycle ``t`` crossbar port ``p`` reaches bank ``(p + t) mod 8``. Ports 0 to 3
are the lanes, 4 and 6 the fill, 5 and 7 the drain. Every bank is therefore
reached by exactly one port in each cycle, and requests never meet on a bank. A
read takes exactly 6 cycles from the lane's request register to its port
register, for every lane and bank, through seven registers: lane request, hub
request, bank request, SRAM, bank read, hub return, lane port.

A bank word ``j`` holds spectrum locations ``4j`` to ``4j+3``, location ``4j``
in bits [31:0].

The bank manager gives every bank one owner at a time:

* The fill takes a free bank for the next reference while fewer than four banks
  hold references (filling, ready or claimed). The reference's tile number and
  block exponent are kept with the bank.
* A lane claims the reference of its tile once that reference is complete,
  copies it into B and releases the bank.
* A lane asks for a test bank after its forward transform. Test banks are
  granted in tile order, only from free banks, and only to a tile whose
  reference already has a bank: tile ``t`` waits until the fill has taken a bank
  for reference ``t``. The lane writes A into it and hands it over with its
  block exponent.
* The drain sends test banks out on m_spec in tile order and frees them.

References hold at most four banks, so at least four remain for test spectra,
and a lane holding a test bank has its reference in a bank, so it always
finishes writing it: the pool cannot deadlock, whatever the pace of the
streams. Take the oldest tile ``t`` whose test spectrum has not left on m_spec.
Every older tile has left, so its test bank is free and its reference was
released before its test spectrum was written.

* If reference ``t`` has no bank, the fill is at ``t``. No later reference has a
  bank, and no later tile a test bank (test banks go only to tiles whose
  references have banks), so all eight banks are free and the fill takes bank
  ``(t + t/4) mod 8`` once s_ref offers the reference.
* If reference ``t`` has a bank and tile ``t`` has no test bank, no later tile has
  one either (test banks go in tile order), so only references hold banks, at
  most four, and tile ``t`` gets a free bank once its lane asks.
* Once both have banks, reference ``t`` completes as s_ref delivers it; the lane
  claims it once its previous tile's differences have left B, which needs only
  m_diff to move; the lane copies and releases it, writes A into its test bank
  and hands it over, and the drain takes that bank next.

So tile ``t`` leaves on m_spec, and by the same step every tile after it. Each
step waits only for the streams, which AXI4-Stream lets stall for any finite
time. A test grant still wins a bank that the fill wants in the same cycle; it
can do so only for a tile whose reference the fill has passed, so it delays the
fill and never blocks it.

Tiles are numbered from 0 after reset, modulo 256. Test tiles go to the enabled
lanes round-robin, and differences leave in tile order.

Clocks
------

============= ====================================================== ====== =======
SDC clock     source                                                 mode   period
============= ====================================================== ====== =======
``clk_core``  port ``clk``                                           func   941 ps
``clk_reg``   generated, divide by 2, at the register-clock gate's   func   1882 ps
              output in the top, enabled by ``reg_phase``
``clk_shift`` port ``clk``                                           shift  10 ns
============= ====================================================== ====== =======

The chip's clock generator drives ``reg_phase`` high in the core cycle that
begins at the AXI4-Lite master's rising edge, from the same divider that clocks
the master. The block registers ``reg_phase`` at its pin, and the clock gate
passes the core edge after that, which is the master's next rising edge. Master
and block therefore share every register-clock edge, and all four subsystems of
the image computer share one phase. No reset touches the pin register or the
gate, so the register clock runs through either reset. In test mode the gate is
held open.

Resets
------

================== =========== ================================================================
reset              minimum     what it does alone
================== =========== ================================================================
``rst_n``          16 cycles   Asserts asynchronously at the synchronizer's first stage, released
                   of clk      through the synchronizer and pipelined to the lanes as a
                               synchronous reset. Clears lanes, bank states, crossbar, tile
                               numbers and stream ports. All four streams are aborted: their
                               ready and valid outputs are low while it acts, partial tiles are
                               discarded, and after it both sources must restart at beat 0 of
                               one and the same tile. The register domain keeps running and keeps
                               its contents. While the core is in reset, AXI4-Lite accesses to
                               core-side registers complete with SLVERR and have no effect.
                               rst_n clears ``TILES_IN``, ``TILES_OUT``, ``LANE_STATUS``,
                               ``LANE_SHIFT`` and ``LATENCY`` to 0.
``s_axil_aresetn`` 16 cycles   Synchronized into ``clk_reg``. Clears the AXI4-Lite slave and the
                   of clk_reg  register file to defaults (all lanes disabled) and holds the
                               AXI4-Lite valid and ready outputs low while it acts. Lanes finish
                               every tile they have taken, with the configuration latched when
                               it was taken, and the dispatcher starts no new tile. It leaves
                               the core-side registers (``ERRORS``, ``TILES_IN``,
                               ``TILES_OUT``, ``LANE_STATUS``, ``LANE_SHIFT``, ``LATENCY``) as
                               they are.
================== =========== ================================================================

Each minimum covers its synchronizer, the reset pipeline to the lanes and the
longest handshake that the reset must clear. All functional registers use
synchronous resets or none; only the reset synchronizers' first stages are
asynchronous, and they are the only registers left out of scan.

Floorplan
---------

North is up. The bank band runs east to west through the middle of the die,
with the lanes above and below it, so that every lane's pins face the band and
its crossbar pins face the hub in the centre.

.. code-block:: text

   +----------------------+--+----------------------+   north: fe_in
   |  u_lane0 (R0)        |ch|  u_lane1 (MY)        |
   +----------------------+--+----------------------+
   | W  [B0|B1] [B2|B3]  hub, fe  [B4|B5] [B6|B7]  E|   bank band
   +----------------------+--+----------------------+
   |  u_lane2 (MX)        |ch|  u_lane3 (R180)      |
   +----------------------+--+----------------------+   south: fe_out, AXI4-Lite, clk, resets, scan

Lane outline. The core area is the synthesized standard-cell area plus the
macro area, divided by the starting utilization of 54%. The ten SRAMs take
8 x (8.36 x 33.6) + 2 x (8.36 x 42.0) = 2,949 um2. With the 850 ps synthesis
netlist of 23,357 cells (3,639 um2 of cells), the core is 6,588 / 0.54 =
12,185 um2. At an aspect of 1.26 the core is 123.98 x 98.28 um and, with a
1.08 um margin, the die is 126.14 x 100.44 um (12,670 um2), against the
planned 120 x 95 um. The SRAMs stand upright in mirrored pairs along the north
edge, buffers A and B at the east (crossbar) end and the pixel buffers at the
west (stream) end, each pair's pins facing a shared channel that opens south
onto the logic. The pair pitch is a whole number of 144 nm, the common period
of the M4 and M5 track columns, so that every SRAM pin keeps the same offset
from both grids and the pairs abut. All signal pins are on M5 along the south
edge, ``xbar_`` at the east end and ``pix_`` at the west end. The supply pins are on
M6. Signals route on M2 to M6; M1 carries the cells' pins and rails.

Top outline. Two lanes side by side with a 12 um channel give a width of
2 x 126.14 + 12 = 264.33 um. The band is 138.0 um tall: the 84 um banks and a
26 um register strip above and below them for the lane-side crossbar
registers. Global routing needed the strips at 26 um rather than the 13 um
first planned, because over a bank only M6 runs east to west and some 4,700
nets cross the hub. Two lanes and the band give 2 x 100.44 + 138.0 =
338.9 um, so the die is 264.33 x 339.12 um (89,640 um2), against the planned
252 x 300 um. The eight banks stand in four mirrored pairs with a 10 um
register channel between the two banks of a pair, and the 48 um hub lies
between the second and third pair.

Crossbar stages. Each stage carries at most about 150 um of buffered wire.
The worst case is a lane request register in a far lane corner reaching a hub
request register in the middle of the band. The hub registers are fenced in
the middle of the band, the request fences cut in steps whose outer edges lie
within 148 um of every lane pin, and each bank's registers are fenced beside
its pins; the longest stage is then 146.7 um. No stage has
more than one 8:1 multiplexer.

Port budgets
------------

The top's budgets are the specification's, against the 941 ps period and the
mean clock arrival at the port registers. Each port is registered at the pin,
so the internal share is the period less the budget and the 28 ps setup
uncertainty: 493 ps for ``s_pix``, 413 ps for ``s_ref`` and ``m_spec``, 533 ps
for ``m_diff``, ``fe_in``, ``fe_out`` and ``reg_phase``. AXI4-Lite gets 940 ps of
the 1,882 ps register-clock period.

Lane budgets are derived from the top's stages. Every lane port is a register
at the lane side, and the top's side of each crossing is a register within
about 150 um. The outside share of such a stage is the top register's
clock-to-output (about 60 ps at SS), up to 150 um of buffered wire (about
250 ps) and the clock skew between the levels, so each lane input and output
gets 470 ps outside the lane, leaving the lane 941 - 470 - 28 = 443 ps. The
lane's ``scan_out`` in functional mode leaves the top through a long wire to
the south edge, so the lane keeps only about 200 ps of that path and the top
the rest of its 470 ps scan-port budget.

Power and IR drop
-----------------

The 3% static drop of each rail is shared between the levels, because their
drops add: 1% inside the lane, from its M6 supply pins inward, and 2% in the
top, from the top's straps to the lanes' pins and its own cells. The analysis
takes 2 mW for each bank and 1 mW for each lane SRAM. In the top's analysis
each lane is loaded with its own power, logic and SRAMs, from the lane's
sign-off run under the sustained workload, so the top's grid carries the
current of the whole subsystem.

The top's M7 straps stand in VDD and VSS pairs every 5.4 um over the lanes,
where the lanes' current enters their M6 pins, every 10.8 um over the band,
and not at all over the hub column between the fourth and fifth bank, whose
crossbar routes leave it north and south on M7. The hub's cells take their
current through the M6 straps from the pairs on either side (runs r09, r10).

Size
----

The specification's estimates were about 26,000 cells a lane, 18,000 of the
top's own and 122,000 as placed. We count the standard cells of each
netlist, as the sign-off command's size check does, and the placed cells
without taps, fillers and macros. ``scripts/cell_growth.py`` sorts the placed
cells by the step of the flow that added them.

================================ ============ ============ ============
cells                            lane         top's own    design
================================ ============ ============ ============
estimate                         26,000       18,000       122,000
synthesized                      23,357       21,482       114,910
removed by repair                -106         -9
setup repair (repeaters, logic)  +1,060       +7,824
hold repair                      +3,257       +3,175
port buffers                     +605         +718
clock tree                       +298         +546
slew, load, scan enable, other   +117         +285
placed                           28,588       34,021       148,373
================================ ============ ============ ============

Release 1.1 (r15) places 27,821 cells a lane and 34,926 of the top's own,
146,210 in all, with the same synthesized lane and 21,728 synthesized top
cells (run r14 gives the breakdown).

The lane synthesizes under its estimate, and the top's own logic 19% over it:
the hub keeps every crossbar stage in registers, 7,468 flops in all, and
synthesis keeps registers that are equal from reset (about 5% more cells) so
that the netlist can be proved against the RTL. The layout adds 26,000 cells
more than the estimate assumed. Most are repeaters on the top's crossbar
wires, some 4,000 nets of up to 150 um with two repeaters each, and hold
buffers on both levels. In 1.0 a fifth of the lane's hold buffers and a third
of the top's sat on scan paths from one flop's QN to the next flop's SI,
nearly all between flops of different clock leaves (run r13). The
placed total is therefore about 148,000 cells, 22% over the estimate, within
the sign-off command's bound of 1.5 times the planned cells, which it applies
to the synthesized count.

Release 1.1
-----------

Release 1.1 takes back area and power from causes that the layout can fix,
without a change to the RTL and without giving up a function or target of
1.0. A margin may be traded only down to the floors in the table. The scan
chains are reordered on the clock tree's leaves after the tree is built, at
both levels. Each chain keeps its flops, its ports and the first and last
flop that 1.0 chose, because the lane's worst setup and hold paths are chain
ends. Inside a chain, flops of one leaf net follow each other, and a link
whose capture flop is clocked over 5 ps after its launch flop at FF is turned
round, as long as the chains do not get longer in all. A leakage stage after
routing moves SLVT and LVT cells up one threshold wherever every pin keeps
60 ps (lane) or 75 ps (top) of setup slack at SS, the hold margin and the
slew aim. Both levels are repaired on extracted wires after routing to a hold
margin of 7 ps, padding only the ends below it.

These are the release's targets, set for this work and not limits of the
specification. The results are in runs r14 and r15 and the README.

================================================ ======================== ==================
figure                                           1.0 (r12)                1.1 target
================================================ ======================== ==================
placed cells, whole design, no taps and fill     148,373                  at most 140,000
hold-repair cells on scan paths                  684 (lane), 1,147 (top)  a tenth of 1.0's
standard-cell power, whole block, TT             67.9 mW                  at most 64 mW
setup at SS, lane / top / flat                   +41.4 / +80.6 / +52.2 ps at least +30 ps
hold at FF, lane / top / flat                    +6.7 / +12.4 / +8.7 ps   at least +6 ps
global route of the top, after repair            34 tracks over           none
every other target in the README's table         as 1.0                   unchanged
================================================ ======================== ==================

The standard-cell power counts the lane's clock tree, registers and logic
four times, from the lane's own sign-off run, and the top's once, as
``scripts/power_split.py`` splits sign-off's power tables. Hold-repair cells
on scan paths are those whose every end load is a scan flop's SI pin
(``scripts/hold_cells.py``).

SLVT
----

At most 28% of the cells of each level may be SLVT, counted on the synthesized
and the final netlist by ``scripts/cell_counts.py``. Synthesis maps with RVT
first, which also gives the flops and clock buffers.

RTL freeze
----------

The RTL is frozen. The testbench runs reach the sign-off command's 90% of the
RTL's lines and branches, and the outlines below are those of the layouts that
were signed off (lane) or routed (top). A later change to the RTL needs a
reason from a report, a review finding or a failing test, and is recorded in
``runs/``.

======== ============================ ============================
level    die (width x height, area)   core (width x height, area)
======== ============================ ============================
lane     126.14 x 100.44 um, 12,670   123.98 x 98.28 um, 12,185
top      264.33 x 339.12 um, 89,640   264.33 x 339.12 um, 89,640
======== ============================ ============================

Release 1.2: spare cells
------------------------

After tape-out the block is changed by metal only, so release 1.2 is a new
base that holds spare cells at both levels and drives the ID register's
revision byte from tie cells. The RTL keeps its function. A change then
rewires spares and existing nets in metal and leaves every cell in its place.

Spare cells stand in clusters. Each cluster holds 14 cells in one row, two
free sites apart:

=========================== ===== ==============================================
cell                        count use in a change
=========================== ===== ==============================================
NAND2x1, NOR2x1             1, 1  any two-input function with the inverters
XOR2x1                      1     a compare or a parity bit
AOI21x1, OAI21x1            1, 1  a three-input and-or term in one cell, as in
                                  a sticky bit's next state
INVx1, INVx2                2     polarity, and the QN of a scan flop
BUFx2                       1     a long new wire, or a second load group
HB1xp67 (hold delay)        2     hold on a new short path
TIELOx1, TIEHIx1            1, 1  the cluster's own constants
SDFHx1                      2     new state, the scan flop that both levels use
=========================== ===== ==============================================

Inputs are tied through the cluster's own tie cells: low for the cells that
pass a 0 and high for the inverting ones, so every output rests at a steady
level. Outputs stay open. The gates, ties and tie nets are dont_touch, so
repair, resizing, buffer removal and the leakage stage leave them. The flops
are not, because a dont_touch flop stops the tree builder. Their D pin is tied
low, SE is on the scan-enable tree, and they are stitched into the chains of
their clock domain like any other flop, never as a chain's first or last flop.
The flops come off the clock before the tree is built and go on the leaf net
of the nearest working flop of the same clock afterwards. A change therefore
rewires only D. Every spare is placed fixed after global placement, on free
sites away from taps, macros and blockages.

The clusters lie on a grid, with more near the control logic where changes
are most likely. A grid of pitch p leaves no point farther than half the
diagonal of a grid cell from a cluster. The lane's core is 123.98 x 98.28 um,
so a 24 um pitch gives 6 x 5 points 20.7 x 19.7 um apart, and at most
0.5 x sqrt(20.7^2 + 19.7^2) = 14.3 um to the nearest one, within the 25 um
aim. The top's standard cells all stand in the bank band, 264.33 x 138.24 um
between the lane pairs, because the channels between the lanes have no rows.
A 50 um pitch there gives 6 x 3 points 44.1 x 46.1 um apart and at most
31.9 um, within the 40 um aim. A grid point over a macro moves to the nearest
free row, and is dropped when that spot is within a third of the pitch of a
cluster already placed. Each control unit then gets a cluster at the centre of
its flops: lane control, phase fit and address sequencer in the lane, and the
AXI4-Lite slave, bank manager, fill, drain and difference collection at the
top. Five more clusters stand on a ring of 12 um radius round the centre of
the register file's flops. Two of them put their second flop on the register
clock, so the register file has ten spare flops next to it, two of them on
the register clock.

About 26 clusters of 14 cells make 364 spare cells at each level, 1.3% of the
lane's placed cells and 1.1% of the top's own. ``scripts/spare_cells.py``
counts the spares on the final layout, measures the largest distance from a
standard cell to a cluster centre, counts the spare flops within 30 um of the
register file by clock, and fails if a spare moved, changed cell or went
missing since global placement (``make check-spares``).

The ID register's revision byte comes from eight kit tie cells behind
``dce_revision_bit``, each with a tie cell of the other value beside it.
Synthesis and the layout keep them as they are (dont_touch), so a new
revision moves a bit's wire from one tie cell to its neighbour.

The flow times the functional mode through routing. In scan shift the
register-clock gate is held open and every port is timed against the shift
clock, and there the top's AXI4-Lite inputs came to +5.9 ps at FF in 1.1. A
stage after routing now repairs hold in shift mode on extracted wires, padding
only the ends under the routed margin (7 ps lane, 9 ps top), before fillers go
in.

These are the targets of release 1.2, set for this work:

================================================ ========================= ===========================
figure                                           1.1 (r14)                 1.2 target
================================================ ========================= ===========================
sign-off                                         PASS at both levels       PASS at both levels
setup at SS, lane / top / flat, both modes       +37.9 / +53.6 / +37.8 ps  at least +30 ps
hold at FF, lane / top / flat, both modes        +8.6 / +5.9 / +8.7 ps     at least +6 ps
outlines                                         as frozen                 unchanged
global route of the top, after repair            128 tracks over           at most 128, or cause found
spare cells, share of each level's placed cells  none                      1 to 2%
largest distance, standard cell to a cluster     none                      25 um lane, 40 um top band
spare flops within 30 um of the register file    none                      8 core, 2 register clock
================================================ ========================= ===========================

Release 1.3: revision 2 by metal only
-------------------------------------

Revision 2 adds the sticky error bit WEAK_FIT in ``ERRORS[2]`` and reads
0x44434532 from ``ID`` (:doc:`interface`, Revisions). It is the first change
made on the base of release 1.2 by metal only: the base layers of the top are
frozen, the lanes are unchanged, and the change rewires spare cells and
existing nets.

The RTL change and the bench's new tests are patches in ``eco/``, which make
applies to a copy in ``build/handsaw_dce_eco1/src``. The base's RTL, bench
and scripts stay as they are, so make still rebuilds the base top, and the
copy is synthesized only to prove the changed layout against it. A lane's
``dx_low`` and ``dy_low`` take a finished tile's flags at the edge that ends
its ``lane_tile_done`` cycle, so the bit takes them through a one-cycle
delay of the four tile ends. The change therefore needs six flops: four for
that delay, ``errors[2]`` on the core clock and its clear on the register
clock.

``eco/weak_fit.eco.tcl`` builds the change from 30 spare cells of the top:
the six flops, OAI21 and inverter pairs for each lane's term, NAND2 and NOR2
for the OR of the four lanes and the sticky bit, a NAND2 and NOR2 for the
read select, an AOI21 and inverter that join the read term to the OR in front
of ``core_read[2]`` at its input with the most slack, and buffers on three
long new nets. It finds every net that it taps by structure or logic, checks
each, and proves the new logic against the RTL's equations before anything
is routed. The revision bits 0 and 1 move to the tie cells beside them. The
change stage (``flow/eco/metal_eco.tcl``) then routes the changed nets alone
on M2 and M3, in a scratch session where every other net is held as special
wiring, and copies the new wiring back. A net that only gained pins keeps
its wiring and gets branches. A net that lost pins is routed again, so the
used clusters' tie nets and the old input net of the read term give up the
M4 hops and V3 vias they had.

The sign-off configuration ``signoff/handsaw_dce_eco1.toml`` has the top's
limits, the patched copy, and a ``[frozen]`` table on the 1.2 top's routed
DEF from the same build: base layers, pins, pin order and outline, and every
metal and via layer but M1 to M4 and V1 to V3.

================================================ ==========================
figure                                           1.3 target
================================================ ==========================
sign-off of the lane and the changed top         PASS
cells added, removed and moved                   0
nets rerouted                                    recorded
flat setup at SS, both modes                     at least +30 ps
flat hold at FF, both modes                      at least +6 ps
base's bench runs on the base RTL                pass unchanged
mutants of the new logic                         every one killed
================================================ ==========================

Release 1.4: the 1.1875 GHz grade
---------------------------------

Release 1.4 is a second speed grade of the release 1.3 product: the same
function (revision 2), ports and outlines, with the core clock at 842 ps at
SS and the register clock at 1,684 ps. Both levels are laid out again as
``dce_lane_1188`` and ``handsaw_dce_1188`` (``make ... GRADE=1188``, with the
settings in ``flow/grade/1188.mk``); the 1.0625 GHz part stays as it is and
rebuilds byte for byte.

* The lane is the 1.2 lane's synthesized netlist (revision 2 leaves the lane
  as it is), laid out again in the 1.2 outline at 54% starting utilization.
  Its floorplan and grid come out byte for byte those of 1.2, pins included;
  no pin moved.
* The top is the grade's copy of the RTL (the base with revision 2's
  patches), synthesized under the 842 ps constraints and laid out with the
  1.2 top's floorplan settings. The grade has no RTL patch of its own: the
  timing study of release 1.3 at 842 ps (``runs/s02_grade_study.rst``) found
  a cell choice that layout can still make on every path with a gap.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's budgets are the specification's shares of the period (376 ps for
``s_pix``, 448 for ``s_ref`` and ``m_spec``, 341 for ``m_diff``, ``fe_`` and
``reg_phase``, 842 of the register clock's 1,684 for AXI4-Lite, half the
period for the scan ports).

The lane's crossings are split again over the 814 ps that the period leaves
after the 28 ps uncertainty. At 941 ps they were 470 ps outside and 443 ps
inside (913 ps). Scaled alone they would be 419 and 395 ps. The study timed
what each side uses at 842 ps:

====================== ================== ================== =====================================
crossing               lane side used     top side used      split at 842 ps (outside / inside)
====================== ================== ================== =====================================
lane outputs           325 ps             about 505 ps       500 / 314 ps
(``xbar_req``,                                               (the lane saves 11 ps with faster
``diff_``, ``pix_``)                                         port flops and buffers)
lane inputs            220 ps             under 300 ps       419 / 395 ps (scaled)
``diff_ready``         426 ps             under 200 ps       375 / 439 ps (520 ps of 941 scaled,
                                                             rounded up)
``scan_out``           148 ps             to the pad         652 ps output delay: the lane keeps
                                                             190 ps (162 after uncertainty), the
                                                             top 231 ps of the 421 ps that the
                                                             chip's port leaves
====================== ================== ================== =====================================

The lane-to-hub stage's flat sum (325 + 505 = 830 ps) was 16 ps over the
814 ps. The lanes' registers were clocked 20 to 38 ps after the top's in
1.3, and that lateness is the stage's to lose, since the six-cycle read
leaves it no further register. The lanes' clock taps therefore have an aim:
each lane's registers within -25 to +10 ps of the top's registers on the
mean at SS, flat, on sign-off's parasitics (``make grade-check-lane-clocks
GRADE=1188``). An earlier lane would help the lane-to-hub stage further, but
costs hold on the short paths from the lanes' difference outputs into the
top's queue, and the hub-to-lane stage needs no help (+240 ps in the study).

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

================================================ ===============================================
figure                                           1.4 target
================================================ ===============================================
sign-off of both levels of the grade             PASS with the release bars
flat setup at SS, both modes                     at least 0; aim +10 ps at each level and flat
flat hold at FF, both modes                      at least 0; aim +6 ps at each level and flat
SLVT                                             at most 28% of each level's standard cells
lanes' registers against the top's (SS, flat)    -25 to +10 ps
sustained rate                                   at most 14,000 cycles a tile a lane and 6
                                                 cycles for every bank read (the bench's
                                                 cycle counts do not change with the period)
footprint                                        the 1.2 top's outline, pins and pin order
                                                 (frozen); the 1.2 lane's outline
IR drop                                          lane 1%, top 2%, with the SRAMs' power scaled
                                                 with the clock (1.12 and 2.24 mW)
CI                                               ``.ci/run`` under 1,200 s on a clean checkout
================================================ ===============================================

Release 1.5: the eight-stage derivative
---------------------------------------

Release 1.5 is a derivative of the release 1.3 product for taps that need
less than the full rate, laid out and signed off as ``dce_lane_c8`` and
``handsaw_dce_c8`` (``make ... DERIVATIVE=c8``, with the settings in
``flow/derivative/c8.mk``). It has the same function (revision 2), ports,
clocks, modes, port budgets and kit, with ``CORDIC_STAGES`` at 8. Each
vector goes round the eight stages twice, so the results stay bit for bit
those of the model, and only the band and ramp phases take longer (Tile
sequence and cycle budget, above). ``PARAMS`` reads 8.

The derivative's copy of the RTL and bench is the checkout with revision 2's
patches and ``eco/cordic_stages.c8.patch``, which sets the constant in the
lane's package and changes nothing else. Both levels are synthesized from
that copy with the base's settings and laid out with the 1.2 flow, stage by
stage, in outlines that the 1.2 rules derive from the new netlists. The
16-stage part and the 1.1875 GHz grade are built as before.

Lane outline
~~~~~~~~~~~~

The rule is the one of the 1.2 lane (Floorplan, above). The 850 ps synthesis
of the copy has 21,530 cells and 5,658 flops, against 23,357 and 6,191 at 16
stages, and the floorplan stage counts 3,332.6 um2 of cells beside the ten
SRAMs' 2,949.4 um2. At 54% the core needs 6,282.0 / 0.54 = 11,633.3 um2. At
the 1.2 aspect of 1.26 it is 121.068 x 96.120 um on the site and row grid
(11,637.1 um2, 54.0% used), and with the 1.08 um margin the die is
123.228 x 98.280 um (12,110.8 um2), 559 um2 or 4.4% under the 1.2 lane. The
aspect stays 1.26, inside the limit of 1.3, so that the SRAM row keeps its
order and pairs along the north edge (its channels narrow from 8.05 to
7.47 um) and the lane's height, which sets the band's place, shrinks with its
width. The pins stay on M5 along the south edge in the 1.2 order, spread over
the shorter edge.

Top outline
~~~~~~~~~~~

The top is built as in 1.2 from the lane's abstract. Two lanes and the
12 um channel give 2 x 123.228 + 12 = 258.456 um, rounded up to
258.498 um on the site grid. The banks sit 27 um above the lower lanes on the
2.16 um band grid, and the band stays 138.0 um tall, so the die is
2 x 98.28 + 138.0 = 334.56 um, rounded up to 334.80 um on the row grid. The
die is 258.498 x 334.800 um (86,545.1 um2), 3,095 um2 or 3.5% under the 1.2
top. The band keeps its eight banks in four mirrored pairs, the 10 um
register channels, the 2.16 um blocked gaps, the 48 um hub, the register
strips and the fences. Only the two end strips shrink, from 19.125 to
16.209 um, and every crossbar stage gets shorter by the same amount or
stays as it was. The floorplan stage stops if an end strip would fall under
16 um.

The top's pins keep their edges, layers, pitches and order. The front-end
bus stays centred on the channel, which moves 2.916 um west with the
narrower lanes, and each ``fe_in`` pin stands above its ``fe_out`` pin. The
integration notes give each pin group's offset from its 1.2 position
(:doc:`integration`, The eight-stage derivative).

========================== =============================== ===============================
level                      die (width x height, area)      core (width x height, area)
========================== =============================== ===============================
``dce_lane_c8``            123.228 x 98.280 um, 12,110.8   121.068 x 96.120 um, 11,637.1
``handsaw_dce_c8``         258.498 x 334.800 um, 86,545.1  258.498 x 334.800 um, 86,545.1
========================== =============================== ===============================

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen. Its copy is the base RTL and bench with
revision 2's patches and ``eco/cordic_stages.c8.patch``, and these patches
are final. Both levels have been through their first full pass (runs r25 and
r26, ``runs/r25_c8_first_pass.rst``), and the outlines in the table above
are those of the layouts that passed sign-off there. They join the
derivative's limits as its die-area goals for closure. A later change to the
copy needs a reason from a report, a review finding or a failing test, goes
into a patch of its own, keeps the model's results bit for bit, and is
recorded in ``runs/``.

Targets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

================================================ ===============================================
figure                                           1.5 target
================================================ ===============================================
sign-off of both levels                          PASS with the release bars
setup at SS, both modes                          at least +30 ps at each level and flat
hold at FF, both modes                           at least +6 ps at each level and flat
sustained rate                                   at most 16,000 cycles a tile a lane, 6 cycles
                                                 for every bank read; pixel rate reported
outlines                                         lane at 54% starting utilization, aspect at
                                                 most 1.3; top channels at most 12 um
cells                                            block at most 140,000 placed, spares included
standard-cell power at the workload              at most 64 mW, SRAMs apart
SLVT                                             at most 28% of each level's standard cells
IR drop                                          lane 1%, top 2%
spares                                           the 1.2 grid and mix, revision ties kept
CI                                               ``.ci/run`` under 1,200 s on a clean checkout
================================================ ===============================================

Closure and release of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closure took two changes of the flow, both settings of the derivative
alone (``flow/derivative/c8.mk``): the lane's tree stage leaves the SRAMs'
data inputs to the hold repair at global route (r27), and the top moves clock
gates whose registers come over 30 ps late up its tree (r28). r28 recorded
the figures; r29 passed with the release bars on the same layouts
(``runs/r27_c8_closure.rst``, ``runs/r29_c8_release.rst``).

At the release the derivative's limits hold its frozen outlines as die-area
goals: ``dce_lane_c8`` at most 12,111 um2 and ``handsaw_dce_c8`` at most
86,546 um2, against 12,110.8 and 86,545.1 um2.

The top's global route ends 48 tracks over the reserve at its first route
and 46 after repair, against 30 in 1.2. Its cause, traced on r28's
congestion report by ``scripts/overflow_nets.py``: 37 of the 48 tracks lie
just inside the fourth bank's east edge and in the hub's west part, where
the hub's wires to the banks and register channels west of it turn onto M6,
the only horizontal layer over a bank, among the hub's own cells; the tracks
over the bank are about two-thirds used. One floorplan change inside the
frozen outline was tried for it: a routing gap between the hub and the banks
beside it (``TOP_HUB_GAP``, 4 um, taken from the register channels, which
narrow from 10 to 8 um so that the end strips stay). It ended the global
route 35 and 26 tracks over, but the clock tree built on its placement
brought the lanes to the top's mean and the register-clock branch 11 ps after
the port registers, and the AXI4-Lite inputs then missed the release's hold
target in the shift mode (+2.1 ps at the top, -2.9 ps flat). The change is
not taken; the setting stays in the flow, unset in every part
(``runs/r30_c8_release.rst``, trial t4). The same cause accounts for about
half of the 1.2 top's overflow and about 60% of the 1.1875 GHz top's.

The release run r30, from a clean clone of fa625bf, passed sign-off at both
levels with the release bars, against the lock with the outlines in it, with
every project step passing and both DEFs byte for byte r28's.

Release 1.6: the low-power revision
-----------------------------------

Release 1.6 is a revision of the release 1.3 product that draws less power
and does the same thing, cycle for cycle at the ports: the same function
(revision 2), ports, clocks, modes, port budgets, sixteen CORDIC stages and
kit. It drops into the 1.3 part's place, so the lane keeps the 1.2 lane's
outline and pins and the top the 1.2 top's outline, pins and pin order. Both
levels are synthesized and laid out anew as ``dce_lane_lp`` and
``handsaw_dce_lp`` (``make ... DERIVATIVE=lp``, settings in
``flow/derivative/lp.mk``), from a copy made of the checkout, revision 2's
patches and ``eco/clock_gates.lp.patch``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off of the 1.3 layouts at the workload gives 359.2 mW: 291.3 mW in
the SRAMs and 67.9 mW in standard cells (run r31, ``runs/r31_lp_power.rst``).
The kit's SRAM views charge 1.345 pJ on the rising and again on the falling
edge of every clock pin, enabled or not, so each of the 80 macro clock pins
draws 2.86 mW at 1.0625 GHz, 228.7 mW in all. The rest is the fixed
allowance of 2 mW a bank and 1 mW a lane SRAM (56 mW) and 6.2 mW of leakage.

The workload keeps each macro port busy in this share of its cycles
(``make macro-duty``, on the 1.3 RTL):

===========================  ====  ==============  ===================
port                         pins  access duty     clock power, gated
===========================  ====  ==============  ===================
bank (``ce_in``)             8     3.6 to 5.0%     1.0 mW (22.9 free)
spectrum read (``ren_in``)   32    20.7 to 25.1%   20.9 mW (91.5 free)
spectrum write (``wen_in``)  32    21.5 to 24.7%   21.1 mW (91.5 free)
pixel (``ce_in``)            8     3.2%            0.7 mW (22.9 free)
===========================  ====  ==============  ===================

With each clock pin gated by its own access, the SRAMs are expected to draw
105.9 mW: 56.0 mW of allowance, 43.7 mW of clock and 6.2 mW of leakage. The
same model with every clock running gives 290.8 mW, within 0.2% of 1.3's
sign-off.

Of the 67.9 mW in standard cells, 16.8 mW is the clock tree (3.6 mW in each
lane and 2.6 mW in the top) and the rest lies in the units
(``scripts/power_units.py``, r31). In each lane the CORDIC's registers
draw 1.6 mW, the multiplier's 0.8 mW and the butterfly's 0.7 mW; the top's
crossbar draws 5.5 mW, nearly all of it in its multiplexers.

Register gates
~~~~~~~~~~~~~~

A register group that loads on every edge gets a gate where it is at least
16 bits, an existing valid of its unit marks the cycles whose value is used,
its value reaches no top port while that valid is low, and its enable's 1.3
slack covers the gate's cost. The cost is the gate's enable setup above a
flop's and the gated branch's insertion delay, which the gate's clock pin
does not see, 65 to 115 ps at SS. So an enable needs at least 145 ps of 1.3
slack at the register that takes the same signal, with the reset's paths left
out (``make DERIVATIVE=lp lp-enable-slack``). Every candidate has it; the
least are the lane's weight floor (225 ps, ``pix_valid``), its response
register (252 ps, ``xbar_rsp_valid``) and the top's two stream pin registers
(168 and 176 ps, ``s_ref_tvalid`` and ``s_pix_tvalid``). The gated groups,
with the share of workload cycles whose edge each gate passes
(``make gate-duty``):

==========================================  =============================  =========  ===========  =============
group                                       enable                         bits       duty         1.3 slack
==========================================  =============================  =========  ===========  =============
CORDIC entry, 16 stages and outputs         ``in_valid``, stage valids     1,268      9.3%         447 to 761 ps
phase fit input, partial products, product  ``pair_valid``, ``valid_1/2``  156        1.2%         601 to 603 ps
ramp phasor delay and operands              phasor valids                  200        8.6%         668 to 760 ps
band sizes, operands and pairs              scan and product valids        194        0.7 to 1.4%  575 to 760 ps
subtractor input and shift decode           ``in_valid``                   123        2.1%         692 ps
crossbar port response                      ``xbar_rsp_valid``             128        2.1%         252 ps
pixel write data, weight floor              ``fill_here``, ``accept``      64 + 24    1.1%         225 to 459 ps
spectrum buffers' write port registers      ``write0/1_valid``             300        43 to 54%    366 to 577 ps
butterfly tags, load, scaled and operands   issue and stage valids         389        86%          567 to 760 ps
address sequencer issue                     ``issuing``                    24         86%          644 ps
multiplier stages and their tag delay       ``in_valid``, stage valids     396 + 208  95%          588 to 770 ps
top: fill and pixel dispatch pin registers  ``accept``                     142 + 74   8.6, 4.3%    168, 176 ps
==========================================  =============================  =========  ===========  =============

That is 54 gates over 3,474 bits in each lane and 2 over 216 bits in the
top. The butterfly's, sequencer's and multiplier's groups save only 5 to 14%
of their clock power, since the transforms keep them busy, but they meet the
rule and take nothing from timing or the cell budget (the first lane layout
has fewer cells than 1.2's).

These stay on the free clock:

================================================  =========================================================
group                                             reason
================================================  =========================================================
hub request registers of the lane ports           their valid comes over the flat lane-to-hub stage
                                                  (+82.7 ps in 1.3), far short of a gate's cost; the lane's
                                                  gated request register keeps their inputs quiet
front-end pipeline ``fe_stage``, ``fe_out``       no valid, and ``fe_out`` is a port in every cycle
register file's core-side read word               follows the counters in every cycle; ``s_axil_rdata``
                                                  takes it whenever a read is served
drain's return tag delay                          6 bits a stage, and it reaches ``m_spec_tuser``
bank manager's lane inputs                        8 bits or fewer a valid, over the lane-to-hub stage
lane groups of 3 to 22 bits                       under 16 bits for each enable (pixel address, band read
                                                  location, spectrum read ports, grant payloads)
================================================  =========================================================

Registers that already load behind an enable, such as the hub's request and
return registers, the banks' request and read registers and the fit's sums
and divider, keep the gates that synthesis infers, as in 1.3.

Expected power
~~~~~~~~~~~~~~

The SRAMs are expected at 105.9 mW. In standard cells the gated groups hold
about 3,500 of each lane's 5,450 flops; at their duties the registers and the
tree's leaves behind them save about 3.5 mW a lane after the gates' own
power, and the top's stream gates a few tenths, so the standard cells are
expected near 54 mW and the block near 160 mW, against the targets of 64 and
250 mW. The first full pass measures both.

Clock gates
~~~~~~~~~~~

Each SRAM clock pin has a gate of its own in the wrapper beside the macro
(``dce_bank``, ``dce_spectrum_sram``, ``dce_pixel_sram``), the wrapper
``dce_macro_clock_gate`` around an ``ICGx5_ASAP7_75t_L``, which drives the
macro's clock pin of about 25 fF at the tree's slew. Its enable is the port's
access of the same cycle, the signal that still drives the macro's
``ce_in``, ``ren_in`` or ``wen_in``. The gate's latch takes the enable while
the clock is low, so the macro sees a rising edge in exactly the cycles whose
access is high. A bank read, for example, starts when ``request_valid`` rises
after an edge; the gate opens in the low phase that follows, the next edge
reaches the SRAM with ``ce_in`` high, and the data leave through the read
register as before. Reads still take six cycles for all 32 lane-bank pairs.

A register group's gate is the wrapper ``dce_clock_gate`` (``ICGx1``), whose
enable is the valid that travels with the data into the group. The registers
keep their unconditional ``always_ff`` and load on every edge the gate
passes. Note that the enable must be the valid of the cycle that ends with
the loading edge: the group's own registered valid would open the gate one
edge late and lose a lone item. Three such enables are the input of an
existing valid register, given a name so that the register and the gate read
one net (``issuing``, ``loading``, ``pairing``).

===============  ==============================  ===============  =================================  ==========================
gate             functional mode                 scan shift       core reset ``rst_n``               register reset
===============  ==============================  ===============  =================================  ==========================
SRAM             open in exactly the cycles      shut             shut while the access registers    no effect
                 whose access is high                             are held in reset, open with the
                                                                  first access after the release
register         open in the cycles whose        open on every    shut once the valids are held in   no effect
                 valid is high                   edge             reset; the registers keep their
                                                                  values
===============  ==============================  ===============  =================================  ==========================

In test mode the SRAM gates are shut, since their enable is the access
and not ``test_mode`` and their ``SE`` is tied low, so a scan shift never
writes a spectrum or a pixel buffer; no SRAM is on a chain. The register
gates take ``test_mode`` on ``SE`` and pass every edge, so the chains shift
as in 1.3. At power-up, before the reset has reached the access registers,
the enable is the same unknown value as ``ce_in``, so no edge that a macro
would take is lost. Nothing changes at the ports: every bench run gives the
same value on every top port in every cycle as the 1.3 RTL
(``make check-port-traces``).

RTL freeze of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the first full pass (r32, ``runs/r32_lp_first_pass.rst``), the
revision's RTL is frozen as the copy that ``eco/clock_gates.lp.patch`` of
aeeb8c2 makes: both levels signed off with nothing but the record open,
every bench run matched 1.3 at the ports on the RTL and on both levels'
synthesized and final netlists, and sign-off's equivalence checks passed.
A later change to the copy needs a reason from a report, a review or a
failing test. Closure from here changed only flow settings.

Closure and release of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closure changed flow settings of the revision alone. The lane's repair on
extracted wires aims 40 ps of setup on the paths inside the lane (r32 had
+22.0 ps on buffer B's write masks), and the top's repair and leakage stage
keep the margins that flat timing needs at the difference stream's and the
front-end bus's outputs, whose budgets flat timing sets against the lanes'
mean clock (r33 missed flat hold there by 4.5 ps). r34 recorded the figures;
the release run r35, from a clean clone of 2a18de9, passed sign-off at both
levels with the release bars and every project step, with both DEFs byte
for byte r34's (``runs/r34_lp_release.rst``). The top's first global route
ends 34 tracks over the reserve, 4 over the target, with 22 after repair.

Targets of the revision
~~~~~~~~~~~~~~~~~~~~~~~

==============================  ==================================================================
figure                          1.6 target
==============================  ==================================================================
sign-off                        SIGNOFF PASS for ``dce_lane_lp`` and ``handsaw_dce_lp`` with the
                                release bars
timing                          setup at least +30 ps at SS and hold at least +6 ps at FF in both
                                modes, at each level and flat
function                        1.3's at the ports, cycle for cycle; 11,857 cycles a tile; six
                                cycles for every bank read
footprint                       1.2's outlines (12,669.9 and 89,639.6 um2), the top's pins and pin
                                order of 1.2, the lane's pins of 1.2; spares in 1.2's grid and mix
power                           block at most 250 mW at the workload (1.3: 359.2 mW), standard
                                cells at most 64 mW (67.9); leakage at SS 100 C against 1.2
cells                           block at most 146,500 placed, spares included (1.2: 146,162)
SLVT, IR drop                   at most 28% of cells at each level; lane 1%, top 2%
top's global route              at most 30 tracks over the reserve
CI                              ``.ci/run`` under 1,200 s on a clean checkout
==============================  ==================================================================

Releases 1.2.1 to 1.6.1: the bank-pool repair
---------------------------------------------

The bank manager's grant rule of Crossbar and banks (a test bank only for a
tile whose reference has a bank) replaces the earlier one, under which the
pool could deadlock. It is a change of the top alone: every part takes
``dce_bank_manager`` unpatched, no lane, port, register, constraint or budget
changes, and the tile time stays 11,857 cycles (13,033 with eight CORDIC
stages). Each released part keeps its name with a ``.1``.

We keep each part's release layout and put the new term in as a
gate-level change after routing. Every top is laid out from a netlist
synthesized with the grant as it stood in 1.2 (``flow/top/bank_pool.layout.patch``),
which gives the release's placement and routes, and the stage ``bank_pool``
(``flow/top/bank_pool.tcl``) then adds the term on the routed top. In the
bank manager ``test_req_q`` is read only by ``test_hit``, so each reader of a
``test_req_q`` register takes ``test_req_q[l] && (test_tile != ref_tile)``
in place of the register's output: eight XORs of the two tile counts, two
OR4s, a NOR2 and an OR2 for each point where the register's value meets
logic, 15 SLVT cells in every part. Scan links keep the register's own
output. Only the new cells are placed, only the 35 nets whose pins changed
are routed again, and the later stages (hold in scan shift, leakage, final)
run as before. Sign-off's equiv check compares the final netlist with the
synthesized netlist of the RTL as it is, and its rtl check with the RTL.

* 1.2.1: the 1.2 top with the change.
* 1.3.1: revision 2 made from the 1.2.1 top by metal only, with the scripted
  change of release 1.3 (``flow/eco``), which keeps every cell and its place
  and the layers that the frozen check names.
* 1.4.1, 1.5.1, 1.6.1: each part's released top with the change, with the
  part's own settings, outline, pins and frozen checks as released.

A top laid out afresh from the changed netlist would have a new placement,
and its global route, hold cells and lane clocks would move with it, since
a small change of the netlist moves the whole placement. Every lane's final
DEF stays byte for byte its release's. Each part is signed off again with
the release bars from a clean clone, with every project check of its
``make signoff``, flat timing among them; the targets of each part are its
release's.
