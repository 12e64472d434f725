# ===========================================================================
# test_model.py: checks of the reference model
# ===========================================================================

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

from casefile import write_case  # noqa: E402
from model.rmsc_model import (  # noqa: E402
    BLUE, GREEN, PASSES, RED, RT, UNKNOWN, WT, Settings, bayer, bayer_colour, black_level, cfa_colour,
    colour_plane, mirror, refine, register_words, remosaic, seed, tap, white_plane)

ABOVE = (900, 100, 50, 1000)
BELOW = (720, 80, 40, 800)


def paint(settings, region):
    # region(x, y) gives the R, G, B and W values of the surface at a site
    colours = colour_plane(settings, cfa_colour)
    return np.array([[region(x, y)[colours[y, x]] for x in range(settings.width)]
                     for y in range(settings.height)])


def random_stripe(settings, seed_value=1):
    return np.random.default_rng(seed_value).integers(0, 4096, (settings.height, settings.width))


def stages(raw, settings, passes=PASSES):
    pixels = black_level(raw, settings)
    W, D = seed(pixels, white_plane(pixels, settings), settings)
    for index in range(passes):
        D = refine(W, D, settings, index)
    return W, D


# ---------------------------------------------------------------------------
# Tables, registers and vectors
# ---------------------------------------------------------------------------

def test_tables():
    assert (len(WT), WT[0], WT[63]) == (64, 64, 1)
    assert (len(RT), RT[0], RT[127]) == (128, 32768, 16448)
    assert min(WT) >= 1


def test_register_words():
    reset = {"CONTROL": 0, "STRIPE": 0x800, "HEIGHT": 0x1800,
             "BLACK_RG": 0, "BLACK_BW": 0, "STRENGTH": 0x101010}
    assert register_words(Settings(2048, 6144)) == reset

    settings = Settings(100, 20, x_phase=3, y_phase=2, black=(1, 2, 3, 4), bypass=True,
                        pass_bypass=(True, False, True), strength=(1, 2, 255))
    assert register_words(settings) == {"CONTROL": 0x51, "STRIPE": 0x230064, "HEIGHT": 20,
                                        "BLACK_RG": 0x20001, "BLACK_BW": 0x40003,
                                        "STRENGTH": 0xFF0201}


def test_case_files(tmp_path):
    settings = Settings(6, 5, x_phase=1, black=(0, 0, 0, 64), strength=(8, 16, 32))
    raw = random_stripe(settings)
    write_case(tmp_path, raw, settings)

    config = (tmp_path / "config.hex").read_text().split()
    words = register_words(settings)
    assert config == [f"{words[name]:08x}" for name in
                      ("CONTROL", "STRIPE", "HEIGHT", "BLACK_RG", "BLACK_BW", "STRENGTH")]

    pixels = [int(line, 16) for line in (tmp_path / "input.hex").read_text().split()]
    expected = [int(line, 16) for line in (tmp_path / "expected.hex").read_text().split()]
    assert pixels == raw.ravel().tolist()
    assert expected == np.array(remosaic(raw, settings)).ravel().tolist()
    assert all(len(line) == 3 for line in (tmp_path / "expected.hex").read_text().split())


# ---------------------------------------------------------------------------
# Input stage and block bypass
# ---------------------------------------------------------------------------

def test_black_level_clamps_at_zero():
    settings = Settings(8, 8, black=(100, 200, 300, 400))
    raw = paint(settings, lambda x, y: (150, 150, 150, 150))
    expected = paint(settings, lambda x, y: (50, 0, 0, 0))
    assert (black_level(raw, settings) == expected).all()


def test_block_bypass_returns_raw():
    settings = Settings(9, 7, x_phase=2, y_phase=1, black=(100, 100, 100, 100), bypass=True)
    raw = random_stripe(settings)
    assert remosaic(raw, settings) == raw.tolist()


# ---------------------------------------------------------------------------
# White interpolation
# ---------------------------------------------------------------------------

