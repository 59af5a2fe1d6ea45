"""Histogram update, frame swap and read-out of the two copies."""

from dataclasses import dataclass

from .link import frame_packets

BINS = 2048
BIN_MAX = (1 << 32) - 1


def split(count, centroid, time):
    """Low and high shares of one ion as ((bin, share), (bin + 1, share))."""
    position = 64 * time + centroid
    low_bin = position >> 6
    high = (count * (position & 63)) >> 6
    return (low_bin, count - high), (low_bin + 1, high)


class Histogram:
    def __init__(self):
        self.bins = [0] * BINS
        self.drops = 0

    def update(self, index, share):
        if index >= BINS:
            if share:
                self.drops += 1
            return
        self.bins[index] = min(self.bins[index] + share, BIN_MAX)

    def add_ion(self, count, centroid, time):
        for index, share in split(count, centroid, time):
            self.update(index, share)

    def clear(self):
        self.bins = [0] * BINS


@dataclass
class Frame:
    number: int
    copy: int
    marker_word: int
    bins: list

    def packets(self):
        return frame_packets(self.bins, self.copy, self.number)


class FrameControl:
    """Counts extractions and swaps the copies every FRAME_LEN markers."""

    def __init__(self, frame_len):
        self.frame_len = frame_len if frame_len else 1
        self.active = 0
        self.extraction = 0
        self.frame_count = 0

    def marker(self):
        """One marker with acquisition enabled. Returns True when it swaps."""
        if self.extraction == self.frame_len:
            self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
            self.active ^= 1
            self.extraction = 1
            return True
        self.extraction += 1
        return False
