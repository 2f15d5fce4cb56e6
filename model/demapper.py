def sat8(value):
    return max(-128, min(127, value))


def header_word(carrier, header_beat):
    user = header_beat & 0x1F
    ru = (header_beat >> 5) & 0xF
    rv = (header_beat >> 9) & 1
    modulation = (header_beat >> 10) & 1
    combined = (header_beat >> 11) & 0x7F
    invalid = (header_beat >> 22) & 1
    saturated = (header_beat >> 23) & 1
    return ((carrier & 3) | (user << 2) | (ru << 7) | (rv << 11) | (modulation << 12)
            | (combined << 13) | (invalid << 24) | (saturated << 25))


def llrs(header_beat, symbols, llr_scale):
    shift = (header_beat >> 18) & 0xF
    modulation = (header_beat >> 10) & 1
    scale = llr_scale & 0xFF
    values = []
    for i, q in symbols:
        if modulation == 0:
            values.append(sat8((((i + q) >> shift) * scale) >> 6))
        else:
            values.append(sat8(((i >> shift) * scale) >> 6))
            values.append(sat8(((q >> shift) * scale) >> 6))
    return values


def pack(values):
    words = []
    for n in range(0, len(values), 4):
        word = 0
        for k, value in enumerate(values[n:n + 4]):
            word |= (value & 0xFF) << (8 * k)
        words.append(word)
    return words


def demap(carrier, header_beat, symbols, llr_scale):
    return [header_word(carrier, header_beat)] + pack(llrs(header_beat, symbols, llr_scale))


def unpack(words):
    values = []
    for word in words:
        for k in range(4):
            byte = (word >> (8 * k)) & 0xFF
            values.append(byte - 256 if byte & 0x80 else byte)
    return values
