Model: the fit and the butterfly rounding (m01)
===============================================

The first model followed the reviewed arithmetic and failed two of its own
tests.

Products of neighbouring 16-bit cross-spectrum values round to zero. On a
blurred structured tile the cross-spectrum was 10,558 at DC and 19 to 142 next
to it, so only four pair products were non-zero: Wx = 38 and Wy = 32, both
under the floor of 256, and a true shift of (+0.30, -0.20) px came out as
(0, 0). We now vector each of the 81 cross-spectrum values and fit the phase
differences of neighbours, weighted by the smaller magnitude. That alone gave
(+0.11, +0.04): with DC in the normalization scan, every other value kept only
1 to 42 LSB. Leaving DC out of the scan, and saturating the scaled DC part,
gave (+0.301, -0.201).

The butterfly's pre-shift rounded every scaled part down, and the inverse
transform gathered the bias into pixel 0, which showed differences of 8 to 18
grey levels in every tile. Rounding half to even brought pixel 0 to 1 grey
level on a round trip.

======================== ============== ================= ================
case                     axes below     fit error median  largest ``|diff|``
                         floor          / max (px)        off defects
======================== ============== ================= ================
workload, first model    59 of 64       -                 31
workload, final model    2 of 64        0.008 / 0.309     13
shift, final model       0 of 8         0.001 / 0.052     4
======================== ============== ================= ================

The two axes still below the floor have zero weight (crossing lines whose band
holds a lone harmonic). Pure noise is no longer flagged: its weights are far
above the floor, and the half-pixel clamp bounds it as the plan intends.