def test_flat_patch():
    for x_phase, y_phase in ((0, 0), (1, 3), (2, 2)):
        settings = Settings(12, 12, x_phase, y_phase)
        raw = paint(settings, lambda x, y: (800, 800, 800, 1400))
        assert (white_plane(black_level(raw, settings), settings) == 1400).all()


@pytest.mark.parametrize("left, right, above, below, expected", [(1200, 1301, 1000, 1000, 1251),
                                                                  (1000, 1000, 1200, 1301, 1251),
                                                                  (1000, 1001, 1000, 1001, 1001)])
def test_means_round_half_up(left, right, above, below, expected):
    # blue site (2, 2) at x phase 1 with H < V, V < H and H = V
    settings = Settings(5, 5, x_phase=1)
    pixels = np.full((5, 5), 1000)
    pixels[2, 1] = left
    pixels[2, 3] = right
    pixels[1, 2] = above
    pixels[3, 2] = below
    assert colour_plane(settings, cfa_colour)[2, 2] == BLUE
    assert white_plane(pixels, settings)[2, 2] == expected


def edge_across_rows(x, y):
    return ABOVE if y <= 4 else BELOW


def edge_across_columns(x, y):
    return ABOVE if x <= 4 else BELOW


@pytest.mark.parametrize("region, sites", [(edge_across_rows, [(1, 4), (9, 4)]),
                                           (edge_across_columns, [(4, 1), (4, 9)])])
def test_edge_chooses_direction(region, sites):
    # red sites at the columns or rows where CH and CV are taken as 0
    settings = Settings(11, 11)
    W = white_plane(paint(settings, region), settings)
    truth = paint(settings, lambda x, y: (region(x, y)[3],) * 4)
    for x, y in sites:
        assert colour_plane(settings, cfa_colour)[y, x] == RED
        assert W[y, x] == 1000
    assert (W == truth).all()


# ---------------------------------------------------------------------------
# Refinement passes
# ---------------------------------------------------------------------------

def test_unknown_centre_weights_from_white():
    # centre (1, 1) is white, two known red neighbours with dW of 0 and 4
    settings = Settings(4, 4)
    W = np.full((4, 4), 1000)
    W[1, 2] = 1004
    D = np.full((3, 4, 4), UNKNOWN)
    D[RED, 1, 0] = 100
    D[RED, 1, 2] = -199

    # weights 64 and WT[4] = 13, so S = 77, N = 3813 and N x RT[26] / 2^21 = 49.51
    assert refine(W, D, settings, 0)[RED, 1, 1] == 50


@pytest.mark.parametrize("residual", [-4095, 4095])
def test_quotient_clamped(residual):
    # S = 4 x 64 + 1 = 257 takes RT[0], so the quotient would reach 4111
    settings = Settings(4, 4)
    W = np.full((4, 4), 1000)
    W[1, 2] = 1100
    D = np.full((3, 4, 4), UNKNOWN)
    for x, y in ((0, 0), (1, 0), (2, 0), (0, 1), (2, 1)):
        D[RED, y, x] = residual
    assert refine(W, D, settings, 0)[RED, 1, 1] == residual


def test_measured_residual_restored():
    settings = Settings(10, 8, 3, 1)
    raw = random_stripe(settings)
    _, seeded = stages(raw, settings, 0)
    _, refined = stages(raw, settings)
    colours = colour_plane(settings, cfa_colour)
    for k in (RED, GREEN, BLUE):
        assert (refined[k][colours == k] == seeded[k][colours == k]).all()


