# ===========================================================================
# rmsc_model.py: bit-exact reference model of rmsc
# ===========================================================================

from dataclasses import dataclass
from fractions import Fraction
from math import floor

import numpy as np

PASSES = 3

PIXEL_MAX = 4095
RESIDUAL_MAX = 4095
UNKNOWN = -4096

# Colour codes, also the order of the black levels and residual planes
RED = 0
GREEN = 1
BLUE = 2
WHITE = 3

NEIGHBOURS = [(dx, dy) for dy in (-1, 0, 1) for dx in (-1, 0, 1) if (dx, dy) != (0, 0)]


# ---------------------------------------------------------------------------
# Settings and register words
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Settings:
    width: int
    height: int
    x_phase: int = 0
    y_phase: int = 0
    black: tuple = (0, 0, 0, 0)
    bypass: bool = False
    pass_bypass: tuple = (False,) * PASSES
    strength: tuple = (16,) * PASSES

    def __post_init__(self):
        if not 4 <= self.width <= 2048:
            raise ValueError(f"width {self.width} outside 4 to 2048")
        if not 4 <= self.height <= 0xFFFF:
            raise ValueError(f"height {self.height} outside 4 to 65535")
        if self.x_phase not in range(4) or self.y_phase not in range(4):
            raise ValueError("phases must be 0 to 3")
        if len(self.black) != 4 or not all(0 <= level <= PIXEL_MAX for level in self.black):
            raise ValueError("black needs four levels R, G, B, W of 0 to 4095")
        if len(self.pass_bypass) != PASSES:
            raise ValueError(f"pass_bypass needs {PASSES} entries")
        if len(self.strength) != PASSES or not all(0 <= value <= 255 for value in self.strength):
            raise ValueError(f"strength needs {PASSES} values of 0 to 255")


def register_words(settings):
    control = int(settings.bypass)
    for index, bypassed in enumerate(settings.pass_bypass):
        control |= int(bool(bypassed)) << (4 + index)

    strength = 0
    for index, value in enumerate(settings.strength):
        strength |= value << (8 * index)

    black_r, black_g, black_b, black_w = settings.black
    return {
        "CONTROL":  control,
        "STRIPE":   settings.width | settings.x_phase << 16 | settings.y_phase << 20,
        "HEIGHT":   settings.height,
        "BLACK_RG": black_r | black_g << 16,
        "BLACK_BW": black_b | black_w << 16,
        "STRENGTH": strength,
    }


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

HALF = Fraction(1, 2)

WT = [floor(Fraction(64, 1 + i) + HALF) for i in range(64)]
RT = [floor(Fraction(2 ** 24, 512 + 4 * i) + HALF) for i in range(128)]

WEIGHTS = np.array(WT, dtype=np.int64)


# ---------------------------------------------------------------------------
# Colour pattern and mirroring
# ---------------------------------------------------------------------------

def cfa_colour(xa, ya):
    if (xa + ya) % 2 == 0:
        return WHITE
    return {(0, 0): RED, (0, 1): GREEN, (1, 0): GREEN, (1, 1): BLUE}[((ya >> 1) & 1, (xa >> 1) & 1)]


def bayer_colour(xa, ya):
    if xa % 2 == 0 and ya % 2 == 0:
        return RED
    if xa % 2 == 1 and ya % 2 == 1:
        return BLUE
    return GREEN


def colour_plane(settings, colour):
    return np.array([[colour(x + settings.x_phase, y + settings.y_phase)
                      for x in range(settings.width)]
                     for y in range(settings.height)], dtype=np.int64)


def mirror(index, size):
    if index < 0:
        return -index
    if index >= size:
        return 2 * (size - 1) - index
    return index


def tap(plane, dx, dy):
    # element (y, x) of the result is the plane at (x + dx, y + dy) after mirroring
    height, width = plane.shape
    rows = [mirror(y + dy, height) for y in range(height)]
    columns = [mirror(x + dx, width) for x in range(width)]
    return plane[np.ix_(rows, columns)]


def as_stripe(raw, settings):
    pixels = np.array(raw, dtype=np.int64)
    if pixels.shape != (settings.height, settings.width):
        raise ValueError(f"raw is {pixels.shape}, settings give {(settings.height, settings.width)}")
    if pixels.min() < 0 or pixels.max() > PIXEL_MAX:
        raise ValueError("raw pixels must be 0 to 4095")
    return pixels


# ---------------------------------------------------------------------------
# Input stage
# ---------------------------------------------------------------------------

def black_level(raw, settings):
    pixels = as_stripe(raw, settings)
    if settings.bypass:
        return pixels

    levels = np.array(settings.black, dtype=np.int64)[colour_plane(settings, cfa_colour)]
    return np.maximum(pixels - levels, 0)


