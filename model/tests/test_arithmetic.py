import math
import random

from model.cordic import ANGLES, cordic
from model.gold import DMRS_GOLD, DMRS_SLOTS, dmrs_bit, gold
from model.nco import SINE_TABLE, cosine, nominal_word, signed24, sine

C35_FIRST_BITS = [1, 0, 1, 1, 1, 0, 1, 0, 0, 1, 1, 0, 1, 1, 1, 0,
                  1, 0, 1, 0, 0, 1, 0, 1, 0, 0, 0, 0, 0, 1, 1, 1]


def recurrence(c_init, n_bits):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(n_bits + 1600):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(n_bits)]


def state_stepper(c_init, n_bits):
    # 31-bit shift registers, bit 0 is the oldest bit
    x1 = 1
    x2 = c_init
    bits = []
    for n in range(n_bits + 1600):
        if n >= 1600:
            bits.append((x1 ^ x2) & 1)
        f1 = (x1 ^ (x1 >> 3)) & 1
        f2 = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
        x1 = (x1 >> 1) | (f1 << 30)
        x2 = (x2 >> 1) | (f2 << 30)
    return bits


def test_sine_table():
    assert len(SINE_TABLE) == 256
    expected = {0: 6, 1: 19, 2: 31, 64: 789, 100: 1184, 128: 1452, 200: 1929, 254: 2047, 255: 2047}
    for index, value in expected.items():
        assert SINE_TABLE[index] == value


def test_sine_quadrants():
    assert sine(0) == 6
    assert sine(255) == 2047
    assert sine(256) == 2047
    assert sine(511) == 6
    assert sine(512) == -6
    assert sine(768) == -2047
    assert cosine(0) == 2047
    assert cosine(256) == -6
    assert cosine(512) == -2047


def test_nominal_word():
    assert nominal_word(23) == 0x1000000 - 16384
    assert nominal_word(24) == 16384
    assert nominal_word(0) == (-47 * 16384) & 0xFFFFFF


def test_gold_first_bits():
    assert gold(35, 32) == C35_FIRST_BITS
    assert recurrence(35, 32) == C35_FIRST_BITS
    assert state_stepper(35, 32) == C35_FIRST_BITS
    assert list(DMRS_GOLD) == C35_FIRST_BITS[:16]


def test_gold_long_sequences():
    for c_init in (35, 0, 0x12345678 & 0x7FFFFFFF, (0xBEEF << 14) + (1 << 13) + (2 << 9) + 503):
        expected = recurrence(c_init, 1920)
        assert gold(c_init, 1920) == expected
        assert state_stepper(c_init, 300) == expected[:300]


def test_dmrs_bit_runs_on_over_the_transmission():
    c = recurrence(35, DMRS_SLOTS)
    assert DMRS_SLOTS == 20480
    for cell_id in (0, 7, 17, 503):
        for n in list(range(64)) + [4095, 4096, 10239, 16383, 20479]:
            parity = bin((cell_id % 16) & (n % 16)).count("1") & 1
            assert dmrs_bit(n, cell_id, run_on=True) == c[n] ^ parity
            assert dmrs_bit(n, cell_id) == c[n % 16] ^ parity
    assert [dmrs_bit(n, 0, run_on=True) for n in range(DMRS_SLOTS)] == c
    assert state_stepper(35, 1024) == c[:1024]

    # for c_init = 35 the two rules differ in 9 of slots 16 to 31
    assert sum(c[n] != c[n % 16] for n in range(16, 32)) == 9


def test_cordic_against_atan2():
    rng = random.Random(5)
    tolerance = 3 * ANGLES[-1]
    for _ in range(3000):
        magnitude = rng.uniform(2 ** 16, 2 ** 21)
        angle = rng.uniform(-math.pi, math.pi)
        x = int(round(magnitude * math.cos(angle)))
        y = int(round(magnitude * math.sin(angle)))
        exact = math.atan2(y, x) / (2 * math.pi) * (1 << 24)
        error = (cordic(x, y) - exact + (1 << 23)) % (1 << 24) - (1 << 23)
        assert abs(error) <= tolerance, (x, y, error)


def test_cordic_axes():
    assert abs(signed24(cordic(1 << 20, 0))) <= ANGLES[-1]
    assert abs(signed24(cordic(0, 1 << 20) - (1 << 22))) <= ANGLES[-1]
    assert abs(signed24(cordic(-(1 << 20), 0) - (1 << 23))) <= ANGLES[-1]
    assert abs(signed24(cordic(0, -(1 << 20)) + (1 << 22))) <= ANGLES[-1]


def test_sine_table_matches_rom_generator():
    from model import gen_sine_rom
    assert list(SINE_TABLE) == gen_sine_rom.table()