@pytest.mark.parametrize("size", [(8, 8), (11, 9)])
def test_two_passes_fill_all_but_corners(size):
    width, height = size
    corners = np.zeros((height, width), dtype=bool)
    corners[[0, 0, -1, -1], [0, -1, 0, -1]] = True

    for phase in range(16):
        settings = Settings(width, height, phase % 4, phase // 4)
        raw = random_stripe(settings, phase)
        _, D = stages(raw, settings, 2)
        assert (D[:, ~corners] != UNKNOWN).all()
        _, D = stages(raw, settings, 3)
        assert (D != UNKNOWN).all()


@pytest.mark.parametrize("bypassed", range(PASSES))
def test_corner_needs_third_pass(bypassed):
    # at phase (2, 2) the nearest red sample to the corner is three steps away
    settings = Settings(8, 8, 2, 2)
    raw = paint(settings, lambda x, y: (500, 700, 300, 1500))
    assert colour_plane(settings, bayer_colour)[0, 0] == RED

    _, D = stages(raw, settings, 2)
    assert D[RED, 0, 0] == UNKNOWN
    _, D = stages(raw, settings, 3)
    assert D[RED, 0, 0] == -1000
    assert remosaic(raw, settings)[0][0] == 500

    pass_bypass = tuple(index == bypassed for index in range(PASSES))
    assert remosaic(raw, Settings(8, 8, 2, 2, pass_bypass=pass_bypass))[0][0] == 1500


def test_each_pass_bypass_differs():
    settings = Settings(16, 12, 1, 3, strength=(16, 24, 8))
    raw = random_stripe(settings)
    full = remosaic(raw, settings)
    results = []
    for bypassed in range(PASSES):
        pass_bypass = tuple(index == bypassed for index in range(PASSES))
        changed = Settings(16, 12, 1, 3, strength=(16, 24, 8), pass_bypass=pass_bypass)

        pixels = black_level(raw, changed)
        W, D = seed(pixels, white_plane(pixels, changed), changed)
        for index in range(PASSES):
            if index != bypassed:
                D = refine(W, D, settings, index)

        output = remosaic(raw, changed)
        assert output == bayer(W, D, changed).tolist()
        assert output != full
        results.append(output)
    assert results[0] != results[1] != results[2] != results[0]


# ---------------------------------------------------------------------------
# Saturation
# ---------------------------------------------------------------------------

SATURATED_BLUE = (0, 0, 4095, 4095)


@pytest.mark.parametrize("pass_bypass", [(False, False, False), (False, False, True)])
def test_saturated_residual_neither_wraps_nor_turns_unknown(pass_bypass):
    settings = Settings(16, 12, pass_bypass=pass_bypass)
    raw = paint(settings, lambda x, y: SATURATED_BLUE)
    pixels = black_level(raw, settings)
    W, D = seed(pixels, white_plane(pixels, settings), settings)
    red_site = colour_plane(settings, cfa_colour) == RED
    assert (D[RED][red_site] == -4095).all()

    for index in range(PASSES):
        D = refine(W, D, settings, index)
        known = D != UNKNOWN
        assert (abs(D[known]) <= 4095).all()
    red_output_site = colour_plane(settings, bayer_colour) == RED
    assert (D[RED][red_output_site] != UNKNOWN).all()

    output = np.array(remosaic(raw, settings))
    assert (output[red_output_site] == 0).all()


@pytest.mark.parametrize("x_phase, y_phase", [(0, 0), (1, 2), (2, 2), (3, 1)])
def test_saturated_red_output_is_zero(x_phase, y_phase):
    settings = Settings(16, 12, x_phase=x_phase, y_phase=y_phase)
    output = np.array(remosaic(paint(settings, lambda x, y: SATURATED_BLUE), settings))
    assert (output[colour_plane(settings, bayer_colour) == RED] == 0).all()


# ---------------------------------------------------------------------------
# Mirroring
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("size", [4, 5, 8, 2048])
def test_mirror_rule(size):
    assert [mirror(index, size) for index in (-2, -1, size, size + 1)] == \
        [2, 1, size - 2, size - 3]
    assert all(0 <= mirror(index, size) < size for index in range(-2, size + 2))


def test_window_taps_reflect():
    plane = np.arange(35).reshape(5, 7)
    padded = np.pad(plane, 2, mode="reflect")
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            assert (tap(plane, dx, dy) == padded[2 + dy:7 + dy, 2 + dx:9 + dx]).all()
