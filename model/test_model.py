#!/usr/bin/env python3
"""Self-checks of the reference model. Runs under pytest or plain python3."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chinook.engine import fit_window, iterate, pack_record, phase_of, unpack_record
from chinook.frontend import Frontend, drop_pairs, pack_word
from chinook import Registers, run_chip
from chinook.histogram import BIN_MAX, FrameControl, Histogram, split
from chinook.link import frame_packets, record_words
from chinook.template import ION_AMPLITUDE, peak_height, pulse, template_rows, unpack_row

ROWS = template_rows()


def random_window(rng, low=-200, high=900):
    return [rng.randint(low, high) for _ in range(8)]


def test_template_rows():
    for phase, row in enumerate(ROWS):
        taps, recip = unpack_row(row)
        assert taps[3] == 4096
        assert max(taps) == 4096
        height = peak_height(phase)
        assert 150 <= height <= 400
        assert recip == int(2 ** 22 / height + 0.5)


def test_residual_at_peak_becomes_zero():
    rng = random.Random(1)
    for _ in range(2000):
        residual = random_window(rng, -2048, 2047)
        for _ in range(4):
            ion, after, _ = iterate(residual, ROWS, 1)
            if ion is None:
                assert after == residual
                break
            assert after[ion.index] == 0
            residual = after


def test_phase_bounds():
    rng = random.Random(2)
    for _ in range(20000):
        peak = rng.randint(1, 131071)
        left = rng.randint(0, peak)
        right = rng.randint(0, peak)
        assert abs(right - left) <= 2 * peak - left - right
        phase = phase_of(peak, left, right)
        assert 0 <= phase <= 63
        assert (phase >= 32) == (right >= left) or phase == 32


def test_single_ion_fit():
    rng = random.Random(3)
    for _ in range(500):
        position = rng.uniform(1.5, 5.5)
        samples = [round(ION_AMPLITUDE * pulse(i - position)) for i in range(8)]
        fit = fit_window(samples, ROWS, 32)
        assert len(fit.ions) == 1
        ion = fit.ions[0]
        assert abs(ion.centroid - 64 * position) <= 4
        assert abs(ion.count - 256) <= 8


def test_no_ion_below_fit_min():
    rng = random.Random(4)
    for _ in range(200):
        samples = random_window(rng, -2048, 31)
        fit = fit_window(samples, ROWS, 32)
        assert not fit.ions and not fit.saturated
        assert unpack_record(pack_record(5, fit, 1))["ions"] == 0


def test_shares_add_up_to_count():
    rng = random.Random(5)
    for _ in range(20000):
        count = rng.randint(0, 65535)
        centroid = rng.randint(0, 511)
        time = rng.randint(0, (1 << 24) - 1)
        (low_bin, low), (high_bin, high) = split(count, centroid, time)
        assert low + high == count
        assert 0 <= high <= count
        assert high_bin == low_bin + 1
        assert low_bin == time + (centroid >> 6)


def test_bin_saturation_and_drop():
    histogram = Histogram()
    histogram.bins[1023] = BIN_MAX - 10
    histogram.update(1023, 100)
    assert histogram.bins[1023] == BIN_MAX
    histogram.add_ion(256, 32, 2047)
    assert histogram.bins[2047] == 128 and histogram.drops == 1
    histogram.add_ion(256, 0, 2047)
    assert histogram.bins[2047] == 384 and histogram.drops == 1
    histogram.add_ion(256, 32, 2048)
    assert histogram.drops == 3


def test_frame_swap():
    control = FrameControl(3)
    swaps = [control.marker() for _ in range(10)]
    assert swaps == [False, False, False, True, False, False, True, False, False, True]
    assert control.frame_count == 3 and control.active == 1
    control = FrameControl(0)
    assert [control.marker() for _ in range(3)] == [False, True, True]


def test_windows_never_overlap():
    rng = random.Random(6)
    samples = [80 + rng.randint(-2, 2) for _ in range(20000)]
    for _ in range(1500):
        centre = rng.uniform(10, len(samples) - 10)
        height = rng.uniform(40, 700)
        for s in range(int(centre) - 6, int(centre) + 8):
            samples[s] += height * pulse(s - centre)
    codes = [max(0, min(1023, round(value))) for value in samples]
    words = [pack_word(codes[2 * i], codes[2 * i + 1], i % 1000 == 500) for i in range(len(codes) // 2)]
    windows, markers = Frontend().process(words, 200)
    assert len(windows) > 500 and len(markers) == 10
    for first, second in zip(windows, windows[1:]):
        assert second.start >= first.start + 8
    for window in windows:
        assert len(window.samples) == 8
        assert window.last_word == (window.start + 7) // 2


def test_lost_pairs():
    # Four pulses after a marker, and three adc_clk cycles lost between the second and third
    samples = [80] * 800
    centres = [100.3, 250.7, 450.2, 650.6]
    for centre in centres:
        for s in range(int(centre) - 6, int(centre) + 8):
            samples[s] += ION_AMPLITUDE * pulse(s - centre)
    codes = [round(value) for value in samples]
    words = [pack_word(codes[2 * i], codes[2 * i + 1], i == 20) for i in range(400)]
    kept, fifo_ovf = drop_pairs(words, [80, 81, 90])
    assert fifo_ovf == 6 and len(kept) == len(words) - fifo_ovf
    before, _ = Frontend().process(words, 10)
    after, _ = Frontend().process(kept, 10)
    assert len(before) == len(after) == 4
    shifts = [first.time - second.time for first, second in zip(before, after)]
    assert shifts == [0, 0, 2 * fifo_ovf, 2 * fifo_ovf]
    assert [window.samples for window in before] == [window.samples for window in after]


def test_baseline_settles():
    # Settle on a 101 LSB level with acquisition off, then one 100 LSB step sample
    words = [pack_word(100, 102) for _ in range(300)]
    words += [pack_word(100, 102), pack_word(201, 102)] + [pack_word(100, 102) for _ in range(8)]
    windows, _ = Frontend().process(words, 300)
    assert len(windows) == 1
    window = windows[0]
    assert window.start == 2 * 301 - 2
    assert all(-2 <= sample <= 2 for sample in window.samples[:2] + window.samples[3:])
    assert 98 <= window.samples[2] <= 102


def test_chip_frames():
    # Two extractions per frame, so markers 3 and 5 swap
    samples = [80] * 6000
    for extraction in range(5):
        centre = 1000 * extraction + 600.4
        for s in range(int(centre) - 6, int(centre) + 8):
            samples[s] += ION_AMPLITUDE * pulse(s - centre)
    codes = [round(value) for value in samples]
    words = [pack_word(codes[2 * i], codes[2 * i + 1], i % 500 == 200) for i in range(3000)]
    run = run_chip(words, Registers(frame_len=2), ROWS, 150)
    assert len(run.windows) == 5 and len(run.markers) == 6
    assert run.copies == [0, 0, 1, 1, 0]
    assert [frame.number for frame in run.frames] == [1, 2]
    for frame, windows in zip(run.frames, ((0, 1), (2, 3))):
        assert sum(frame.bins) == sum(run.fits[n].ions[0].count for n in windows)
        assert all(packet[1] == frame.number for packet in frame.packets())
        assert frame.packets()[0][0] >> 14 == 2 | frame.copy


def test_link_words():
    bins = list(range(2048))
    packets = frame_packets(bins, 1, 7)
    assert len(packets) == 256 and all(len(packet) == 18 for packet in packets)
    assert packets[0][0] == 0xC000 and packets[255][0] == 0x60FF and packets[1][0] == 0x4001
    assert packets[3][1] == 7 and packets[3][2:4] == [0, 24]
    assert record_words(0x0123456789ABCDEF) == [0x0123, 0x4567, 0x89AB, 0xCDEF]


def main():
    failed = 0
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL  {name} {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
