import contexts as ctx
from cabac import RateTables, default_rate_table, update
from numerics import (clip_pixel, dequantise, distortion_cost, forward4, forward8, inverse4, inverse8,
                      quantise, weight, position_class)
from predict import filter8, predict4, predict8
from tables import LAST8_INC, SCAN4, SCAN8, SIG8_INC
import trellis

MODE_NEEDS = {
    0: ("top",), 1: ("left",), 2: (), 3: ("top",), 4: ("top", "left", "corner"),
    5: ("top", "left", "corner"), 6: ("top", "left", "corner"), 7: ("top",), 8: ("left",),
}

BLOCK4_X = [(b & 1) | ((b >> 1) & 2) for b in range(16)]
BLOCK4_Y = [((b >> 1) & 1) | ((b >> 2) & 2) for b in range(16)]
BLOCK4_AT = {(BLOCK4_X[b], BLOCK4_Y[b]): b for b in range(16)}

SIG4_MAP = [ctx.SIG4 + i for i in range(15)]
LAST4_MAP = [ctx.LAST4 + i for i in range(15)]
SIG8_MAP = [ctx.SIG8 + SIG8_INC[i] for i in range(63)]
LAST8_MAP = [ctx.LAST8 + LAST8_INC[i] for i in range(63)]


class Bank:
    def __init__(self):
        self.qp = 0
        self.mantissa = 0
        self.exponent = 0


class ColumnInfo:
    def __init__(self):
        self.modes = [2] * 4
        self.flags = [0] * 4
        self.cbp = 0
        self.transform8 = 0


class Header:
    def __init__(self, word):
        self.kind = word & 1
        self.slice_start = (word >> 1) & 1
        self.bank = (word >> 2) & 1
        self.avail_left = (word >> 4) & 1
        self.avail_above = (word >> 5) & 1
        self.avail_above_right = (word >> 6) & 1
        self.avail_above_left = (word >> 7) & 1
        self.mb_x = (word >> 8) & 0x7F
        self.mb_y = (word >> 16) & 0xFF
        self.slice_qp = min(51, (word >> 24) & 0x3F)
        self.states = self.kind & (word >> 3) & 1
        self.states_only = self.states & (word >> 30) & 1


def mode_bins(mode, predicted):
    if mode == predicted:
        return [(ctx.PREV_MODE, 1)]
    remainder = mode if mode < predicted else mode - 1
    return [(ctx.PREV_MODE, 0)] + [(ctx.REM_MODE, (remainder >> bit) & 1) for bit in range(3)]


def mode_syntax(mode, predicted):
    if mode == predicted:
        return 1, 0
    return 0, mode if mode < predicted else mode - 1


class Path:
    def __init__(self, size, states):
        self.size = size
        self.states = list(states)
        self.recon = [[0] * 16 for _ in range(16)]
        self.modes = [2] * 16
        self.flags = [0] * 16
        self.cbp = 0
        self.cost = 0
        self.levels = {}
        self.block_modes = []
        self.winners = []


