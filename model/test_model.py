"""Tests of the reference model against floating point and of the case files."""

import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import dce_model as dce  # noqa: E402
from model import make_cases  # noqa: E402

CORDIC_GAIN = 1.6467602578654548


def structured_tile(seed):
    rng = np.random.default_rng(seed)
    return make_cases.inspection_image(rng, "blobs")


def true_spectrum(spectrum, exponent):
    """Stored spectrum in numpy's natural frequency order, true scale."""
    result = np.zeros((32, 32), dtype=complex)
    for loc, (re, im) in enumerate(spectrum):
        kx, ky = dce.frequency(loc)
        result[ky % 32, kx % 32] = complex(re, im) * 2.0 ** exponent / 64
    return result


# Tables

def test_twiddle_table():
    for e in range(16):
        angle = 2 * math.pi * e / 32
        expected = (math.floor(32767 * math.cos(angle) + 0.5),
                    math.floor(-32767 * math.sin(angle) + 0.5))
        assert dce.twiddle(e) == expected


def test_arctangent_table():
    expected = [math.floor(math.atan(2.0 ** -i) * 32768 / math.pi + 0.5) for i in range(16)]
    assert list(dce.ATAN) == expected


def test_cmul_conjugate_is_exact():
    assert dce.cmul((1000, 0), (0, -32768), 15, conj=True) == (0, 1000)
    assert dce.cmul((16384, 0), (32767, 0), 15) == (16384, 0)
    assert dce.cmul((32767, 32767), (32767, 32767), 15) == (0, 32767)


def test_round_half_to_even():
    values = [-7, -6, -5, -3, -2, -1, 0, 1, 2, 3, 5, 6, 7]
    assert [dce.rne(v, 1) for v in values] == [-4, -3, -2, -2, -1, 0, 0, 0, 1, 2, 2, 3, 4]
    assert [dce.rne(v, 2) for v in (-6, -2, 2, 6, 10, 7)] == [-2, 0, 0, 2, 2, 2]
    assert dce.rne(-23, 0) == -23
    array = np.array([-5, 5, 6, 7], dtype=np.int64)
    assert list(dce.rne(array, 1)) == [-2, 2, 3, 4]


# Transforms

@pytest.mark.parametrize("seed", [1, 2, 3])
def test_forward_matches_fft(seed):
    rng = np.random.default_rng(seed)
    pixels = rng.integers(0, 256, 1024) if seed == 1 else dce_pixels(structured_tile(seed))
    spectrum, exponent = dce.forward(pixels)
    error = np.abs(true_spectrum(spectrum, exponent) - np.fft.fft2(pixels.reshape(32, 32)))
    lsb = 2.0 ** exponent / 64
    assert 1 <= exponent <= 19
    assert error.max() <= 10 * lsb


def dce_pixels(image):
    return make_cases.to_pixels(image).reshape(-1)


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_inverse_recovers_tile(seed):
    rng = np.random.default_rng(seed)
    pixels = rng.integers(0, 256, 1024) if seed == 1 else dce_pixels(structured_tile(seed))
    spectrum, e_fwd = dce.forward(pixels)
    spatial, e_inv = dce.inverse(spectrum)
    s = dce.reconstruction_shift(e_fwd, e_inv)
    diff = np.array([dce.difference(spatial[n][0], int(pixels[n]), s) for n in range(1024)])
    assert np.abs(diff).mean() < 1.0
    assert np.abs(diff).max() <= 3


# CORDIC

def test_cordic_vectoring():
    rng = np.random.default_rng(7)
    for re, im in list(rng.integers(-32768, 32768, (300, 2))) + [(32767, 0), (-32768, 0), (0, -32768), (-5, 1)]:
        magnitude, phase = dce.cordic_vectoring(int(re), int(im))
        assert abs(magnitude - CORDIC_GAIN * math.hypot(re, im)) <= 4 + 3e-4 * magnitude
        expected = math.atan2(im, re) * 32768 / math.pi
        wrapped = (phase - expected + 32768) % 65536 - 32768
        tolerance = 4 + 2 * 32768 / math.pi / max(1.0, math.hypot(re, im))
        assert abs(wrapped) <= tolerance


def test_cordic_rotation():
    for theta in range(-32768, 32768, 97):
        cos, sin = dce.cordic_rotation(theta)
        angle = theta * math.pi / 32768
        assert abs(cos - 32767 * math.cos(angle)) <= 12
        assert abs(sin - 32767 * math.sin(angle)) <= 12


# Band

def test_band_pairs_in_scan_order():
    test, spectrum, _ = shifted_pair(0.30, -0.20)
    forward, _ = dce.forward(test)
    pairs = dce.band_products(forward, spectrum)
    detail = dce.band_detail(forward, spectrum)
    assert len(pairs) == 144
    assert sum(axis == "x" for axis, _, _ in pairs) == 72
    keys = [(axis, kx, ky) for axis, kx, ky, _, _ in detail["pairs"]]
    assert keys[:3] == [("x", -3, -4), ("x", -2, -4), ("x", -1, -4)]
    assert keys[7:11] == [("x", 4, -4), ("y", -4, -3), ("x", -3, -3), ("y", -3, -3)]
    polar = detail["polar"]
    for (axis, weight, dphi), (_, kx, ky, _, _) in zip(pairs, detail["pairs"]):
        previous = (kx - 1, ky) if axis == "x" else (kx, ky - 1)
        assert weight == min(polar[(kx, ky)][0], polar[previous][0])
        assert dphi == dce.wrap16(polar[(kx, ky)][1] - polar[previous][1])
        assert -32768 <= dphi <= 32767


