from .nco import signed24, wrap24

ANGLES = (2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215, 2608, 1304,
          652, 326, 163, 81)


def cordic(x, y):
    theta = 0
    if x < 0:
        x, y = -x, -y
        theta = 1 << 23
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, theta = x + (y >> i), y - (x >> i), theta + angle
        else:
            x, y, theta = x - (y >> i), y + (x >> i), theta - angle
    return wrap24(theta)


def derotate(i, q, modulation, parity):
    if not parity:
        return i, q
    if modulation == 0:
        return q, -i
    return ((i + q) * 181) >> 8, ((q - i) * 181) >> 8


def dmrs_reference(bit):
    return (5 << 21) if bit else (1 << 21)


def decision_reference(theta, modulation):
    if modulation == 0:
        d = (wrap24(theta + (1 << 21)) >> 23) & 1
        return (1 << 21) + (d << 23)
    return (theta & 0xC00000) | 0x200000


def phase_error(theta, reference):
    return signed24(theta - reference)