class Engine:
    def __init__(self, rate_table=None):
        self.rates = RateTables(rate_table if rate_table is not None else default_rate_table())
        self.banks = [Bank(), Bank()]
        self.line = [0] * 2048
        self.columns = [ColumnInfo() for _ in range(128)]
        self.left_pixels = [0] * 16
        self.left_info = ColumnInfo()
        self.corner = 0
        self.committed = [0] * ctx.COUNT
        self.slice_start_slot = [0] * 10
        self.last_winner = None
        self.trace = []

    # registers

    def write_register(self, address, data):
        if address == 0x010:
            self.banks[0].qp = data & 0x3F
        elif address == 0x014:
            self.banks[0].mantissa = data & 0xFFF
            self.banks[0].exponent = (data >> 16) & 0x1F
        elif address == 0x018:
            self.banks[1].qp = data & 0x3F
        elif address == 0x01C:
            self.banks[1].mantissa = data & 0xFFF
            self.banks[1].exponent = (data >> 16) & 0x1F
        elif 0x100 <= address <= 0x17C:
            table = list(self.rates.table)
            base = (address - 0x100)
            for byte in range(4):
                table[base + byte] = (data >> (8 * byte)) & 0xFF
            self.rates = RateTables(table)

    # records

    def process(self, beats):
        header = Header(beats[0])
        bank = self.banks[header.bank]
        if header.states:
            if not header.states_only:
                self._apply_update(header, beats[1:6])
            self.committed = ctx.unpack_slot(beats[6:16])
            self.slice_start_slot = ctx.pack_slot(self.committed)
            return []
        if header.slice_start:
            states = ctx.initial_states(header.slice_qp)
            self.slice_start_slot = ctx.pack_slot(states)
            self.committed = states
        if header.kind == 1:
            self._apply_update(header, beats[1:6])
            return []
        return self._decide(header, bank, beats[1:5], beats[5:37])

    def _apply_update(self, header, data):
        right = [(data[y // 8] >> (8 * (y % 8))) & 0xFF for y in range(16)]
        bottom = [(data[2 + x // 8] >> (8 * (x % 8))) & 0xFF for x in range(16)]
        flags = [(data[4] >> b) & 1 for b in range(16)]
        cbp = (data[4] >> 16) & 0xF
        transform8 = (data[4] >> 20) & 1
        self._commit_neighbours(header, right, bottom, [2] * 16, flags, cbp, transform8)

    def _commit_neighbours(self, header, right, bottom, modes, flags, cbp, transform8):
        x0 = 16 * header.mb_x
        self.corner = self.line[x0 + 15]
        self.line[x0:x0 + 16] = bottom
        self.left_pixels = list(right)
        column = ColumnInfo()
        column.modes = [modes[BLOCK4_AT[(bx, 3)]] for bx in range(4)]
        column.flags = [flags[BLOCK4_AT[(bx, 3)]] for bx in range(4)]
        column.cbp = cbp
        column.transform8 = transform8
        self.columns[header.mb_x] = column
        left = ColumnInfo()
        left.modes = [modes[BLOCK4_AT[(3, by)]] for by in range(4)]
        left.flags = [flags[BLOCK4_AT[(3, by)]] for by in range(4)]
        left.cbp = cbp
        left.transform8 = transform8
        self.left_info = left

    # neighbour samples

    def _samples(self, header, path, x0, y0, size, above_right):
        base = 16 * header.mb_x
        have_top = y0 > 0 or header.avail_above == 1
        have_left = x0 > 0 or header.avail_left == 1
        if x0 > 0 and y0 > 0:
            have_corner = True
        elif x0 == 0 and y0 > 0:
            have_corner = header.avail_left == 1
        elif x0 > 0:
            have_corner = header.avail_above == 1
        else:
            have_corner = header.avail_above_left == 1

        def pixel_above(x):
            if y0 > 0:
                return path.recon[y0 - 1][x]
            return self.line[base + x]

        top = [0] * (2 * size)
        if have_top:
            for i in range(size):
                top[i] = pixel_above(x0 + i)
            for i in range(size, 2 * size):
                top[i] = pixel_above(x0 + i) if above_right else top[size - 1]
        left = [0] * size
        if have_left:
            for i in range(size):
                left[i] = path.recon[y0 + i][x0 - 1] if x0 > 0 else self.left_pixels[y0 + i]
        corner = 0
        if have_corner:
            if x0 > 0 and y0 > 0:
                corner = path.recon[y0 - 1][x0 - 1]
            elif x0 == 0 and y0 > 0:
                corner = self.left_pixels[y0 - 1]
            elif x0 > 0:
                corner = self.line[base + x0 - 1]
            else:
                corner = self.corner
        available = {"top": have_top, "left": have_left, "corner": have_corner}
        return top, left, corner, available

    def _above_right4(self, header, block):
        if block in (3, 7, 11, 13, 15):
            return False
        if block in (0, 1, 4):
            return header.avail_above == 1
        if block == 5:
            return header.avail_above_right == 1
        return True

    def _above_right8(self, header, block):
        return [header.avail_above == 1, header.avail_above_right == 1, True, False][block]

    # neighbour syntax

    def _neighbour4(self, header, path, bx, by, direction):
        """mode, flag and availability of the 4x4 block left of (direction 0) or above (1) block (bx, by)."""
        if direction == 0:
            if bx > 0:
                block = BLOCK4_AT[(bx - 1, by)]
                return path.modes[block], path.flags[block], True
            if header.avail_left:
                return self.left_info.modes[by], self.left_info.flags[by], True
            return 2, 1, False
        if by > 0:
            block = BLOCK4_AT[(bx, by - 1)]
            return path.modes[block], path.flags[block], True
        if header.avail_above:
            column = self.columns[header.mb_x]
            return column.modes[bx], column.flags[bx], True
        return 2, 1, False

    def _predicted_mode(self, header, path, bx, by):
        mode_a, _, have_a = self._neighbour4(header, path, bx, by, 0)
        mode_b, _, have_b = self._neighbour4(header, path, bx, by, 1)
        if not have_a or not have_b:
            return 2
        return min(mode_a, mode_b)

    def _cbf_context(self, header, path, bx, by):
        _, flag_a, _ = self._neighbour4(header, path, bx, by, 0)
        _, flag_b, _ = self._neighbour4(header, path, bx, by, 1)
        return ctx.CBF4 + flag_a + 2 * flag_b

    def _cbp_context(self, header, path, quadrant):
        qx = quadrant & 1
        qy = quadrant >> 1
        if qx == 1:
            cond_a = 0 if (path.cbp >> (quadrant - 1)) & 1 else 1
        elif header.avail_left:
            cond_a = 0 if (self.left_info.cbp >> (quadrant + 1)) & 1 else 1
        else:
            cond_a = 0
        if qy == 1:
            cond_b = 0 if (path.cbp >> (quadrant - 2)) & 1 else 1
        elif header.avail_above:
            cond_b = 0 if (self.columns[header.mb_x].cbp >> (quadrant + 2)) & 1 else 1
        else:
            cond_b = 0
        return ctx.CBP + cond_a + 2 * cond_b

    def _transform_context(self, header):
        cond_a = self.left_info.transform8 if header.avail_left else 0
        cond_b = self.columns[header.mb_x].transform8 if header.avail_above else 0
        return ctx.TRANSFORM_SIZE + cond_a + cond_b

    # candidates

    def _slots(self, codes, available):
        chosen = []
        for slot, code in enumerate(codes):
            if code >= 9 or code in codes[:slot]:
                continue
            if not all(available[need] for need in MODE_NEEDS[code]):
                continue
            chosen.append((slot, code))
        if not chosen:
            chosen = [(0, 2)]
        return chosen

    def _evaluate(self, header, bank, path, size, block, mode, source, samples, flag_context, cbp_context):
        top, left, corner, available = samples
        if size == 4:
            x0 = 4 * BLOCK4_X[block]
            y0 = 4 * BLOCK4_Y[block]
            prediction = predict4(mode, top, left, corner, available["top"], available["left"])
        else:
            x0 = 8 * (block & 1)
            y0 = 8 * (block >> 1)
            filtered = filter8(top, left, corner, available["top"], available["left"], available["corner"])
            prediction = predict8(mode, filtered[0], filtered[1], filtered[2], available["top"], available["left"])
        residual = [[source[y0 + y][x0 + x] - prediction[y][x] for x in range(size)] for y in range(size)]
        coefficients = forward4(residual) if size == 4 else forward8(residual)
        scan = SCAN4 if size == 4 else SCAN8
        quantised = [quantise(size, bank.qp, coefficients[v][u], v, u) for v, u in scan]
        weights = [weight(size, bank.qp, bank.mantissa, bank.exponent, position_class(size, v, u)) for v, u in scan]
        states = path.states
        if size == 4:
            sig = [states[i] for i in SIG4_MAP]
            last = [states[i] for i in LAST4_MAP]
            level_states = states[ctx.LEVEL4:ctx.LEVEL4 + 10]
        else:
            sig = [states[i] for i in SIG8_MAP]
            last = [states[i] for i in LAST8_MAP]
            level_states = states[ctx.LEVEL8:ctx.LEVEL8 + 10]
        result = trellis.run(self.rates, size, quantised, weights, sig, last, level_states,
                             states[flag_context] if flag_context is not None else None)
        levels = [0] * (size * size)
        dequantised = [[0] * size for _ in range(size)]
        for position, (v, u) in enumerate(scan):
            magnitude = result["magnitudes"][position]
            level = -magnitude if coefficients[v][u] < 0 else magnitude
            levels[position] = level
            dequantised[v][u] = dequantise(size, bank.qp, level, v, u)
        inverse = inverse4(dequantised) if size == 4 else inverse8(dequantised)
        recon = [[clip_pixel(prediction[y][x] + inverse[y][x]) for x in range(size)] for y in range(size)]
        ssd = sum((source[y0 + y][x0 + x] - recon[y][x]) ** 2 for y in range(size) for x in range(size))
        nonzero = 1 if any(levels) else 0

        bx = x0 // 4
        by = y0 // 4
        predicted = self._predicted_mode(header, path, bx, by)
        new_states = list(states)
        mode_rate = 0
        for index, value in mode_bins(mode, predicted):
            mode_rate += self.rates.bin_cost(new_states[index], value)
            new_states[index] = update(new_states[index], value)
        rate = result["rate"] + mode_rate
        if size == 8:
            start_map, exact_map = trellis.map_rates(self.rates, result["magnitudes"], states, SIG8_MAP, LAST8_MAP)
            rate += exact_map - start_map
        if size == 4:
            new_states[flag_context] = update(new_states[flag_context], nonzero)
            new_states = trellis.final_flag_contexts(4, result["magnitudes"], new_states, SIG4_MAP, LAST4_MAP)
            new_states[ctx.LEVEL4:ctx.LEVEL4 + 10] = result["level_contexts"]
        else:
            rate += self.rates.bin_cost(new_states[cbp_context], nonzero)
            new_states[cbp_context] = update(new_states[cbp_context], nonzero)
            new_states = trellis.final_flag_contexts(8, result["magnitudes"], new_states, SIG8_MAP, LAST8_MAP)
            new_states[ctx.LEVEL8:ctx.LEVEL8 + 10] = result["level_contexts"]
        distortion = distortion_cost(ssd, bank.mantissa, bank.exponent)
        return {
            "cost": distortion + rate,
            "distortion": distortion,
            "rate": rate,
            "ssd": ssd,
            "mode": mode,
            "syntax": mode_syntax(mode, predicted),
            "levels": levels,
            "recon": recon,
            "nonzero": nonzero,
            "states": new_states,
            "flag_rate": result["flag_rate"],
            "x0": x0,
            "y0": y0,
        }

    def _run_path4(self, header, bank, codes, source):
        path = Path(4, self.committed)
        quadrant_start = None
        quadrant_flag_rate = 0
        for block in range(16):
            if block % 4 == 0:
                quadrant_start = path.states[ctx.CBF4:ctx.CBF4 + 4]
                quadrant_flag_rate = 0
            x0 = 4 * BLOCK4_X[block]
            y0 = 4 * BLOCK4_Y[block]
            samples = self._samples(header, path, x0, y0, 4, self._above_right4(header, block))
            flag_context = self._cbf_context(header, path, BLOCK4_X[block], BLOCK4_Y[block])
            best = None
            for slot, mode in self._slots(codes[block], samples[3]):
                candidate = self._evaluate(header, bank, path, 4, block, mode, source, samples, flag_context, None)
                candidate["slot"] = slot
                self.trace.append(("p4", header.mb_x, header.mb_y, block, slot, mode, candidate["cost"]))
                if best is None or candidate["cost"] < best["cost"]:
                    best = candidate
            self._commit_block(path, 4, block, best)
            quadrant_flag_rate += best["flag_rate"]
            if block % 4 == 3:
                quadrant = block // 4
                coded = any(path.flags[4 * quadrant + i] for i in range(4))
                if not coded:
                    path.states[ctx.CBF4:ctx.CBF4 + 4] = quadrant_start
                    path.cost -= quadrant_flag_rate
                cbp_context = self._cbp_context(header, path, quadrant)
                path.cost += self.rates.bin_cost(path.states[cbp_context], 1 if coded else 0)
                path.states[cbp_context] = update(path.states[cbp_context], 1 if coded else 0)
                path.cbp |= (1 if coded else 0) << quadrant
        return path

    def _run_path8(self, header, bank, codes, source):
        path = Path(8, self.committed)
        for block in range(4):
            x0 = 8 * (block & 1)
            y0 = 8 * (block >> 1)
            samples = self._samples(header, path, x0, y0, 8, self._above_right8(header, block))
            cbp_context = self._cbp_context(header, path, block)
            best = None
            for slot, mode in self._slots(codes[block], samples[3]):
                candidate = self._evaluate(header, bank, path, 8, block, mode, source, samples, None, cbp_context)
                candidate["slot"] = slot
                self.trace.append(("p8", header.mb_x, header.mb_y, block, slot, mode, candidate["cost"]))
                if best is None or candidate["cost"] < best["cost"]:
                    best = candidate
            self._commit_block(path, 8, block, best)
            path.cbp |= best["nonzero"] << block
        return path

    def _commit_block(self, path, size, block, best):
        path.cost += best["cost"]
        path.states = best["states"]
        for y in range(size):
            for x in range(size):
                path.recon[best["y0"] + y][best["x0"] + x] = best["recon"][y][x]
        if size == 4:
            path.modes[block] = best["mode"]
            path.flags[block] = best["nonzero"]
        else:
            for sub in range(4):
                b4 = 4 * block + sub
                path.modes[b4] = best["mode"]
                path.flags[b4] = best["nonzero"]
        path.levels[block] = best["levels"]
        path.block_modes.append(best["syntax"])
        path.winners.append(best)

    def _decide(self, header, bank, candidate_beats, pixel_beats):
        codes4 = [[(candidate_beats[s] >> (4 * b)) & 0xF for s in range(3)] for b in range(16)]
        codes8 = [[(candidate_beats[3] >> (8 * b + 4 * s)) & 0xF for s in range(2)] for b in range(4)]
        source = [[(pixel_beats[2 * y + x // 8] >> (8 * (x % 8))) & 0xFF for x in range(16)] for y in range(16)]

        path4 = self._run_path4(header, bank, codes4, source)
        path8 = self._run_path8(header, bank, codes8, source)
        transform_context = self._transform_context(header)
        path4.cost += self.rates.bin_cost(self.committed[transform_context], 0)
        path4.states[transform_context] = update(path4.states[transform_context], 0)
        path8.cost += self.rates.bin_cost(self.committed[transform_context], 1)
        path8.states[transform_context] = update(path8.states[transform_context], 1)
        winner = path8 if path8.cost < path4.cost else path4
        self.trace.append(("mb", header.mb_x, header.mb_y, path4.cost, path8.cost, winner.size))

        self.committed = winner.states
        right = [winner.recon[y][15] for y in range(16)]
        bottom = list(winner.recon[15])
        transform8 = 1 if winner.size == 8 else 0
        self._commit_neighbours(header, right, bottom, winner.modes, winner.flags, winner.cbp, transform8)
        self.last_winner = winner
        return self._beats(header, bank, winner)

    def _beats(self, header, bank, winner):
        transform8 = 1 if winner.size == 8 else 0
        head = header.mb_x | (header.mb_y << 8) | (bank.qp << 16) | (winner.cbp << 24)
        head |= (transform8 << 28) | (header.slice_start << 29)
        modes = 1 << 70
        for block, (flag, remainder) in enumerate(winner.block_modes):
            modes |= (flag << (4 * block + 3)) | (remainder << (4 * block))
        beats = [head, modes]
        for quadrant in range(4):
            if not (winner.cbp >> quadrant) & 1:
                continue
            blocks = [4 * quadrant + i for i in range(4)] if winner.size == 4 else [quadrant]
            for block in blocks:
                levels = winner.levels[block]
                for k in range(len(levels) // 4):
                    beat = (2 << 70) | (block << 64)
                    for j in range(4):
                        beat |= (levels[4 * k + j] & 0xFFFF) << (16 * j)
                    beats.append(beat)
        beats[-1] |= 1 << 69
        return beats
