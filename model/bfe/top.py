# ----------------------------------------------------------------------------
#  top.py   Quantizer, report stream and singular-value words
# ----------------------------------------------------------------------------

BEATS_PER_SOUNDING = {4: 228, 5: 285, 6: 342, 8: 456}


def quantize(value, bits):
    """Q1.15 to Nb bits: round half away from zero, symmetric saturation."""
    k = 16 - bits
    magnitude = (abs(value) + (1 << (k - 1))) >> k
    limit = (1 << (bits - 1)) - 1
    magnitude = min(magnitude, limit)
    return -magnitude if value < 0 else magnitude


def report_beats(packets, bits):
    """packets: per tone, the 18 drain words.  Returns 64-bit report beats."""
    stream, length = 0, 0
    mask = (1 << bits) - 1
    for packet in packets:
        for word in packet[:16]:
            re = word & 0xFFFF
            im = word >> 16
            for half in (re, im):
                signed = half - 0x10000 if half & 0x8000 else half
                stream |= (quantize(signed, bits) & mask) << length
                length += bits
    beats = []
    for k in range((length + 63) // 64):
        beats.append((stream >> (64 * k)) & ((1 << 64) - 1))
    return beats


def sv_word(packet):
    """{sigma_3, sigma_2, sigma_1, sigma_0} as stored per tone."""
    return (packet[17] << 32) | packet[16]
