"""Bit-exact fixed-point model of the Handsaw-DCE lane.

The model follows the arithmetic of the design plan (number formats through
the difference) with exact integers. Transforms, ramp and CORDIC loops run on
numpy int64 arrays for speed, where every intermediate value stays far inside
63 bits, and the scalar entry points return plain Python integers.
"""

import numpy as np

TILE = 32
BINS = TILE * TILE
PASSES = 10
BAND = 4
CORDIC_ITERATIONS = 16
DEFAULT_WEIGHT_FLOOR = 0x000100
SHIFT_LIMIT = 1024

# Twiddles, round(32767*cos), round(-32767*sin) of 2*pi*e/32
TWIDDLE = (
    (32767, 0), (32137, -6393), (30273, -12539), (27245, -18204),
    (23170, -23170), (18204, -27245), (12539, -30273), (6393, -32137),
    (0, -32767), (-6393, -32137), (-12539, -30273), (-18204, -27245),
    (-23170, -23170), (-27245, -18204), (-30273, -12539), (-32137, -6393),
)

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

ROTATION_START = 19898


# Basic operators

def bitrev5(u):
    return int("{:05b}".format(u & 31)[::-1], 2)


def signed5(u):
    return u if u < 16 else u - 32


BITREV = np.array([bitrev5(u) for u in range(TILE)], dtype=np.int64)


def sat16(v):
    if isinstance(v, np.ndarray):
        return np.clip(v, -32768, 32767)
    return max(-32768, min(32767, v))


def rne(v, shift):
    """Divide by 2**shift, rounding half to even."""
    if shift == 0:
        return v
    half = 1 << (shift - 1)
    quotient = v >> shift
    remainder = v - (quotient << shift)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    if isinstance(v, np.ndarray):
        return quotient + up.astype(np.int64)
    return quotient + int(up)


def wrap16(v):
    return ((v + 32768) % 65536) - 32768


def _clamp(v, low, high):
    if isinstance(v, np.ndarray):
        return np.clip(v, low, high)
    return max(low, min(high, v))


def _cmul_parts(a_re, a_im, b_re, b_im, shift, conj=False):
    # The conjugate negates the product terms, so b.im = -32768 stays exact
    if conj:
        b_im = -b_im
    rounding = 1 << (shift - 1)
    re = sat16((a_re * b_re - a_im * b_im + rounding) >> shift)
    im = sat16((a_re * b_im + a_im * b_re + rounding) >> shift)
    return re, im


def cmul(a, b, shift, conj=False):
    """Complex multiply of (re, im) tuples with rounding shift 15 or 16."""
    re, im = _cmul_parts(int(a[0]), int(a[1]), int(b[0]), int(b[1]), shift, conj)
    return (int(re), int(im))


def twiddle(e):
    """Forward twiddle W[e], e = 0..15."""
    return TWIDDLE[e]


def location(kx, ky):
    """Spectrum location that holds signed frequency (kx, ky)."""
    return 32 * bitrev5(ky & 31) + bitrev5(kx & 31)


def frequency(loc):
    """Signed frequency (kx, ky) held at spectrum location loc."""
    return signed5(bitrev5(loc & 31)), signed5(bitrev5(loc >> 5))


KX = np.array([frequency(loc)[0] for loc in range(BINS)], dtype=np.int64)
KY = np.array([frequency(loc)[1] for loc in range(BINS)], dtype=np.int64)


# Array conversion

def _to_arrays(spectrum):
    data = np.asarray(spectrum, dtype=np.int64).reshape(BINS, 2)
    return data[:, 0].copy(), data[:, 1].copy()


def _to_tuples(re, im):
    return [(int(r), int(i)) for r, i in zip(re.reshape(-1), im.reshape(-1))]


def magnitude_flags(re, im):
    """(big13, big14) of a set of written parts."""
    high = max(int(re.max()), int(im.max()))
    low = min(int(re.min()), int(im.min()))
    big13 = high >= 8192 or low < -8192
    big14 = high >= 16384 or low < -16384
    return big13, big14


def next_shift(big13, big14):
    return 2 if big14 else 1 if big13 else 0


# Transforms

