# ===========================================================================
# test_model_p4.py: checks of the four-pass derivative's reference model
# ===========================================================================
# The derivative's model is the released model with the patch of
# p4/model.patch. Each session applies that patch to a copy of model/ in a
# temporary folder and imports the copy, so that these tests judge the
# patch as the build applies it (specification, section 17.2). A patch
# that no longer applies fails every test here.

import importlib.util
import shutil
import subprocess
import sys
from itertools import combinations
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import rmsc_model as released  # noqa: E402

PATCH = ROOT / "p4" / "model.patch"


@pytest.fixture(scope="module")
def m(tmp_path_factory):
    copy = tmp_path_factory.mktemp("p4")
    shutil.copytree(ROOT / "model", copy / "model")
    result = subprocess.run(["patch", "-p1", "-s", "-f", "--no-backup-if-mismatch", "-d", str(copy)],
                            stdin=PATCH.open(), capture_output=True, text=True)
    assert result.returncode == 0, f"{PATCH.name} does not apply: {result.stdout}{result.stderr}"
    spec = importlib.util.spec_from_file_location("rmsc_model_p4", copy / "model" / "rmsc_model.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def paint(m, settings, region):
    colours = m.colour_plane(settings, m.cfa_colour)
    return np.array([[region(x, y)[colours[y, x]] for x in range(settings.width)]
                     for y in range(settings.height)])


def random_stripe(settings, seed_value=1):
    return np.random.default_rng(seed_value).integers(0, 4096, (settings.height, settings.width))


def bypass_of(*indices):
    return tuple(index in indices for index in range(4))


def stages(m, raw, settings, passes):
    # the first `passes` refinement passes with the settings' own strengths
    pixels = m.black_level(raw, settings)
    W, D = m.seed(pixels, m.white_plane(pixels, settings), settings)
    for index in range(passes):
        D = m.refine(W, D, settings, index)
    return W, D


# ---------------------------------------------------------------------------
# Settings and registers
# ---------------------------------------------------------------------------

def test_four_passes_and_their_defaults(m):
    assert m.PASSES == 4
    settings = m.Settings(8, 8)
    assert settings.pass_bypass == (False,) * 4
    assert settings.strength == (16,) * 4


@pytest.mark.parametrize("field", ["pass_bypass", "strength"])
def test_three_entry_settings_refused(m, field):
    value = (False,) * 3 if field == "pass_bypass" else (16,) * 3
    with pytest.raises(ValueError):
        m.Settings(8, 8, **{field: value})


def test_register_words_four_passes(m):
    # reset values of the interface's section 7: STRENGTH 0x10101010
    assert m.register_words(m.Settings(2048, 6144))["STRENGTH"] == 0x10101010
    assert m.register_words(m.Settings(2048, 6144))["CONTROL"] == 0

    for index in range(4):
        words = m.register_words(m.Settings(8, 8, pass_bypass=bypass_of(index)))
        assert words["CONTROL"] == 1 << (4 + index)

    words = m.register_words(m.Settings(8, 8, bypass=True, pass_bypass=bypass_of(1, 3),
                                        strength=(1, 2, 3, 255)))
    assert words["CONTROL"] == 0xA1
    assert words["STRENGTH"] == 0xFF030201


# ---------------------------------------------------------------------------
# Coverage of the residual planes
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("size", [(8, 8), (11, 9)])
def test_any_three_passes_fill_every_site(m, size):
    width, height = size
    for phase in range(16):
        for bypassed in range(4):
            settings = m.Settings(width, height, phase % 4, phase // 4, pass_bypass=bypass_of(bypassed))
            raw = random_stripe(settings, phase)
            _, D = stages(m, raw, settings, 4)
            assert (D != m.UNKNOWN).all(), (phase, bypassed)


@pytest.mark.parametrize("bypassed", list(combinations(range(4), 1)) + list(combinations(range(4), 2)))
def test_corner_needs_three_passes_of_four(m, bypassed):
    # at phase (2, 2) the nearest red sample to the corner is three steps
    # away: one bypassed pass of four still fills it, two leave it unknown
    # and the output falls back to white
    settings = m.Settings(8, 8, 2, 2, pass_bypass=bypass_of(*bypassed))
    raw = paint(m, settings, lambda x, y: (500, 700, 300, 1500))
    assert m.colour_plane(settings, m.bayer_colour)[0, 0] == m.RED

    _, D = stages(m, raw, settings, 4)
    if len(bypassed) == 1:
        assert D[m.RED, 0, 0] == -1000
        assert m.remosaic(raw, settings)[0][0] == 500
    else:
        assert D[m.RED, 0, 0] == m.UNKNOWN
        assert m.remosaic(raw, settings)[0][0] == 1500


# ---------------------------------------------------------------------------
# Each pass's own fields
# ---------------------------------------------------------------------------

STRENGTHS = (12, 20, 32, 6)


def test_each_of_four_bypasses_differs(m):
    # the strengths of the bench's bypass run: with equal strengths, one
    # bypassed pass of four gives the same output whichever it is
    raw = random_stripe(m.Settings(20, 6))
    full = m.remosaic(raw, m.Settings(20, 6, strength=STRENGTHS))
    outputs = []
    for bypassed in range(4):
        settings = m.Settings(20, 6, strength=STRENGTHS, pass_bypass=bypass_of(bypassed))
        pixels = m.black_level(raw, settings)
        W, D = m.seed(pixels, m.white_plane(pixels, settings), settings)
        for index in range(4):
            if index != bypassed:
                D = m.refine(W, D, settings, index)
        output = m.remosaic(raw, settings)
        assert output == m.bayer(W, D, settings).tolist()
        assert output != full
        outputs.append(output)
    assert all(a != b for a, b in combinations(outputs, 2))

    equal = [m.remosaic(raw, m.Settings(20, 6, pass_bypass=bypass_of(bypassed))) for bypassed in range(4)]
    assert all(output == equal[0] for output in equal)


@pytest.mark.parametrize("index", range(4))
def test_each_strength_reaches_its_own_pass(m, index):
    # a strength changes the output only while its own pass runs
    raw = random_stripe(m.Settings(16, 12), 7)
    changed = tuple(200 if i == index else value for i, value in enumerate(STRENGTHS))
    base = m.remosaic(raw, m.Settings(16, 12, strength=STRENGTHS))
    assert m.remosaic(raw, m.Settings(16, 12, strength=changed)) != base
    assert m.remosaic(raw, m.Settings(16, 12, strength=changed, pass_bypass=bypass_of(index))) == \
        m.remosaic(raw, m.Settings(16, 12, strength=STRENGTHS, pass_bypass=bypass_of(index)))


def test_fourth_pass_bypassed_equals_released_model(m):
    # with pass 3 bypassed, the derivative computes what the released
    # three-pass block computes with the first three strengths
    for seed_value, (x_phase, y_phase) in enumerate(((0, 0), (1, 3), (2, 1), (3, 2))):
        raw = random_stripe(m.Settings(18, 10), seed_value)
        black = (40, 50, 60, 70)
        derivative = m.Settings(18, 10, x_phase, y_phase, black=black, strength=(24, 8, 40, 99),
                                pass_bypass=(seed_value == 1, False, False, True))
        three = released.Settings(18, 10, x_phase, y_phase, black=black, strength=(24, 8, 40),
                                  pass_bypass=(seed_value == 1, False, False))
        assert m.remosaic(raw, derivative) == released.remosaic(raw, three)


def test_fourth_pass_changes_the_output(m):
    raw = random_stripe(m.Settings(18, 10), 3)
    four = m.remosaic(raw, m.Settings(18, 10, strength=STRENGTHS))
    three = released.remosaic(raw, released.Settings(18, 10, strength=STRENGTHS[:3]))
    assert four != three


# ---------------------------------------------------------------------------
# Saturation and block bypass
# ---------------------------------------------------------------------------

SATURATED_BLUE = (0, 0, 4095, 4095)


@pytest.mark.parametrize("pass_bypass", [bypass_of(), bypass_of(3), bypass_of(0, 3)])
def test_saturated_residual_over_four_passes(m, pass_bypass):
    settings = m.Settings(16, 12, pass_bypass=pass_bypass)
    raw = paint(m, settings, lambda x, y: SATURATED_BLUE)
    pixels = m.black_level(raw, settings)
    W, D = m.seed(pixels, m.white_plane(pixels, settings), settings)
    for index in range(4):
        D = m.refine(W, D, settings, index)
        known = D != m.UNKNOWN
        assert (abs(D[known]) <= 4095).all()
    red_output_site = m.colour_plane(settings, m.bayer_colour) == m.RED
    assert (D[m.RED][red_output_site] != m.UNKNOWN).all()
    output = np.array(m.remosaic(raw, settings))
    assert (output[red_output_site] == 0).all()


def test_block_bypass_ignores_the_passes(m):
    settings = m.Settings(9, 7, x_phase=2, y_phase=1, black=(100, 100, 100, 100), bypass=True,
                          pass_bypass=bypass_of(0, 2), strength=(1, 2, 3, 4))
    raw = random_stripe(settings)
    assert m.remosaic(raw, settings) == raw.tolist()