def test_normalization_skips_dc_and_saturates():
    test = [(0, 0)] * 1024
    reference = [(0, 0)] * 1024
    test[dce.location(0, 0)] = (12000, 0)
    test[dce.location(1, 0)] = (-300, 40)
    reference[dce.location(0, 0)] = (-9000, 0)
    reference[dce.location(1, 0)] = (0, 2000)
    detail = dce.band_detail(test, reference)
    assert (detail["max_test"], detail["max_reference"]) == (300, 2000)
    assert (detail["n_test"], detail["n_reference"]) == (6, 4)

    # DC saturates part by part, the other bins scale exactly
    assert detail["cross"][(0, 0)] == dce.cmul((32767, 0), (-32768, 0), 16, conj=True)
    assert detail["cross"][(1, 0)] == dce.cmul((-19200, 2560), (0, 32000), 16, conj=True)


# Fit

def shifted_pair(dx, dy, seed=11):
    rng = np.random.default_rng(seed)
    image = make_cases.inspection_image(rng, "blobs")
    reference = dce_pixels(image)
    test = dce_pixels(make_cases.fourier_shift(image, dx, dy))
    spectrum, e_ref = dce.forward(reference)
    return test, spectrum, e_ref


def test_known_subpixel_shift():
    test, spectrum, e_ref = shifted_pair(0.30, -0.20)
    result = dce.process_tile(test, spectrum, e_ref)
    fitted = (result["dx"] / 2048, result["dy"] / 2048)
    diff = np.abs(np.array(result["diff"]))
    print("fitted {:+.4f} {:+.4f} px, weights {} {}, largest |diff| {}, mean {:.2f}".format(
        fitted[0], fitted[1], result["Wx"], result["Wy"], diff.max(), diff.mean()))
    assert not result["dx_low"] and not result["dy_low"]
    assert abs(fitted[0] - 0.30) <= 0.05
    assert abs(fitted[1] + 0.20) <= 0.05
    assert diff.max() <= 6


def reconstruct(test, spectrum, e_ref, dx, dy):
    ramped, ramp_shift = dce.ramp(spectrum, dx, dy)
    inv = dce.inverse_detail(ramped, ramp_shift)
    s = dce.reconstruction_shift(e_ref, inv["e"])
    return np.array([dce.difference(int(inv["re"][n]), int(test[n]), s) for n in range(1024)])


def test_ramp_with_true_shift_shrinks_differences():
    test, spectrum, e_ref = shifted_pair(0.30, -0.20)
    aligned = np.abs(reconstruct(test, spectrum, e_ref, 614, -410))
    unaligned = np.abs(reconstruct(test, spectrum, e_ref, 0, 0))
    negated = np.abs(reconstruct(test, spectrum, e_ref, -614, 410))
    print("mean |diff| aligned {:.2f}, unaligned {:.2f}, negated {:.2f}; largest {} {} {}".format(
        aligned.mean(), unaligned.mean(), negated.mean(), aligned.max(), unaligned.max(), negated.max()))
    assert aligned.mean() < 0.5 * unaligned.mean()
    assert negated.mean() > unaligned.mean()


def test_weight_floor_on_uniform_tile():
    pixels = np.full(1024, 140)
    spectrum, e_ref = dce.forward(pixels)
    result = dce.process_tile(pixels, spectrum, e_ref)
    assert result["Wx"] == 0 and result["Wy"] == 0
    assert result["dx"] == 0 and result["dy"] == 0
    assert result["dx_low"] and result["dy_low"]
    assert max(abs(d) for d in result["diff"]) <= 1


# Packing and case files

def test_beat_packing():
    pixels = list(range(256)) * 4
    assert dce.pack_pixels(pixels)[0] == 0x0706050403020100
    spectrum = [(n, -n) for n in range(1024)]
    beat = dce.pack_spectrum(spectrum)[1]
    assert beat & 0xFFFFFFFF == (4 | (0xFFFC << 16))
    assert dce.unpack_spectrum(dce.pack_spectrum(spectrum)) == spectrum
    assert dce.pack_diff([-1, 2, 3, 4] * 256)[0] == 0x000400030002FFFF
    assert dce.pack_user(-3, 5) == 0x0005FFFD


def test_case_check_catches_corruption(tmp_path):
    folder = str(tmp_path / "shift")
    make_cases.write_case(folder, make_cases.case_shift()[:1])
    assert make_cases.check_case(folder) == []

    path = os.path.join(folder, "diff.hex")
    with open(path) as handle:
        lines = handle.read().splitlines()
    word = int(lines[10], 16) ^ 0x1
    lines[10] = "{:016x}".format(word)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    problems = make_cases.check_case(folder)
    assert problems and problems[0].startswith("diff word 9")


def test_checked_in_cases_match_model():
    root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    folder = os.path.join(root, "shift")
    if not os.path.isdir(folder):
        pytest.fail("tests/cases/shift is missing; run model/make_cases.py")
    assert make_cases.check_case(folder) == []
