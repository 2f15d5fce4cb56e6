import math

import numpy as np

MASK24 = 0xFFFFFF

SINE_TABLE = tuple(round(2047 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256))


def sine(index):
    quadrant = (index >> 8) & 3
    address = index & 0xFF
    if quadrant & 1:
        address = 255 - address
    value = SINE_TABLE[address]
    return -value if quadrant & 2 else value


def cosine(index):
    return sine((index + 256) & 1023)


SINE_WAVE = np.array([sine(i) for i in range(1024)], dtype=np.int64)
COSINE_WAVE = np.array([cosine(i) for i in range(1024)], dtype=np.int64)


def wrap24(value):
    return value & MASK24


def signed24(value):
    value &= MASK24
    return value - (1 << 24) if value & 0x800000 else value


def nominal_word(subcarrier):
    return wrap24((2 * subcarrier - 47) * 16384)


def mix(xi, xq, phase):
    index = (phase >> 14) & 1023
    s = sine(index)
    c = cosine(index)
    yi = xi * c + xq * s
    yq = xq * c - xi * s
    return (yi + 2048) >> 12, (yq + 2048) >> 12


def integrate_symbol(samples, phase, frequency):
    # phase is taken after the prefix advance, one entry a user
    phase = np.asarray(phase, dtype=np.int64)
    frequency = np.asarray(frequency, dtype=np.int64)
    n = np.arange(samples.shape[0], dtype=np.int64)
    phases = (phase[:, None] + n[None, :] * frequency[:, None]) & MASK24
    index = phases >> 14
    s = SINE_WAVE[index]
    c = COSINE_WAVE[index]
    xi = samples[:, 0][None, :]
    xq = samples[:, 1][None, :]
    mi = (xi * c + xq * s + 2048) >> 12
    mq = (xq * c - xi * s + 2048) >> 12
    return mi.sum(axis=1), mq.sum(axis=1)