def _dif_pass(re, im, axis, stage, shift, conjugate_twiddle):
    """One radix-2 DIF stage along axis (1 = rows, bits [4:0]; 0 = columns)."""
    span = 16 >> stage
    if axis == 0:
        re = re.T
        im = im.T
    blocks = TILE // (2 * span)
    re = re.reshape(TILE, blocks, 2, span)
    im = im.reshape(TILE, blocks, 2, span)
    a_re = rne(re[:, :, 0, :], shift)
    a_im = rne(im[:, :, 0, :], shift)
    b_re = rne(re[:, :, 1, :], shift)
    b_im = rne(im[:, :, 1, :], shift)

    index = np.arange(span) << stage
    w_re = np.array([TWIDDLE[e][0] for e in index], dtype=np.int64)
    w_im = np.array([TWIDDLE[e][1] for e in index], dtype=np.int64)
    top_re = a_re + b_re
    top_im = a_im + b_im
    bottom_re, bottom_im = _cmul_parts(a_re - b_re, a_im - b_im, w_re, w_im, 15,
                                       conj=conjugate_twiddle)

    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[:, :, 0, :] = top_re
    out_im[:, :, 0, :] = top_im
    out_re[:, :, 1, :] = bottom_re
    out_im[:, :, 1, :] = bottom_im
    out_re = out_re.reshape(TILE, TILE)
    out_im = out_im.reshape(TILE, TILE)
    if axis == 0:
        out_re = out_re.T.copy()
        out_im = out_im.T.copy()
    return out_re, out_im


def _transform(re, im, first_shift, conjugate_twiddle):
    """Ten passes, rows first. Returns the result and per-pass records."""
    re = re.reshape(TILE, TILE)
    im = im.reshape(TILE, TILE)
    shifts = []
    flags = []
    shift = first_shift
    for number in range(PASSES):
        axis = 1 if number < 5 else 0
        re, im = _dif_pass(re, im, axis, number % 5, shift, conjugate_twiddle)
        shifts.append(shift)
        big13, big14 = magnitude_flags(re, im)
        flags.append((big13, big14))
        shift = next_shift(big13, big14)
    return re.reshape(BINS), im.reshape(BINS), shifts, flags


def forward_detail(pixels):
    pixel_array = np.asarray(pixels, dtype=np.int64).reshape(BINS)
    re = pixel_array << 6
    im = np.zeros(BINS, dtype=np.int64)
    re, im, shifts, flags = _transform(re, im, 1, False)
    return {"re": re, "im": im, "shifts": shifts, "flags": flags, "e": sum(shifts)}


def forward(pixels):
    """Forward transform of 1,024 pixels in natural order.

    Returns (spectrum, e_fwd), spectrum as 1,024 (re, im) in location order.
    """
    detail = forward_detail(pixels)
    return _to_tuples(detail["re"], detail["im"]), detail["e"]


def inverse_detail(spectrum, first_shift=None):
    re, im = _to_arrays(spectrum)
    if first_shift is None:
        first_shift = next_shift(*magnitude_flags(re, im))
    # Bit-reversed addressing is a permutation of both axes, applied once
    re = re.reshape(TILE, TILE)[np.ix_(BITREV, BITREV)]
    im = im.reshape(TILE, TILE)[np.ix_(BITREV, BITREV)]
    re, im, shifts, flags = _transform(re, im, first_shift, True)
    re = re.reshape(TILE, TILE)[np.ix_(BITREV, BITREV)].reshape(BINS)
    im = im.reshape(TILE, TILE)[np.ix_(BITREV, BITREV)].reshape(BINS)
    return {"re": re, "im": im, "shifts": shifts, "flags": flags, "e": sum(shifts)}


def inverse(spectrum):
    """Inverse transform of a spectrum in location order.

    Pass 0 takes its shift from the magnitudes of the given spectrum, as it
    does from the ramp's written values in the lane. Returns (spatial, e_inv),
    spatial as 1,024 (re, im) in natural order.
    """
    detail = inverse_detail(spectrum)
    return _to_tuples(detail["re"], detail["im"]), detail["e"]


# CORDIC

def _vectoring_arrays(p_re, p_im):
    negative = p_re < 0
    x = np.where(negative, -p_re, p_re)
    y = np.where(negative, -p_im, p_im)
    z = np.where(negative, 32768, 0).astype(np.int64)
    for i in range(CORDIC_ITERATIONS):
        up = y >= 0
        x_next = np.where(up, x + (y >> i), x - (y >> i))
        y_next = np.where(up, y - (x >> i), y + (x >> i))
        z = np.where(up, z + ATAN[i], z - ATAN[i])
        x, y = x_next, y_next
    return x, wrap16(z)


