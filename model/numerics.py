from tables import MF4, MF8, V4, V8, L4, L8, class4, class8

SATURATE16 = 65535
SATURATE20 = (1 << 20) - 1


def forward4(residual):
    def butterfly(s):
        a0 = s[0] + s[3]
        a1 = s[1] + s[2]
        a2 = s[1] - s[2]
        a3 = s[0] - s[3]
        return [a0 + a1, 2 * a3 + a2, a0 - a1, a3 - 2 * a2]

    rows = [butterfly(residual[v]) for v in range(4)]
    columns = [butterfly([rows[v][u] for v in range(4)]) for u in range(4)]
    return [[columns[u][v] for u in range(4)] for v in range(4)]


def _dct8(s):
    s07 = s[0] + s[7]
    s16 = s[1] + s[6]
    s25 = s[2] + s[5]
    s34 = s[3] + s[4]
    d07 = s[0] - s[7]
    d16 = s[1] - s[6]
    d25 = s[2] - s[5]
    d34 = s[3] - s[4]
    a0 = s07 + s34
    a1 = s16 + s25
    a2 = s07 - s34
    a3 = s16 - s25
    a4 = d16 + d25 + (d07 + (d07 >> 1))
    a5 = d07 - d34 - (d25 + (d25 >> 1))
    a6 = d07 + d34 - (d16 + (d16 >> 1))
    a7 = d16 - d25 + (d34 + (d34 >> 1))
    return [a0 + a1, a4 + (a7 >> 2), a2 + (a3 >> 1), a5 + (a6 >> 2),
            a0 - a1, a6 - (a5 >> 2), (a2 >> 1) - a3, (a4 >> 2) - a7]


def forward8(residual):
    rows = [_dct8(residual[v]) for v in range(8)]
    columns = [_dct8([rows[v][u] for v in range(8)]) for u in range(8)]
    return [[columns[u][v] for u in range(8)] for v in range(8)]


def inverse4(d):
    def butterfly(x):
        e0 = x[0] + x[2]
        e1 = x[0] - x[2]
        e2 = (x[1] >> 1) - x[3]
        e3 = x[1] + (x[3] >> 1)
        return [e0 + e3, e1 + e2, e1 - e2, e0 - e3]

    rows = [butterfly(d[v]) for v in range(4)]
    columns = [butterfly([rows[v][u] for v in range(4)]) for u in range(4)]
    return [[(columns[u][v] + 32) >> 6 for u in range(4)] for v in range(4)]


def _idct8(x):
    e0 = x[0] + x[4]
    e1 = -x[3] + x[5] - x[7] - (x[7] >> 1)
    e2 = x[0] - x[4]
    e3 = x[1] + x[7] - x[3] - (x[3] >> 1)
    e4 = (x[2] >> 1) - x[6]
    e5 = -x[1] + x[7] + x[5] + (x[5] >> 1)
    e6 = x[2] + (x[6] >> 1)
    e7 = x[3] + x[5] + x[1] + (x[1] >> 1)
    f0 = e0 + e6
    f1 = e1 + (e7 >> 2)
    f2 = e2 + e4
    f3 = e3 + (e5 >> 2)
    f4 = e2 - e4
    f5 = (e3 >> 2) - e5
    f6 = e0 - e6
    f7 = e7 - (e1 >> 2)
    return [f0 + f7, f2 + f5, f4 + f3, f6 + f1, f6 - f1, f4 - f3, f2 - f5, f0 - f7]


def inverse8(d):
    rows = [_idct8(d[v]) for v in range(8)]
    columns = [_idct8([rows[v][u] for v in range(8)]) for u in range(8)]
    return [[(columns[u][v] + 32) >> 6 for u in range(8)] for v in range(8)]


def position_class(size, v, u):
    return class4(v, u) if size == 4 else class8(v, u)


def multiplier(size, qp, v, u):
    table = MF4 if size == 4 else MF8
    return table[qp % 6][position_class(size, v, u)]


def quantise(size, qp, coefficient, v, u):
    qbits = (15 if size == 4 else 16) + qp // 6
    scaled = (abs(coefficient) * multiplier(size, qp, v, u)) >> (qbits - 8)
    level = (scaled + 128) >> 8
    delta = scaled - 256 * level
    return level, delta


def dequantise(size, qp, level, v, u):
    m = qp % 6
    k = qp // 6
    if size == 4:
        return level * V4[m][class4(v, u)] << k
    scale = V8[m][class8(v, u)]
    if k >= 2:
        return level * scale << (k - 2)
    return (level * scale + (1 << (1 - k))) >> (2 - k)


def weight(size, qp, mantissa, exponent, position_class_index):
    table = L4 if size == 4 else L8
    product = table[qp % 6][position_class_index] * mantissa
    shift = 10 + exponent - 2 * (qp // 6)
    value = product >> shift if shift >= 0 else product << -shift
    return min(SATURATE16, value)


def distortion_increments(g, level, delta):
    if level == 0:
        return {0: 0}
    step_down = min(SATURATE16, (g * (256 + 2 * delta)) >> 12)
    if level >= 16:
        to_zero = SATURATE16
    else:
        to_zero = min(SATURATE16, (g * level * (256 * level + 2 * delta)) >> 12)
    if level == 1:
        return {0: to_zero, 1: 0}
    return {0: to_zero, level - 1: step_down, level: 0}


def distortion_cost(ssd, mantissa, exponent):
    return min(SATURATE20, (ssd * mantissa) >> exponent)


def clip_pixel(value):
    return 0 if value < 0 else 255 if value > 255 else value
