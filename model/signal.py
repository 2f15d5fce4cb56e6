from dataclasses import dataclass

import numpy as np

from .carrier import N_RU, REPETITIONS, SLOT_SAMPLES, USER_BASE
from .gold import dmrs_bit, gold, scrambling_init
from .nco import MASK24, nominal_word, wrap24

SAMPLE_RATE = 1.92e6
SYMBOL_SAMPLES = 528
PREFIX = 16
BODY = 512
DATA_SYMBOLS = 96


@dataclass
class User:
    subcarrier: int
    modulation: int = 0
    rnti: int = 1
    n_ru: int = 1
    repetitions: int = 1
    start_frame: int = 0
    start_slot: int = 0
    payload: object = None
    seed: int = 0
    phase: float = 0.0
    frequency: float = 0.0
    drift: float = 0.0
    snr: float = None
    amplitude: float = 1.0

    @property
    def bits_per_ru(self):
        return DATA_SYMBOLS * (1 + self.modulation)

    def codeword(self):
        # one row of coded bits for each redundancy version (RV0, RV2)
        n_bits = self.n_ru * self.bits_per_ru
        if self.payload is None:
            rng = np.random.default_rng([self.seed, 7])
            return rng.integers(0, 2, size=(2, n_bits), dtype=np.int64)
        bits = np.asarray(self.payload, dtype=np.int64) & 1
        if bits.ndim == 1:
            bits = np.vstack([bits, bits])
        if bits.shape != (2, n_bits):
            raise ValueError("payload needs %d bits for each redundancy version" % n_bits)
        return bits

    def residual_word(self):
        return round(self.frequency / SAMPLE_RATE * (1 << 24))


