"""Single-ion pulse shape and the 64 template rows of the fit engine."""

import math

PHASES = 64
TAPS = 8
TAP_BITS = 14
TAP_ONE = 4096
RECIPROCAL_BITS = 16

# Pulse shape in samples: a Gaussian of the ADC's anti-alias filter with a
# small undershoot from the detector's AC coupling.
SIGMA = 1.2
UNDERSHOOT = 0.04
UNDERSHOOT_START = 1.5
UNDERSHOOT_TIME = 2.0

# Peak of one ion in ADC LSB when the pulse maximum falls on a sample
ION_AMPLITUDE = 240.0


def pulse(t):
    """Pulse of unit height at t = 0, t in samples from the maximum."""
    value = math.exp(-t * t / (2.0 * SIGMA * SIGMA))
    if t > UNDERSHOOT_START:
        u = (t - UNDERSHOOT_START) / UNDERSHOOT_TIME
        value -= UNDERSHOOT * u * math.exp(1.0 - u)
    return value


def phase_offset(phase):
    """Sample offset of the true maximum after the peak sample."""
    return (phase - 32) / 64.0


def peak_height(phase, amplitude=ION_AMPLITUDE):
    return amplitude * pulse(-phase_offset(phase))


def round_half_up(value):
    return math.floor(value + 0.5)


def clamp(value, low, high):
    return max(low, min(high, value))


def row_taps(phase):
    offset = phase_offset(phase)
    peak = pulse(-offset)
    taps = []
    for j in range(TAPS):
        tap = round_half_up(TAP_ONE * pulse(j - 3 - offset) / peak)
        taps.append(clamp(tap, -(1 << (TAP_BITS - 1)), (1 << (TAP_BITS - 1)) - 1))
    return taps


def reciprocal(height):
    return clamp(round_half_up(2 ** 22 / height), 0, (1 << RECIPROCAL_BITS) - 1)


def pack_row(taps, recip):
    row = 0
    for j, tap in enumerate(taps):
        row |= (tap & ((1 << TAP_BITS) - 1)) << (TAP_BITS * j)
    return row | ((recip & 0xFFFF) << 112)


def unpack_row(row):
    taps = []
    for j in range(TAPS):
        field = (row >> (TAP_BITS * j)) & ((1 << TAP_BITS) - 1)
        if field >= 1 << (TAP_BITS - 1):
            field -= 1 << TAP_BITS
        taps.append(field)
    return taps, (row >> 112) & 0xFFFF


def template_rows(amplitude=ION_AMPLITUDE):
    """The 64 rows, phase 0 first, as 128-bit integers."""
    rows = []
    for phase in range(PHASES):
        rows.append(pack_row(row_taps(phase), reciprocal(peak_height(phase, amplitude))))
    return rows
