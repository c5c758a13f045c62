from cabac import update, bypass_bits_suffix
from coder import BinCoder
from numerics import distortion_increments

SATURATE = (1 << 20) - 1
FIRST_BIN_CONTEXT = [1, 2, 3, 4, 0, 0, 0, 0]
PREFIX_CONTEXT = [5, 5, 5, 5, 6, 7, 8, 9]
AFTER_ONE = [1, 2, 3, 3, 4, 5, 6, 7]
AFTER_LARGER = [4, 4, 4, 4, 5, 6, 7, 7]


class Node:
    __slots__ = ("cost", "rate", "levels", "contexts")

    def __init__(self, cost, rate, levels, contexts):
        self.cost = cost
        self.rate = rate
        self.levels = levels
        self.contexts = contexts


def next_node(node, level):
    if level == 0:
        return node
    if level == 1:
        return AFTER_ONE[node]
    return AFTER_LARGER[node]


def prefix_rate(rates, context, level):
    ones = min(level - 2, 13)
    cost, state = rates.prefix_run(context, ones)
    if level <= 14:
        cost += rates.bin_cost(state, 0)
        state = update(state, 0)
    return cost, state


def level_rate(rates, contexts, start_contexts, node, level):
    """the first bin is priced from the path's own state, the prefix from the block-start state of its context"""
    first = FIRST_BIN_CONTEXT[node]
    prefix = PREFIX_CONTEXT[node]
    rate = rates.bin_cost(contexts[first], 1 if level > 1 else 0)
    new_contexts = list(contexts)
    new_contexts[first] = update(contexts[first], 1 if level > 1 else 0)
    if level > 1:
        rate += prefix_rate(rates, start_contexts[prefix], level)[0]
        new_contexts[prefix] = prefix_rate(rates, contexts[prefix], level)[1]
        rate += 32 * bypass_bits_suffix(level)
    rate += 32
    return rate, new_contexts


def run(rates, size, quantised, weights, sig_contexts, last_contexts, level_contexts, flag_context=None):
    """quantised: per scan position (q, delta); weights: per scan position G; contexts are block-start states
    indexed by scan position (significant, last) and by ctxIdxInc (levels)."""
    count = size * size
    nodes = [Node(0, 0, [], list(level_contexts))] + [Node(SATURATE, 0, [], list(level_contexts)) for _ in range(7)]

    for position in range(count - 1, -1, -1):
        q, delta = quantised[position]
        choices = distortion_increments(weights[position], q, delta)
        candidates = [[] for _ in range(8)]
        for predecessor in range(8):
            source = nodes[predecessor]
            for level in sorted(choices):
                flag_rate = 0
                if position < count - 1:
                    sig = sig_contexts[position]
                    last = last_contexts[position]
                    if level == 0:
                        if predecessor != 0:
                            flag_rate = rates.bin_cost(sig, 0)
                    else:
                        flag_rate = rates.bin_cost(sig, 1) + rates.bin_cost(last, 1 if predecessor == 0 else 0)
                if level == 0:
                    edge_rate = flag_rate
                    new_contexts = source.contexts
                else:
                    rate, new_contexts = level_rate(rates, source.contexts, level_contexts, predecessor, level)
                    edge_rate = flag_rate + rate
                cost = min(SATURATE, source.cost + choices[level] + edge_rate)
                target = next_node(predecessor, level)
                candidates[target].append((cost, predecessor, level, edge_rate, new_contexts))
        updated = []
        for target in range(8):
            best = candidates[target][0]
            for candidate in candidates[target][1:]:
                if candidate[0] < best[0]:
                    best = candidate
            cost, predecessor, level, edge_rate, new_contexts = best
            source = nodes[predecessor]
            updated.append(Node(cost, (source.rate + edge_rate) & ((1 << 19) - 1), source.levels + [level],
                                list(new_contexts)))
        nodes = updated

    best_node = None
    best_cost = None
    for index, node in enumerate(nodes):
        cost = node.cost
        if flag_context is not None:
            cost = min(SATURATE, cost + rates.bin_cost(flag_context, 0 if index == 0 else 1))
        if best_cost is None or cost < best_cost:
            best_cost = cost
            best_node = index
    winner = nodes[best_node]
    magnitudes = list(reversed(winner.levels))
    rate = winner.rate
    flag_rate = 0
    if flag_context is not None:
        flag_rate = rates.bin_cost(flag_context, 0 if best_node == 0 else 1)
    return {
        "magnitudes": magnitudes,
        "rate": rate + flag_rate,
        "flag_rate": flag_rate,
        "node": best_node,
        "cost": best_cost,
        "level_contexts": winner.contexts,
    }


def final_flag_contexts(size, magnitudes, sig_contexts_by_index, sig_map, last_map):
    """advance significant and last contexts in forward scan order; sig_map/last_map give the context index of
    each scan position."""
    contexts = list(sig_contexts_by_index)
    count = size * size
    nonzero = [i for i in range(count) if magnitudes[i] != 0]
    if not nonzero:
        return contexts
    last_position = nonzero[-1]
    for position in range(min(last_position + 1, count - 1)):
        significant = 1 if magnitudes[position] != 0 else 0
        index = sig_map[position]
        contexts[index] = update(contexts[index], significant)
        if significant:
            index = last_map[position]
            contexts[index] = update(contexts[index], 1 if position == last_position else 0)
    return contexts


def map_rates(rates, magnitudes, states, sig_map, last_map):
    """rate of the significance map of the chosen levels, priced bin by bin from the block-start state of each
    context (as in the trellis) and in coding order (as in CABAC)"""
    count = len(magnitudes)
    nonzero = [i for i in range(count) if magnitudes[i] != 0]
    start = 0
    if nonzero:
        for position in range(min(nonzero[-1] + 1, count - 1)):
            significant = 1 if magnitudes[position] != 0 else 0
            start += rates.bin_cost(states[sig_map[position]], significant)
            if significant:
                start += rates.bin_cost(states[last_map[position]], 1 if position == nonzero[-1] else 0)
    coder = BinCoder(rates, states)
    coder.significance_map(magnitudes, sig_map, last_map)
    return start, coder.rate