# ---------------------------------------------------------------------------
# White interpolation
# ---------------------------------------------------------------------------

def white_plane(pixels, settings):
    pixels = np.asarray(pixels, dtype=np.int64)

    def P(dx, dy):
        return tap(pixels, dx, dy)

    # same-colour pairs
    CH = abs(P(-2, 0) - P(2, 0))
    CV = abs(P(0, -2) - P(0, 2))

    # At these columns and rows a mirrored colour tap lands on another colour.
    columns = np.isin(np.arange(settings.width), (1, settings.width - 2))
    rows = np.isin(np.arange(settings.height), (1, settings.height - 2))
    crossed = rows[:, None] | columns[None, :]
    CH[crossed] = 0
    CV[crossed] = 0

    # classifiers
    H = (abs(P(-1, 0) - P(1, 0)) + CH
         + abs(2 * P(0, -1) - P(-2, -1) - P(2, -1)) + abs(2 * P(0, 1) - P(-2, 1) - P(2, 1)))
    V = (abs(P(0, -1) - P(0, 1)) + CV
         + abs(2 * P(-1, 0) - P(-1, -2) - P(-1, 2)) + abs(2 * P(1, 0) - P(1, -2) - P(1, 2)))

    # directional means
    horizontal = (P(-1, 0) + P(1, 0) + 1) >> 1
    vertical = (P(0, -1) + P(0, 1) + 1) >> 1
    both = (P(-1, 0) + P(1, 0) + P(0, -1) + P(0, 1) + 2) >> 2
    interpolated = np.where(H < V, horizontal, np.where(V < H, vertical, both))

    white_site = colour_plane(settings, cfa_colour) == WHITE
    return np.where(white_site, pixels, interpolated)


# ---------------------------------------------------------------------------
# Residual seed
# ---------------------------------------------------------------------------

def seed(pixels, W, settings):
    pixels = np.asarray(pixels, dtype=np.int64)
    D = np.full((3, settings.height, settings.width), UNKNOWN, dtype=np.int64)
    if settings.bypass:
        return pixels.copy(), D

    W = np.asarray(W, dtype=np.int64)
    colours = colour_plane(settings, cfa_colour)
    for k in (RED, GREEN, BLUE):
        D[k] = np.where(colours == k, pixels - W, UNKNOWN)
    return W.copy(), D


# ---------------------------------------------------------------------------
# Refinement pass
# ---------------------------------------------------------------------------

def quotient(N, S):
    N = int(N)
    S = int(S)
    if S == 0:
        return UNKNOWN

    m = S.bit_length() - 1
    e = 9 - m
    M = S << e
    i = (M >> 2) & 127
    R = RT[i]
    s = 24 - e
    Q = (N * R + 2 ** (s - 1)) >> s
    return min(max(Q, -RESIDUAL_MAX), RESIDUAL_MAX)


divide = np.vectorize(quotient, otypes=[np.int64])


def refine(W, D, settings, pass_index):
    W = np.asarray(W, dtype=np.int64)
    D = np.asarray(D, dtype=np.int64)
    if settings.bypass or settings.pass_bypass[pass_index]:
        return D.copy()

    strength = settings.strength[pass_index]
    colours = colour_plane(settings, cfa_colour)
    refined = np.empty_like(D)

    for k in (RED, GREEN, BLUE):
        centre = D[k]
        S = np.zeros_like(centre)
        N = np.zeros_like(centre)

        for dx, dy in NEIGHBOURS:
            neighbour = tap(D[k], dx, dy)
            dW = abs(tap(W, dx, dy) - W)
            d = np.where(centre == UNKNOWN, dW, dW + abs(neighbour - centre))
            p = d * strength
            g = np.where(p >= 1024, 63, p >> 4)
            w = np.where(neighbour == UNKNOWN, 0, WEIGHTS[g])
            S += w
            N += w * neighbour

        # measured residual restored
        refined[k] = np.where(colours == k, centre, divide(N, S))

    return refined


# ---------------------------------------------------------------------------
# Bayer output stage
# ---------------------------------------------------------------------------

def bayer(W, D, settings):
    W = np.asarray(W, dtype=np.int64)
    if settings.bypass:
        return W.copy()

    residual = np.choose(colour_plane(settings, bayer_colour), np.asarray(D, dtype=np.int64))
    residual = np.where(residual == UNKNOWN, 0, residual)
    return np.clip(W + residual, 0, PIXEL_MAX)


# ---------------------------------------------------------------------------
# Whole block
# ---------------------------------------------------------------------------

def remosaic(raw, settings):
    pixels = black_level(raw, settings)
    W, D = seed(pixels, white_plane(pixels, settings), settings)
    for pass_index in range(PASSES):
        D = refine(W, D, settings, pass_index)
    return bayer(W, D, settings).tolist()