def _rotation_arrays(theta):
    z = np.asarray(theta, dtype=np.int64).copy()
    x = np.full(z.shape, ROTATION_START, dtype=np.int64)
    y = np.zeros(z.shape, dtype=np.int64)
    high = z > 16384
    x = np.where(high, -ROTATION_START, x)
    z = np.where(high, z - 32768, z)
    low = z < -16384
    x = np.where(low, -ROTATION_START, x)
    z = np.where(low, z + 32768, z)
    for i in range(CORDIC_ITERATIONS):
        up = z >= 0
        x_next = np.where(up, x - (y >> i), x + (y >> i))
        y_next = np.where(up, y + (x >> i), y - (x >> i))
        z = np.where(up, z - ATAN[i], z + ATAN[i])
        x, y = x_next, y_next
    return np.clip(x, -32767, 32767), np.clip(y, -32767, 32767)


def cordic_vectoring(re, im):
    """(magnitude, phase) of a cross-spectrum value, phase in binary angle units."""
    magnitude, phase = _vectoring_arrays(np.array([re], dtype=np.int64),
                                         np.array([im], dtype=np.int64))
    return int(magnitude[0]), int(phase[0])


def cordic_rotation(theta):
    """Ramp phasor (cos, sin) for a 16-bit signed binary angle."""
    x, y = _rotation_arrays(np.array([theta], dtype=np.int64))
    return int(x[0]), int(y[0])


# Band products

BAND_BINS = [(kx, ky) for ky in range(-BAND, BAND + 1) for kx in range(-BAND, BAND + 1)]


def normalization(maximum):
    """n: the largest shift in 0..15 that keeps maximum * 2**n within 32767."""
    if maximum >= 32768:
        return 0
    if maximum == 0:
        return 15
    n = 0
    while n < 15 and (maximum << (n + 1)) <= 32767:
        n += 1
    return n


def _band_maximum(spectrum):
    # DC is left out of the scan, because scaled to it every other bin keeps only a few LSB
    largest = 0
    for kx, ky in BAND_BINS:
        if (kx, ky) == (0, 0):
            continue
        re, im = spectrum[location(kx, ky)]
        largest = max(largest, abs(int(re)), abs(int(im)))
    return largest


def band_detail(test, reference):
    """Normalization, cross-spectrum, vectoring and pairs of the band."""
    max_test = _band_maximum(test)
    max_reference = _band_maximum(reference)
    n_test = normalization(max_test)
    n_reference = normalization(max_reference)

    cross = {}
    for kx, ky in BAND_BINS:
        t_re, t_im = test[location(kx, ky)]
        r_re, r_im = reference[location(kx, ky)]
        t_scaled = (sat16(int(t_re) << n_test), sat16(int(t_im) << n_test))
        r_scaled = (sat16(int(r_re) << n_reference), sat16(int(r_im) << n_reference))
        cross[(kx, ky)] = cmul(t_scaled, r_scaled, 16, conj=True)

    polar = {key: cordic_vectoring(*value) for key, value in cross.items()}

    # Scan order, each bin giving its x pair and then its y pair
    pairs = []
    for kx, ky in BAND_BINS:
        magnitude, phase = polar[(kx, ky)]
        if kx > -BAND:
            left_magnitude, left_phase = polar[(kx - 1, ky)]
            pairs.append(("x", kx, ky, min(magnitude, left_magnitude), wrap16(phase - left_phase)))
        if ky > -BAND:
            lower_magnitude, lower_phase = polar[(kx, ky - 1)]
            pairs.append(("y", kx, ky, min(magnitude, lower_magnitude), wrap16(phase - lower_phase)))

    return {"max_test": max_test, "max_reference": max_reference,
            "n_test": n_test, "n_reference": n_reference,
            "cross": cross, "polar": polar, "pairs": pairs}


def band_products(test, reference):
    """The 144 pairs of the band as (axis, weight, dphi), in scan order.

    axis is 'x' or 'y'. Bins are scanned ky major, kx minor from (-4, -4), and
    each bin gives its x pair (with kx - 1) and then its y pair (with ky - 1).
    """
    return [(axis, weight, dphi) for axis, _, _, weight, dphi in band_detail(test, reference)["pairs"]]


# Shift fit

def fit_sums(weights_phases):
    weight = 0
    moment = 0
    for w, phi in weights_phases:
        weight += w
        moment += w * phi
    return weight, moment


def fit_axis(weights_phases, floor):
    """(d, low) from a list of (weight, dphi); d in Q11 pixels."""
    weight, moment = fit_sums(weights_phases)
    # A zero weight sum is taken as low even with a zero floor, to avoid a divide by zero
    if weight < floor or weight == 0:
        return 0, True
    quotient = abs(moment) // weight
    if moment < 0:
        quotient = -quotient
    return _clamp(-quotient, -SHIFT_LIMIT, SHIFT_LIMIT), False


# Ramp

def ramp_angles(dx, dy):
    return wrap16(-(KX * dx + KY * dy))


