"""Host link words of records and histogram packets."""

PACKET_BINS = 8
PACKETS = 256


def record_words(record):
    """Four 16-bit words, bits 63:48 first."""
    return [(record >> shift) & 0xFFFF for shift in (48, 32, 16, 0)]


def packet_words(bins, first_bin, copy, frame_number):
    """One histogram packet of 18 words. The first goes with out_frame high."""
    header = (first_bin // PACKET_BINS) & 0xFF
    header |= (copy & 1) << 14
    if first_bin == 0:
        header |= 1 << 15
    if first_bin == PACKET_BINS * (PACKETS - 1):
        header |= 1 << 13
    words = [header, frame_number & 0xFFFF]
    for value in bins[first_bin:first_bin + PACKET_BINS]:
        words.append((value >> 16) & 0xFFFF)
        words.append(value & 0xFFFF)
    return words


def frame_packets(bins, copy, frame_number):
    return [packet_words(bins, PACKET_BINS * index, copy, frame_number) for index in range(PACKETS)]