@dataclass
class Stream:
    i: np.ndarray
    q: np.ndarray
    start: np.ndarray
    frame: int
    slot: int

    @property
    def n_slots(self):
        return len(self.i) // SLOT_SAMPLES

    def slot_numbers(self, g):
        total = self.frame * 5 + self.slot + g
        return (total // 5) % 1024, total % 5

    def bodies(self):
        # bodies as the symbol timer delivers them when every strobe is on time
        samples = np.stack([self.i, self.q], axis=1)
        for g in range(self.n_slots):
            frame, slot = self.slot_numbers(g)
            for symbol in range(7):
                begin = g * SLOT_SAMPLES + symbol * SYMBOL_SAMPLES + PREFIX
                yield samples[begin:begin + BODY], symbol, slot, frame

    def samples(self):
        for n in range(len(self.i)):
            yield int(self.i[n]), int(self.q[n]), bool(self.start[n])


def n_ru_code(n_ru):
    return N_RU.index(n_ru)


def repetitions_code(repetitions):
    return REPETITIONS.index(repetitions)


def ucfg0(user, first_slot, llr_shift=0, dmrs_only=False, active=True):
    return (int(active) | (user.subcarrier << 1) | (user.modulation << 7) | (int(dmrs_only) << 8)
            | (n_ru_code(user.n_ru) << 9) | (repetitions_code(user.repetitions) << 12)
            | (first_slot << 15) | (llr_shift << 20))


def ucfg1(user):
    return user.rnti | (user.start_frame << 16) | (user.start_slot << 26)


def user_registers(user, index, first_slot, llr_shift=0, dmrs_only=False, known_offset=True):
    # partition writes in a safe order: identity, state, then the activating UCFG0
    nominal = nominal_word(user.subcarrier)
    if known_offset:
        residual = user.residual_word()
        frequency = wrap24(nominal + residual)
        phase = wrap24(round(user.phase * (1 << 24)) - 144 * residual)
    else:
        frequency = nominal
        phase = 0
    base = USER_BASE + 16 * index
    return [(base + 4, ucfg1(user)), (base + 8, phase), (base + 12, frequency),
            (base, ucfg0(user, first_slot, llr_shift, dmrs_only))]


def schedule(user, frame, slot, n_slots, gap_period=128, gap_length=20):
    # (slot in span, transmitted slot t, frame and slot of the repetition's first slot)
    total = 16 * user.n_ru * user.repetitions
    result = []
    started = False
    t = 0
    gap_left = 0
    previous = False
    repetition_start = (0, 0)
    for g in range(n_slots):
        absolute = frame * 5 + slot + g
        f, s = (absolute // 5) % 1024, absolute % 5
        if t == total:
            break
        if not started:
            if (f, s) != (user.start_frame, user.start_slot):
                continue
            started = True
        elif previous and gap_period and t % gap_period == 0:
            gap_left = gap_length
        if gap_left:
            gap_left -= 1
            previous = False
            continue
        previous = True
        if t % (16 * user.n_ru) == 0:
            repetition_start = (f, s)
        result.append((g, t, repetition_start))
        t += 1
    return result


def symbol_values(user, cell_id, t, repetition_start, codeword):
    n_ru = user.n_ru
    repetition = t // (16 * n_ru)
    ru = (t // 16) % n_ru
    j = t % 16
    rv = repetition & 1 if user.repetitions > 1 else 0
    c_init = scrambling_init(user.rnti, repetition_start[0], repetition_start[1], cell_id)
    c = gold(c_init, n_ru * user.bits_per_ru)
    diagonal = (1 + 1j) / np.sqrt(2)
    values = []
    for symbol in range(7):
        if symbol == 4:
            value = (1 - 2 * dmrs_bit(t, cell_id, run_on=True)) * diagonal
        else:
            d = 6 * j + (symbol if symbol < 4 else symbol - 1)
            if user.modulation == 0:
                n = DATA_SYMBOLS * ru + d
                bit = codeword[rv][n] ^ c[n]
                value = (1 - 2 * bit) * diagonal
            else:
                m = DATA_SYMBOLS * ru + d
                b0 = codeword[rv][2 * m] ^ c[2 * m]
                b1 = codeword[rv][2 * m + 1] ^ c[2 * m + 1]
                value = ((1 - 2 * b0) + 1j * (1 - 2 * b1)) / np.sqrt(2)

        # standard symbol counter, DMRS included
        if (t + symbol) & 1:
            value *= 1j if user.modulation == 0 else np.exp(1j * np.pi / 4)
        values.append(value)
    return values


def user_baseband(user, cell_id, frame, slot, n_slots, gap_period, gap_length):
    length = n_slots * SLOT_SAMPLES
    signal = np.zeros(length, dtype=np.complex128)
    slots = schedule(user, frame, slot, n_slots, gap_period, gap_length)
    if not slots:
        return signal
    codeword = user.codeword()
    nominal = nominal_word(user.subcarrier)
    within = np.arange(SYMBOL_SAMPLES, dtype=np.int64)

    # tone phase counts prefix and body samples only, never the guard or a gap slot
    for g, t, repetition_start in slots:
        values = symbol_values(user, cell_id, t, repetition_start, codeword)
        for symbol, value in enumerate(values):
            count = SYMBOL_SAMPLES * (7 * t + symbol) + within
            turns = ((count * nominal) & MASK24) / float(1 << 24)
            begin = g * SLOT_SAMPLES + symbol * SYMBOL_SAMPLES
            signal[begin:begin + SYMBOL_SAMPLES] = value * np.exp(2j * np.pi * turns)

    # channel in real time from the user's first prefix sample
    first = slots[0][0] * SLOT_SAMPLES
    tau = (np.arange(length) - first) / SAMPLE_RATE
    turns = user.phase + user.frequency * tau + 0.5 * user.drift * tau * tau
    return user.amplitude * signal * np.exp(2j * np.pi * turns)


def noise_power(user):
    # snr is taken in the 3.75 kHz subcarrier, so per sample the noise is 512 times stronger
    if user.snr is None:
        return 0.0
    return BODY * user.amplitude ** 2 / 10 ** (user.snr / 10)


def transmit(users, cell_id=0, frame=0, slot=0, n_slots=16, gap_period=128, gap_length=20,
             seed=0, level=512.0, scale=None):
    length = n_slots * SLOT_SAMPLES
    total = np.zeros(length, dtype=np.complex128)
    power = 0.0
    for index, user in enumerate(users):
        total += user_baseband(user, cell_id, frame, slot, n_slots, gap_period, gap_length)
        variance = noise_power(user)
        power += user.amplitude ** 2 + variance
        if variance:
            rng = np.random.default_rng([seed, index, 11])
            noise = rng.standard_normal(length) + 1j * rng.standard_normal(length)
            total += noise * np.sqrt(variance / 2)

    if scale is None:
        scale = level / np.sqrt(power) if power else 1.0
    total *= scale
    i = np.clip(np.round(total.real), -2048, 2047).astype(np.int64)
    q = np.clip(np.round(total.imag), -2048, 2047).astype(np.int64)

    start = np.zeros(length, dtype=bool)
    for g in range(n_slots):
        for symbol in range(7):
            start[g * SLOT_SAMPLES + symbol * SYMBOL_SAMPLES] = True
    return Stream(i, q, start, frame, slot)


def expected_signs(user):
    # +1 where the LLR of each coded bit must be positive (bit 0), per (ru, rv), in demapper order
    codeword = user.codeword()
    rvs = (0, 1) if user.repetitions > 1 else (0,)
    result = {}
    for ru in range(user.n_ru):
        for rv in rvs:
            bits = codeword[rv][ru * user.bits_per_ru:(ru + 1) * user.bits_per_ru]
            result[(ru, rv)] = [1 - 2 * int(b) for b in bits]
    return result


def front_end_order(streams):
    # one sample of each carrier in turn, as the front end interleaves them
    columns = [(s.i.tolist(), s.q.tolist(), s.start.tolist()) for s in streams]
    length = min(len(column[0]) for column in columns)
    for n in range(length):
        for carrier, (i, q, start) in enumerate(columns):
            yield carrier, i[n], q[n], start[n]
