"""Baseline restorer and pulse detector over a stream of ADC words."""

from dataclasses import dataclass

TIME_MAX = (1 << 24) - 1
WINDOW = 8
PRE_TRIGGER = 2


@dataclass
class Window:
    samples: list
    time: int
    start: int
    last_word: int


def pack_word(early, late, marker=False):
    return (int(marker) << 20) | ((late & 0x3FF) << 10) | (early & 0x3FF)


def drop_pairs(words, lost_pairs):
    """Remove the adc_clk cycles that found the ADC path full.

    Word 2k is the rising edge's word and 2k + 1 the falling edge's, and a full path loses
    both. Returns the words that reach the core and what FIFO_OVF adds, 2 for each lost pair.
    """
    lost = set(lost_pairs)
    kept = [word for index, word in enumerate(words) if index // 2 not in lost]
    return kept, 2 * len(lost)


class Frontend:
    def __init__(self, bl_thresh=16, bl_shift=4, trig_thresh=64):
        self.bl_thresh = bl_thresh
        self.bl_shift = bl_shift
        self.trig_thresh = trig_thresh

    def process(self, words, acq_word):
        """Run the stream with acquisition enabled from word acq_word on.

        Returns the completed windows in order and the word indices of the
        markers seen with acquisition enabled.
        """
        baseline = 0
        time = TIME_MAX
        previous = 0
        last_end = -1
        ys = []
        times = []
        opened = []
        windows = []
        markers = []

        for index, word in enumerate(words):
            enabled = index >= acq_word
            early = word & 0x3FF
            late = (word >> 10) & 0x3FF
            marker = (word >> 20) & 1

            # Baseline subtraction, one B for both samples
            level = baseline >> 6
            y_early = early - level
            y_late = late - level
            if not enabled or (y_early < self.bl_thresh and y_late < self.bl_thresh):
                baseline += (((early + late) << 5) - baseline) >> self.bl_shift
            assert 0 <= baseline < 1 << 16

            # Timestamps restart at the marker's earlier sample
            if marker:
                time_early = 0
                if enabled:
                    markers.append(index)
            else:
                time_early = min(time + 1, TIME_MAX)
            time = min(time_early + 1, TIME_MAX)

            # Window opening
            for y, stamp in ((y_early, time_early), (y_late, time)):
                sample = len(ys)
                ys.append(y)
                times.append(stamp)
                if enabled and sample > last_end and y >= self.trig_thresh and y > previous:
                    start = max(sample - PRE_TRIGGER, last_end + 1)
                    last_end = start + WINDOW - 1
                    opened.append(start)
                previous = y

            while opened and opened[0] + WINDOW <= len(ys):
                start = opened.pop(0)
                windows.append(Window(ys[start:start + WINDOW], times[start], start, index))

        return windows, markers
