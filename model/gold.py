from functools import lru_cache

CHUNK = 28
OFFSET = 1600


def _extend(bits, taps, n_bits):
    # bit n+31 depends on bits n to n+3 only, so 28 new bits follow at once from the last 31
    length = 31
    while length < OFFSET + n_bits:
        base = length - 31
        new = 0
        for tap in taps:
            new ^= bits >> (base + tap)
        bits |= (new & ((1 << CHUNK) - 1)) << length
        length += CHUNK
    return bits


@lru_cache(maxsize=4096)
def _gold(c_init, n_bits):
    x1 = _extend(1, (0, 3), n_bits)
    x2 = _extend(c_init & 0x7FFFFFFF, (0, 1, 2, 3), n_bits)
    c = (x1 ^ x2) >> OFFSET
    return tuple((c >> n) & 1 for n in range(n_bits))


def gold(c_init, n_bits):
    return list(_gold(c_init, n_bits))


def scrambling_init(rnti, frame, slot, cell_id):
    return (rnti << 14) + ((frame & 1) << 13) + ((slot >> 1) << 9) + cell_id


DMRS_GOLD = tuple(gold(35, 16))


def dmrs_bit(slots_tx, cell_id):
    s = slots_tx % 16
    h = cell_id % 16
    return DMRS_GOLD[s] ^ (bin(h & s).count("1") & 1)
