from cabac import bypass_bits_suffix, update


class BinCoder:
    """codes bins one by one in the tracked contexts and keeps their rate"""

    def __init__(self, rates, states):
        self.rates = rates
        self.states = list(states)
        self.rate = 0

    def code(self, index, value):
        self.rate += self.rates.bin_cost(self.states[index], value)
        self.states[index] = update(self.states[index], value)

    def bypass(self, count):
        self.rate += 32 * count

    def significance_map(self, levels, sig_map, last_map):
        count = len(levels)
        nonzero = [i for i in range(count) if levels[i]]
        if not nonzero:
            return
        last_position = nonzero[-1]
        for position in range(min(last_position + 1, count - 1)):
            significant = 1 if levels[position] else 0
            self.code(sig_map[position], significant)
            if significant:
                self.code(last_map[position], 1 if position == last_position else 0)

    def level_values(self, levels, level_base):
        ones = 0
        larger = 0
        for level in reversed([value for value in levels if value]):
            magnitude = abs(level)
            self.code(level_base + (0 if larger else min(4, 1 + ones)), 1 if magnitude > 1 else 0)
            if magnitude > 1:
                prefix = level_base + 5 + min(4, larger)
                for _ in range(min(magnitude - 2, 13)):
                    self.code(prefix, 1)
                if magnitude <= 14:
                    self.code(prefix, 0)
                self.bypass(bypass_bits_suffix(magnitude))
                larger += 1
            else:
                ones += 1
            self.bypass(1)

    def block(self, levels, sig_map, last_map, level_base, flag_index=None):
        """one residual block in the standard's order: coded_block_flag, significance map, levels"""
        if flag_index is not None:
            self.code(flag_index, 1 if any(levels) else 0)
        self.significance_map(levels, sig_map, last_map)
        self.level_values(levels, level_base)
