import math

from tables import TRANS_LPS


def default_rate_table():
    alpha = (0.01875 / 0.5) ** (1.0 / 63.0)
    table = [0] * 128
    for state in range(64):
        p_lps = 0.5 * alpha ** state
        table[2 * state + 1] = min(255, int(math.floor(-32.0 * math.log2(p_lps) + 0.5)))
        table[2 * state] = int(math.floor(-32.0 * math.log2(1.0 - p_lps) + 0.5))
    return table


def depth(state):
    steps = 0
    while state != 0:
        state = TRANS_LPS[state]
        steps += 1
    return steps


def chain_end(state, count):
    for _ in range(count):
        state = TRANS_LPS[state]
    return state


class RateTables:
    def __init__(self, table):
        assert len(table) == 128 and all(0 <= value <= 255 for value in table)
        self.table = list(table)
        self.mps_cumulative = [0] * 64
        for x in range(1, 64):
            self.mps_cumulative[x] = self.mps_cumulative[x - 1] + self.entry(min(x - 1, 62), 0)
        self.lps_cumulative = [0] * 64
        for x in range(1, 64):
            self.lps_cumulative[x] = self.entry(x, 1) + self.lps_cumulative[TRANS_LPS[x]]

    def entry(self, state, is_lps):
        return self.table[2 * state + is_lps]

    def bin_cost(self, context, value):
        state = context & 63
        mps = context >> 6
        return self.entry(state, 1 if value != mps else 0)

    def prefix_run(self, context, count):
        state = context & 63
        mps = context >> 6
        if count == 0:
            return 0, context
        if mps == 1:
            end = min(state + count, 62)
            cost = self.mps_cumulative[end] - self.mps_cumulative[state] + (state + count - end) * self.entry(62, 0)
            return cost, 64 | end
        if count <= depth(state):
            end = chain_end(state, count)
            return self.lps_cumulative[state] - self.lps_cumulative[end], end
        remaining = count - depth(state) - 1
        cost = self.lps_cumulative[state] + self.entry(0, 1) + self.mps_cumulative[remaining]
        return cost, 64 | remaining


def update(context, value):
    state = context & 63
    mps = context >> 6
    if value == mps:
        return (mps << 6) | min(state + 1, 62)
    if state == 0:
        mps = 1 - mps
    return (mps << 6) | TRANS_LPS[state]


def bypass_bits_suffix(level):
    if level < 15:
        return 0
    value = level - 15
    prefix = (value + 1).bit_length() - 1
    return 2 * prefix + 1
