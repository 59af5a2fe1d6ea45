"""Fit engine: one window of eight samples in, up to four ions and a record out."""

from dataclasses import dataclass, field

from .template import unpack_row

ITERATIONS = 4
WINDOW = 8
RESIDUAL_MIN = -(1 << 17)
RESIDUAL_MAX = (1 << 17) - 1
COUNT_MAX = 65535
CENTROID_MAX = 511


@dataclass
class Ion:
    count: int
    centroid: int
    index: int
    phase: int
    peak: int


@dataclass
class Fit:
    ions: list = field(default_factory=list)
    saturated: bool = False

    @property
    def edge(self):
        return bool(self.ions) and self.ions[0].index in (0, WINDOW - 1)


def phase_of(peak, left, right):
    """Six-bit phase from the peak and its clamped neighbours."""
    numerator = right - left
    denominator = 2 * peak - left - right
    assert 0 <= denominator < 1 << 19

    # Normalise both to 8 bits with the shift that puts d just under 2**19
    shift = 19 - denominator.bit_length() if denominator > 0 else 0
    d8 = (denominator << shift) >> 11
    n8 = (abs(numerator) << shift) >> 11
    quotient = (32 * n8) // d8 if d8 else 0

    if numerator >= 0:
        return min(32 + quotient, 63)
    return 32 - quotient


def iterate(residual, rows, fit_min):
    """One iteration. Returns the ion or None, the new residuals and whether
    a subtraction saturated."""
    peak = max(residual)
    index = residual.index(peak)
    if peak < fit_min:
        return None, list(residual), False

    left = max(residual[index - 1], 0) if index > 0 else 0
    right = max(residual[index + 1], 0) if index < WINDOW - 1 else 0
    phase = phase_of(peak, left, right)
    taps, recip = unpack_row(rows[phase])
    scale = min(peak, COUNT_MAX)

    # Subtract the scaled template around the peak
    result = list(residual)
    saturated = False
    for j, tap in enumerate(taps):
        i = index + j - 3
        if not 0 <= i < WINDOW:
            continue
        value = result[i] - ((scale * tap + 2048) >> 12)
        if value > RESIDUAL_MAX or value < RESIDUAL_MIN:
            value = max(RESIDUAL_MIN, min(RESIDUAL_MAX, value))
            saturated = True
        result[i] = value

    count = min((scale * recip) >> 14, COUNT_MAX)
    centroid = max(0, min(CENTROID_MAX, 64 * index + phase - 32))
    return Ion(count, centroid, index, phase, peak), result, saturated


def fit_window(samples, rows, fit_min, trace=None):
    """Fit one window. rows holds the 64 template rows as 128-bit ints."""
    if fit_min < 0:
        raise ValueError("FIT_MIN below 0 is not modelled")
    residual = list(samples)
    fit = Fit()

    # An iteration without an ion leaves the residuals, so the later ones find none either
    for iteration in range(ITERATIONS):
        ion, residual, saturated = iterate(residual, rows, fit_min)
        if ion is None:
            if trace is not None:
                trace.append(f"iteration {iteration}: peak {max(residual)} below FIT_MIN, no ion")
            break
        fit.ions.append(ion)
        fit.saturated |= saturated
        if trace is not None:
            trace.append(
                f"iteration {iteration}: peak {ion.peak} at {ion.index}, phase {ion.phase}, "
                f"count {ion.count}, centroid {ion.centroid}, residuals {residual}"
            )
    return fit


def pack_record(time, fit, copy, engine=0, sequence=0):
    """The 64-bit window record."""
    first = fit.ions[0] if fit.ions else None
    record = (time & 0xFFFFFF) << 40
    record |= len(fit.ions) << 37
    if first is not None:
        record |= first.centroid << 28
        record |= first.count << 12
    record |= (copy & 1) << 11
    record |= (engine & 1) << 10
    record |= int(fit.edge) << 9
    record |= int(fit.saturated) << 8
    return record | (sequence & 0xFF)


def unpack_record(record):
    return {
        "time": record >> 40,
        "ions": (record >> 37) & 7,
        "centroid": (record >> 28) & 0x1FF,
        "count": (record >> 12) & 0xFFFF,
        "copy": (record >> 11) & 1,
        "engine": (record >> 10) & 1,
        "edge": (record >> 9) & 1,
        "saturated": (record >> 8) & 1,
        "sequence": record & 0xFF,
    }
