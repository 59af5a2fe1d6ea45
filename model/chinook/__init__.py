"""Bit-exact reference model of the Chinook-ACQ acquisition chip."""

from dataclasses import dataclass, field

from .engine import fit_window, pack_record
from .frontend import Frontend
from .histogram import Frame, FrameControl, Histogram

ADDR_BL_CFG = 0x05
ADDR_TRIG_THRESH = 0x06
ADDR_FIT_MIN = 0x07
ADDR_FRAME_LEN = 0x08


@dataclass
class Registers:
    bl_thresh: int = 16
    bl_shift: int = 4
    trig_thresh: int = 64
    fit_min: int = 32
    frame_len: int = 16

    def writes(self):
        """SPI writes as (address, data), in the order the bench applies them."""
        return [
            (ADDR_BL_CFG, ((self.bl_shift & 0xF) << 16) | (self.bl_thresh & 0xFFF)),
            (ADDR_TRIG_THRESH, self.trig_thresh & 0xFFF),
            (ADDR_FIT_MIN, self.fit_min & 0x3FFFF),
            (ADDR_FRAME_LEN, self.frame_len & 0xFFFF),
        ]

    def frontend(self):
        return Frontend(self.bl_thresh, self.bl_shift or 1, self.trig_thresh)


@dataclass
class ChipRun:
    windows: list = field(default_factory=list)
    fits: list = field(default_factory=list)
    copies: list = field(default_factory=list)
    records: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    markers: list = field(default_factory=list)
    hist_drop: int = 0
    ion_count: int = 0


def run_chip(words, registers, rows, acq_word):
    """Run the chip on a stream of ADC words.

    Every detected window goes into an engine and every read-out finishes
    before the next swap, because drops and overruns depend on timing.
    """
    run = ChipRun()
    run.windows, run.markers = registers.frontend().process(words, acq_word)
    control = FrameControl(registers.frame_len)
    copies = [Histogram(), Histogram()]
    pending = list(run.markers)

    def swap_at(word):
        old = control.active
        if control.marker():
            run.frames.append(Frame(control.frame_count, old, word, list(copies[old].bins)))
            copies[old].clear()

    # A marker is taken before a window that ends in the same word
    for window in run.windows:
        while pending and pending[0] <= window.last_word:
            swap_at(pending.pop(0))
        fit = fit_window(window.samples, rows, registers.fit_min)
        copy = control.active
        for ion in fit.ions:
            copies[copy].add_ion(ion.count, ion.centroid, window.time)
        run.fits.append(fit)
        run.copies.append(copy)
        run.records.append(pack_record(window.time, fit, copy))
        run.ion_count += len(fit.ions)
    for word in pending:
        swap_at(word)

    run.hist_drop = copies[0].drops + copies[1].drops
    return run
