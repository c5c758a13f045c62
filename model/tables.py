from fractions import Fraction

MF4 = [
    [13107, 5243, 8066],
    [11916, 4660, 7490],
    [10082, 4194, 6554],
    [9362, 3647, 5825],
    [8192, 3355, 5243],
    [7282, 2893, 4559],
]

V4 = [
    [10, 16, 13],
    [11, 18, 14],
    [13, 20, 16],
    [14, 23, 18],
    [16, 25, 20],
    [18, 29, 23],
]

MF8 = [
    [13107, 11428, 20972, 12222, 16777, 15481],
    [11916, 10826, 19174, 11058, 14980, 14290],
    [10082, 8943, 15978, 9675, 12710, 11985],
    [9362, 8228, 14913, 8931, 11984, 11259],
    [8192, 7346, 13159, 7740, 10486, 9777],
    [7282, 6428, 11570, 6830, 9118, 8640],
]

V8 = [
    [20, 18, 32, 19, 25, 24],
    [22, 19, 35, 21, 28, 26],
    [26, 23, 42, 24, 33, 31],
    [28, 25, 45, 26, 35, 33],
    [32, 28, 51, 30, 40, 38],
    [36, 32, 58, 34, 46, 43],
]


def class4(v, u):
    if v % 2 == 0 and u % 2 == 0:
        return 0
    if v % 2 == 1 and u % 2 == 1:
        return 1
    return 2


def class8(v, u):
    if v % 4 == 0 and u % 4 == 0:
        return 0
    if v % 2 == 1 and u % 2 == 1:
        return 1
    if v % 4 == 2 and u % 4 == 2:
        return 2
    if (v % 4 == 0 and u % 2 == 1) or (v % 2 == 1 and u % 4 == 0):
        return 3
    if (v % 4 == 0 and u % 4 == 2) or (v % 4 == 2 and u % 4 == 0):
        return 4
    return 5


def _round_half_up(value):
    return int((value * 2 + 1) // 2)


def _level_step_ssd():
    norm4 = [Fraction(4), Fraction(5, 2)]
    class_norms4 = [norm4[0] * norm4[0], norm4[1] * norm4[1], norm4[0] * norm4[1]]
    even8 = Fraction(8)
    odd8 = Fraction(289, 32)
    half8 = Fraction(5)
    class_norms8 = [even8 * even8, odd8 * odd8, half8 * half8, even8 * odd8, even8 * half8, odd8 * half8]
    table4 = []
    table8 = []
    for m in range(6):
        table4.append([_round_half_up(V4[m][c] ** 2 * class_norms4[c] * 4) for c in range(3)])
        table8.append([_round_half_up(V8[m][c] ** 2 * class_norms8[c] / 4) for c in range(6)])
    return table4, table8


L4, L8 = _level_step_ssd()


def zigzag(size):
    order = []
    for diagonal in range(2 * size - 1):
        cells = [(v, diagonal - v) for v in range(size) if 0 <= diagonal - v < size]
        if diagonal % 2 == 0:
            cells.reverse()
        order.extend(cells)
    return order


SCAN4 = zigzag(4)
SCAN8 = zigzag(8)

TRANS_LPS = [
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
]

SIG8_INC = [
    0, 1, 2, 3, 4, 5, 5, 4, 4, 3, 3, 4, 4, 4, 5, 5,
    4, 4, 4, 4, 3, 3, 6, 7, 7, 7, 8, 9, 10, 9, 8, 7,
    7, 6, 11, 12, 13, 11, 6, 7, 8, 9, 14, 10, 9, 8, 6, 11,
    12, 13, 11, 6, 9, 14, 10, 9, 11, 12, 13, 11, 14, 10, 12,
]

LAST8_INC = [
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    3, 3, 3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4, 4, 4,
    5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 8, 8, 8, 8,
]
