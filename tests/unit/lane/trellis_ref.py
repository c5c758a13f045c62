import math
import random

TRANS_LPS = [0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12, 13, 13, 15, 15, 16, 16, 18, 18, 19, 19,
             21, 21, 22, 22, 23, 24, 24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33, 33,
             33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63]

SIG8 = [0, 1, 2, 3, 4, 5, 5, 4, 4, 3, 3, 4, 4, 4, 5, 5, 4, 4, 4, 4, 3, 3, 6, 7, 7, 7, 8, 9, 10, 9, 8, 7,
        7, 6, 11, 12, 13, 11, 6, 7, 8, 9, 14, 10, 9, 8, 6, 11, 12, 13, 11, 6, 9, 14, 10, 9, 11, 12, 13,
        11, 14, 10, 12]
LAST8 = [0] + [1] * 15 + [2] * 16 + [3] * 8 + [4] * 8 + [5] * 4 + [6] * 4 + [7] * 4 + [8] * 4

FIRST_CTX = [1, 2, 3, 4, 0, 0, 0, 0]
PREFIX_CTX = [5, 5, 5, 5, 6, 7, 8, 9]
AFTER_ONE = [1, 2, 3, 3, 4, 5, 6, 7]
AFTER_GT = [4, 4, 4, 4, 5, 6, 7, 7]
COST_MAX = (1 << 20) - 1


def default_rate_table():
    a = (0.01875 / 0.5) ** (1.0 / 63)
    table = []
    for s in range(64):
        p = 0.5 * a ** min(s, 62)
        table.append(int(math.floor(32 * -math.log2(1 - p) + 0.5)))
        table.append(min(255, int(math.floor(32 * -math.log2(p) + 0.5))))
    return table


def next_state(state, b):
    mps, s = state >> 6, state & 63
    if b == mps:
        return (mps << 6) | min(s + 1, 62)
    if s == 0:
        mps ^= 1
    return (mps << 6) | TRANS_LPS[s]


def bin_cost(table, state, b):
    return table[2 * (state & 63) + (b != (state >> 6))]


def code_bin(table, state, b):
    return bin_cost(table, state, b), next_state(state, b)


def prefix_bins(level):
    """Bins of coeff_abs_level_minus1 after the first: ones, then a zero below 15."""
    ones = min(level - 2, 13)
    return [1] * ones + ([0] if level < 15 else [])


def sign_suffix(level):
    if level < 15:
        return 32
    return 32 + 32 * (2 * int(math.floor(math.log2(level - 14))) + 1)


class Node:
    def __init__(self, cost, rate, ctx, choice):
        self.cost = cost
        self.rate = rate
        self.ctx = list(ctx)
        self.choice = list(choice)