def ramp(spectrum, dx, dy):
    """Multiply every bin by its ramp phasor.

    Returns (spectrum', sh), sh being the shift that inverse pass 0 takes
    from the written values.
    """
    re, im = _to_arrays(spectrum)
    cos, sin = _rotation_arrays(ramp_angles(dx, dy))
    out_re, out_im = _cmul_parts(re, im, cos, sin, 15)
    return _to_tuples(out_re, out_im), next_shift(*magnitude_flags(out_re, out_im))


# Difference

def reconstruction_shift(e_ref, e_inv):
    return e_ref + e_inv - 16


def difference(re, pixel, s):
    """Saturated difference of a pixel and the real part of the inverse."""
    if s >= 0:
        value = re << s
    else:
        value = (re + (1 << (-s - 1))) >> (-s)
    return sat16(pixel - value)


# Tile

def process_tile(pixels, ref_spectrum, e_ref, weight_floor=DEFAULT_WEIGHT_FLOOR):
    """Run one tile through the lane and return every intermediate value."""
    pixels = [int(p) for p in np.asarray(pixels).reshape(BINS)]
    reference = [(int(r), int(i)) for r, i in np.asarray(ref_spectrum, dtype=np.int64).reshape(BINS, 2)]

    fwd = forward_detail(pixels)
    spec = _to_tuples(fwd["re"], fwd["im"])

    band = band_detail(spec, reference)
    vectors = {"x": [], "y": []}
    for axis, _, _, weight, dphi in band["pairs"]:
        vectors[axis].append((weight, dphi))
    dx, dx_low = fit_axis(vectors["x"], weight_floor)
    dy, dy_low = fit_axis(vectors["y"], weight_floor)
    wx, sx = fit_sums(vectors["x"])
    wy, sy = fit_sums(vectors["y"])

    ramped, ramp_shift = ramp(reference, dx, dy)
    inv = inverse_detail(ramped, ramp_shift)
    s = reconstruction_shift(e_ref, inv["e"])
    diff = [difference(int(inv["re"][n]), pixels[n], s) for n in range(BINS)]

    return {
        "spec": spec, "e_fwd": fwd["e"],
        "fwd_shifts": fwd["shifts"], "fwd_flags": fwd["flags"],
        "max_test": band["max_test"], "max_reference": band["max_reference"],
        "n_test": band["n_test"], "n_reference": band["n_reference"],
        "cross": band["cross"], "polar": band["polar"], "pairs": band["pairs"], "vectors": vectors,
        "Wx": wx, "Sx": sx, "Wy": wy, "Sy": sy,
        "dx": dx, "dy": dy, "dx_low": dx_low, "dy_low": dy_low,
        "ramped": ramped, "ramp_shift": ramp_shift,
        "inv_shifts": inv["shifts"], "inv_flags": inv["flags"], "e_inv": inv["e"],
        "spatial": _to_tuples(inv["re"], inv["im"]),
        "e_ref": e_ref, "s": s, "diff": diff,
    }


# Beat packing

def pack_pixels(pixels):
    """128 s_pix beats, pixel 8j+i in bits [8i+7:8i]."""
    beats = []
    for j in range(BINS // 8):
        word = 0
        for i in range(8):
            word |= (int(pixels[8 * j + i]) & 0xFF) << (8 * i)
        beats.append(word)
    return beats


def pack_bin(value):
    re, im = value
    return (int(re) & 0xFFFF) | ((int(im) & 0xFFFF) << 16)


def unpack_bin(word):
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return (re - 65536 if re >= 32768 else re, im - 65536 if im >= 32768 else im)


def pack_spectrum(spectrum):
    """256 spectrum beats, location 4j+i in bits [32i+31:32i]."""
    beats = []
    for j in range(BINS // 4):
        word = 0
        for i in range(4):
            word |= pack_bin(spectrum[4 * j + i]) << (32 * i)
        beats.append(word)
    return beats


def unpack_spectrum(beats):
    spectrum = []
    for word in beats:
        for i in range(4):
            spectrum.append(unpack_bin((word >> (32 * i)) & 0xFFFFFFFF))
    return spectrum


def pack_diff(diff):
    """256 m_diff beats, difference 4j+i in bits [16i+15:16i]."""
    beats = []
    for j in range(BINS // 4):
        word = 0
        for i in range(4):
            word |= (int(diff[4 * j + i]) & 0xFFFF) << (16 * i)
        beats.append(word)
    return beats


def pack_user(dx, dy):
    """m_diff TUSER, dx in [15:0], dy in [31:16]."""
    return (int(dx) & 0xFFFF) | ((int(dy) & 0xFFFF) << 16)
