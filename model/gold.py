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


DMRS_C_INIT = 35
DMRS_GOLD = tuple(gold(DMRS_C_INIT, 16))

# slots_tx runs to 16 x 10 resource units x 128 repetitions
DMRS_SLOTS = 16 * 10 * 128


def dmrs_bit(slots_tx, cell_id, run_on=False):
    # run_on takes c(n) of the whole transmission (3GPP TS 36.211), else c(n mod 16)
    s = slots_tx % 16
    h = cell_id % 16
    c = _gold(DMRS_C_INIT, DMRS_SLOTS)[slots_tx] if run_on else DMRS_GOLD[s]
    return c ^ (bin(h & s).count("1") & 1)
