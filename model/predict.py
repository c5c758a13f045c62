def _average2(a, b):
    return (a + b + 1) >> 1


def _average3(a, b, c):
    return (a + 2 * b + c + 2) >> 2


def predict4(mode, top, left, corner, have_top, have_left):
    """top: 8 samples p[0..7, -1] (above-right already substituted), left: 4 samples p[-1, 0..3]."""

    def t(x):
        return corner if x < 0 else top[x]

    def l(y):
        return corner if y < 0 else left[y]

    block = [[0] * 4 for _ in range(4)]
    for y in range(4):
        for x in range(4):
            if mode == 0:
                value = top[x]
            elif mode == 1:
                value = left[y]
            elif mode == 2:
                if have_top and have_left:
                    value = (sum(top[:4]) + sum(left) + 4) >> 3
                elif have_left:
                    value = (sum(left) + 2) >> 2
                elif have_top:
                    value = (sum(top[:4]) + 2) >> 2
                else:
                    value = 128
            elif mode == 3:
                if x == 3 and y == 3:
                    value = (top[6] + 3 * top[7] + 2) >> 2
                else:
                    value = _average3(top[x + y], top[x + y + 1], top[x + y + 2])
            elif mode == 4:
                if x > y:
                    value = _average3(t(x - y - 2), t(x - y - 1), t(x - y))
                elif x < y:
                    value = _average3(l(y - x - 2), l(y - x - 1), l(y - x))
                else:
                    value = _average3(top[0], corner, left[0])
            elif mode == 5:
                z = 2 * x - y
                if z >= 0 and z % 2 == 0:
                    value = _average2(t(x - (y >> 1) - 1), t(x - (y >> 1)))
                elif z > 0:
                    value = _average3(t(x - (y >> 1) - 2), t(x - (y >> 1) - 1), t(x - (y >> 1)))
                elif z == -1:
                    value = _average3(left[0], corner, top[0])
                else:
                    value = _average3(l(y - 1), l(y - 2), l(y - 3))
            elif mode == 6:
                z = 2 * y - x
                if z >= 0 and z % 2 == 0:
                    value = _average2(l(y - (x >> 1) - 1), l(y - (x >> 1)))
                elif z > 0:
                    value = _average3(l(y - (x >> 1) - 2), l(y - (x >> 1) - 1), l(y - (x >> 1)))
                elif z == -1:
                    value = _average3(left[0], corner, top[0])
                else:
                    value = _average3(t(x - 1), t(x - 2), t(x - 3))
            elif mode == 7:
                if y % 2 == 0:
                    value = _average2(top[x + (y >> 1)], top[x + (y >> 1) + 1])
                else:
                    value = _average3(top[x + (y >> 1)], top[x + (y >> 1) + 1], top[x + (y >> 1) + 2])
            else:
                z = x + 2 * y
                if z < 5 and z % 2 == 0:
                    value = _average2(left[y + (x >> 1)], left[y + (x >> 1) + 1])
                elif z < 5:
                    value = _average3(left[y + (x >> 1)], left[y + (x >> 1) + 1], left[y + (x >> 1) + 2])
                elif z == 5:
                    value = (left[2] + 3 * left[3] + 2) >> 2
                else:
                    value = left[3]
            block[y][x] = value
    return block


def filter8(top, left, corner, have_top, have_left, have_corner):
    """top: 16 samples (above-right substituted), left: 8 samples. Returns the filtered references."""
    new_top = list(top)
    new_left = list(left)
    new_corner = corner
    if have_top:
        if have_corner:
            new_top[0] = _average3(corner, top[0], top[1])
        else:
            new_top[0] = (3 * top[0] + top[1] + 2) >> 2
        for x in range(1, 15):
            new_top[x] = _average3(top[x - 1], top[x], top[x + 1])
        new_top[15] = (top[14] + 3 * top[15] + 2) >> 2
    if have_corner:
        if have_top and have_left:
            new_corner = _average3(top[0], corner, left[0])
        elif have_top:
            new_corner = (3 * corner + top[0] + 2) >> 2
        elif have_left:
            new_corner = (3 * corner + left[0] + 2) >> 2
    if have_left:
        if have_corner:
            new_left[0] = _average3(corner, left[0], left[1])
        else:
            new_left[0] = (3 * left[0] + left[1] + 2) >> 2
        for y in range(1, 7):
            new_left[y] = _average3(left[y - 1], left[y], left[y + 1])
        new_left[7] = (left[6] + 3 * left[7] + 2) >> 2
    return new_top, new_left, new_corner


def predict8(mode, top, left, corner, have_top, have_left):
    """references already filtered: top 16 samples, left 8 samples."""

    def t(x):
        return corner if x < 0 else top[x]

    def l(y):
        return corner if y < 0 else left[y]

    block = [[0] * 8 for _ in range(8)]
    for y in range(8):
        for x in range(8):
            if mode == 0:
                value = top[x]
            elif mode == 1:
                value = left[y]
            elif mode == 2:
                if have_top and have_left:
                    value = (sum(top[:8]) + sum(left) + 8) >> 4
                elif have_left:
                    value = (sum(left) + 4) >> 3
                elif have_top:
                    value = (sum(top[:8]) + 4) >> 3
                else:
                    value = 128
            elif mode == 3:
                if x == 7 and y == 7:
                    value = (top[14] + 3 * top[15] + 2) >> 2
                else:
                    value = _average3(top[x + y], top[x + y + 1], top[x + y + 2])
            elif mode == 4:
                if x > y:
                    value = _average3(t(x - y - 2), t(x - y - 1), t(x - y))
                elif x < y:
                    value = _average3(l(y - x - 2), l(y - x - 1), l(y - x))
                else:
                    value = _average3(top[0], corner, left[0])
            elif mode == 5:
                z = 2 * x - y
                if z >= 0 and z % 2 == 0:
                    value = _average2(t(x - (y >> 1) - 1), t(x - (y >> 1)))
                elif z > 0:
                    value = _average3(t(x - (y >> 1) - 2), t(x - (y >> 1) - 1), t(x - (y >> 1)))
                elif z == -1:
                    value = _average3(left[0], corner, top[0])
                else:
                    value = _average3(l(y - 2 * x - 1), l(y - 2 * x - 2), l(y - 2 * x - 3))
            elif mode == 6:
                z = 2 * y - x
                if z >= 0 and z % 2 == 0:
                    value = _average2(l(y - (x >> 1) - 1), l(y - (x >> 1)))
                elif z > 0:
                    value = _average3(l(y - (x >> 1) - 2), l(y - (x >> 1) - 1), l(y - (x >> 1)))
                elif z == -1:
                    value = _average3(left[0], corner, top[0])
                else:
                    value = _average3(t(x - 2 * y - 1), t(x - 2 * y - 2), t(x - 2 * y - 3))
            elif mode == 7:
                if y % 2 == 0:
                    value = _average2(top[x + (y >> 1)], top[x + (y >> 1) + 1])
                else:
                    value = _average3(top[x + (y >> 1)], top[x + (y >> 1) + 1], top[x + (y >> 1) + 2])
            else:
                z = x + 2 * y
                if z < 13 and z % 2 == 0:
                    value = _average2(left[y + (x >> 1)], left[y + (x >> 1) + 1])
                elif z < 13:
                    value = _average3(left[y + (x >> 1)], left[y + (x >> 1) + 1], left[y + (x >> 1) + 2])
                elif z == 13:
                    value = (left[6] + 3 * left[7] + 2) >> 2
                else:
                    value = left[7]
            block[y][x] = value
    return block