def trellis(table, block8, sig_ctx, last_ctx, level_ctx, cbf_ctx, beats):
    """beats: list of (position, q, sign, dd1, dd0) from the last scan position down to 0."""
    n_pos = 64 if block8 else 16
    nodes = [Node(0, 0, level_ctx, [0] * n_pos)] + [Node(COST_MAX, 0, level_ctx, [0] * n_pos) for _ in range(7)]
    for position, q, sign, dd1, dd0 in beats:
        first = position == n_pos - 1
        if first:
            sig0 = sig1 = last0 = last1 = 0
        else:
            sc = sig_ctx[SIG8[position] if block8 else position]
            lc = last_ctx[LAST8[position] if block8 else position]
            sig0, sig1 = bin_cost(table, sc, 0), bin_cost(table, sc, 1)
            last0, last1 = bin_cost(table, lc, 0), bin_cost(table, lc, 1)
        choices = [(0, 0, dd0)]
        if q >= 2:
            choices.append((1, q - 1, dd1))
        if q >= 1:
            choices.append((2, q, 0))
        candidates = [[] for _ in range(8)]
        for pred in range(8):
            old = nodes[pred]
            for code, level, dd in choices:
                ctx = list(old.ctx)
                if level == 0:
                    rate = 0 if pred == 0 else sig0
                    target = pred
                else:
                    rate = sig1 + (last1 if pred == 0 else last0) + sign_suffix(level)
                    c, ctx[FIRST_CTX[pred]] = code_bin(table, ctx[FIRST_CTX[pred]], 1 if level > 1 else 0)
                    rate += c
                    if level > 1:
                        pc = PREFIX_CTX[pred]
                        # the run of context 9 is priced from its block-start state
                        price_state = level_ctx[9] if pc == 9 else ctx[pc]
                        for b in prefix_bins(level):
                            c, price_state = code_bin(table, price_state, b)
                            rate += c
                            ctx[pc] = next_state(ctx[pc], b)
                    target = AFTER_GT[pred] if level > 1 else AFTER_ONE[pred]
                cost = min(COST_MAX, old.cost + dd + rate)
                choice = list(old.choice)
                choice[position] = code
                candidates[target].append(((pred, level), cost, old.rate + rate, ctx, choice))
        new_nodes = []
        for target in range(8):
            best = None
            for key, cost, rate, ctx, choice in sorted(candidates[target], key=lambda c: c[0]):
                if best is None or cost < best[1]:
                    best = (key, cost, rate, ctx, choice)
            new_nodes.append(Node(best[1], best[2], best[3], best[4]))
        nodes = new_nodes
    ends = []
    for n, node in enumerate(nodes):
        extra = 0 if block8 else bin_cost(table, cbf_ctx, 0 if n == 0 else 1)
        ends.append(min(COST_MAX, node.cost + extra))
    winner = min(range(8), key=lambda n: (ends[n], n))
    node = nodes[winner]
    extra = 0 if block8 else bin_cost(table, cbf_ctx, 0 if winner == 0 else 1)
    rate = node.rate + extra
    choice = node.choice
    coded = [c != 0 for c in choice]
    sig_out, last_out = list(sig_ctx), list(last_ctx)
    if any(coded):
        last_pos = max(p for p in range(n_pos) if coded[p])
        for p in range(n_pos - 1):
            si = SIG8[p] if block8 else p
            li = LAST8[p] if block8 else p
            if p <= last_pos:
                sig_out[si] = next_state(sig_out[si], int(coded[p]))
            if coded[p]:
                last_out[li] = next_state(last_out[li], int(p == last_pos))
    # an 8x8 lane reports its map in coding order, where shared contexts move between bins
    if block8 and any(coded):
        moving_sig, moving_last = list(sig_ctx), list(last_ctx)
        for p in range(min(last_pos + 1, n_pos - 1)):
            significant = int(coded[p])
            rate -= bin_cost(table, sig_ctx[SIG8[p]], significant)
            cost, moving_sig[SIG8[p]] = code_bin(table, moving_sig[SIG8[p]], significant)
            rate += cost
            if significant:
                final = int(p == last_pos)
                rate -= bin_cost(table, last_ctx[LAST8[p]], final)
                cost, moving_last[LAST8[p]] = code_bin(table, moving_last[LAST8[p]], final)
                rate += cost
    cbf_out = next_state(cbf_ctx, int(winner != 0))
    return dict(rate=rate, nonzero=int(winner != 0), choice=choice, level_ctx=node.ctx,
                sig_ctx=sig_out, last_ctx=last_out, cbf_ctx=cbf_out)


def random_block(rng, block8, qp_low):
    n_pos = 64 if block8 else 16
    beats = []
    for position in range(n_pos - 1, -1, -1):
        r = rng.random()
        if r < 0.45:
            q = 0
        elif r < 0.75:
            q = rng.randint(1, 3)
        elif r < 0.92 or not qp_low:
            q = rng.randint(4, 20)
        else:
            q = rng.randint(21, 4000)
        dd1 = rng.randint(0, 65535) if rng.random() < 0.2 else rng.randint(0, 3000)
        if q >= 16:
            dd0 = 65535
        else:
            dd0 = min(65535, rng.randint(0, 4000) * max(q, 1))
        if q == 1:
            dd1 = dd0
        beats.append((position, q, rng.randint(0, 1) if q else 0, dd1, dd0))
    states = [rng.randint(0, 62) | (rng.randint(0, 1) << 6) for _ in range(41)]
    return beats, states
