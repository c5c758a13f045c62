SIG4 = 0
LAST4 = 15
LEVEL4 = 30
CBF4 = 40
SIG8 = 44
LAST8 = 59
LEVEL8 = 68
CBP = 78
PREV_MODE = 82
REM_MODE = 83
TRANSFORM_SIZE = 84
COUNT = 87

CONTEXT_INDEX = (
    list(range(134, 149)) + list(range(195, 210)) + list(range(247, 257)) + list(range(93, 97))
    + list(range(402, 417)) + list(range(417, 426)) + list(range(426, 436))
    + list(range(73, 77)) + [68, 69] + list(range(399, 402))
)

INIT_MN = {
    68: (13, 41), 69: (3, 62),
    73: (-17, 127), 74: (-13, 102), 75: (0, 82), 76: (-7, 74),
    93: (-3, 70), 94: (-8, 93), 95: (-10, 90), 96: (-30, 127),
    134: (-13, 108), 135: (-15, 100), 136: (-13, 101), 137: (-13, 91), 138: (-12, 94),
    139: (-10, 88), 140: (-16, 84), 141: (-10, 86), 142: (-7, 83), 143: (-13, 87),
    144: (-19, 94), 145: (1, 70), 146: (0, 72), 147: (-5, 74), 148: (18, 59),
    195: (26, -19), 196: (22, -17), 197: (26, -17), 198: (30, -25), 199: (28, -20),
    200: (33, -23), 201: (37, -27), 202: (33, -23), 203: (40, -28), 204: (38, -17),
    205: (33, -11), 206: (40, -15), 207: (41, -6), 208: (38, 1), 209: (41, 17),
    247: (-12, 92), 248: (-15, 55), 249: (-10, 60), 250: (-6, 62), 251: (-4, 65),
    252: (-12, 73), 253: (-8, 76), 254: (-7, 80), 255: (-9, 88), 256: (-17, 110),
    399: (31, 21), 400: (31, 31), 401: (25, 50),
    402: (-17, 120), 403: (-20, 112), 404: (-18, 114), 405: (-11, 85), 406: (-15, 92),
    407: (-14, 89), 408: (-26, 71), 409: (-15, 81), 410: (-14, 80), 411: (0, 68),
    412: (-14, 70), 413: (-24, 56), 414: (-23, 68), 415: (-24, 50), 416: (-11, 74),
    417: (23, -13), 418: (26, -13), 419: (40, -15), 420: (49, -14), 421: (44, 3),
    422: (45, 6), 423: (44, 34), 424: (33, 54), 425: (19, 82),
    426: (-3, 75), 427: (-1, 23), 428: (1, 34), 429: (1, 43), 430: (0, 54),
    431: (-2, 55), 432: (0, 61), 433: (1, 64), 434: (0, 68), 435: (-9, 92),
}


def initial_state(ctx_idx, slice_qp):
    m, n = INIT_MN[ctx_idx]
    qp = min(51, max(0, slice_qp))
    pre = min(126, max(1, ((m * qp) >> 4) + n))
    if pre <= 63:
        return 63 - pre
    return 64 + (pre - 64)


def initial_states(slice_qp):
    return [initial_state(ctx_idx, slice_qp) for ctx_idx in CONTEXT_INDEX]


SLOT_GROUPS = ((0, 44, 0), (44, 78, 5), (78, 87, 9))


def slot_position(index):
    for first, end, word in SLOT_GROUPS:
        if first <= index < end:
            offset = index - first
            return word + offset // 9, offset % 9
    raise ValueError(index)


def pack_slot(states):
    words = [0] * 10
    for index in range(COUNT):
        word, field = slot_position(index)
        words[word] |= states[index] << (7 * field)
    return words


def unpack_slot(words):
    states = []
    for index in range(COUNT):
        word, field = slot_position(index)
        states.append((words[word] >> (7 * field)) & 0x7F)
    return states
