#!/usr/bin/env python3
"""Replay a case through the reference model and write what imd_decide sees and must produce.

Usage: make_vectors.py CASE OUTPUT

The output is a line-oriented text file that tb_imd_decide.sv reads with $fscanf. All numbers are hexadecimal.
  R t0 .. t127                      rate table
  M kind slice avail x y bank qp lambda
  S w0 .. w9                        slice-start slot words (with slice_start only)
  U d0 d1 d2 d3 d4                  update record data beats
  B size block n ctx[n] top[2s] left[s] corner avail ncand
                                    block start: lane context vector, neighbour samples, availability
                                    (bit 0 top, 1 left, 2 corner, 3 above right) and candidate count
  C slot mode rate ssd nonzero ctx[n] right[s] bottom[s] levels[s*s] recon[s*s]
  E winner8 cbp modes cost4 cost8 words[128]
"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import contexts as ctx  # noqa: E402
import engine  # noqa: E402

captured = {}
original_run = engine.trellis.run


def capture_run(*args, **kwargs):
    result = original_run(*args, **kwargs)
    captured["trellis"] = result
    return result


engine.trellis.run = capture_run


class Recorder(engine.Engine):
    def __init__(self):
        super().__init__()
        self.blocks = []

    def _evaluate(self, header, bank, path, size, block, mode, source, samples, flag_context, cbp_context):
        key = (size, block)
        if not self.blocks or self.blocks[-1]["key"] != key:
            states = path.states
            if size == 4:
                lane_ctx = states[0:40] + [states[flag_context]]
            else:
                lane_ctx = states[ctx.SIG8:ctx.SIG8 + 34]
            top, left, corner, available = samples
            if size == 4:
                above_right = self._above_right4(header, block)
            else:
                above_right = self._above_right8(header, block)
            self.blocks.append({
                "key": key,
                "ctx": lane_ctx,
                "top": top,
                "left": left,
                "corner": corner,
                "avail": (available["top"] << 0) | (available["left"] << 1) | (available["corner"] << 2)
                         | (int(above_right) << 3),
                "candidates": [],
            })
        result = super()._evaluate(header, bank, path, size, block, mode, source, samples, flag_context, cbp_context)
        states = result["states"]
        if size == 4:
            lane_ctx = states[0:40] + [states[flag_context]]
        else:
            lane_ctx = states[ctx.SIG8:ctx.SIG8 + 34]
        recon = result["recon"]
        self.blocks[-1]["candidates"].append({
            "mode": mode,
            "rate": captured["trellis"]["rate"],
            "ssd": result["ssd"],
            "nonzero": result["nonzero"],
            "ctx": lane_ctx,
            "right": [recon[y][size - 1] for y in range(size)],
            "bottom": list(recon[size - 1]),
            "levels": result["levels"],
            "recon": [recon[y][x] for y in range(size) for x in range(size)],
        })
        return result


def hexes(values, mask=None):
    return " ".join("%x" % (v & mask if mask else v) for v in values)


def main():
    case, output = sys.argv[1], sys.argv[2]
    base = os.path.join(ROOT, "tests", "cases", case)
    ahb = [int(line, 16) for line in open(base + ".ahb.hex") if not line.startswith("//")]
    src = [int(line, 16) for line in open(base + ".src.hex") if not line.startswith("//")]
    model = Recorder()
    records = []
    for word in src:
        part = word >> 68
        if (word >> 64) & 1:
            records.append((part, []))
        records[-1][1].append(word & ((1 << 64) - 1))
    lines = []
    parts = sorted({part for part, _ in records} | {word >> 60 for word in ahb})
    for part in parts:
        for word in ahb:
            if word >> 60 == part and (word >> 56) & 0xF == 1 and (word >> 52) & 0xF == 0:
                model.write_register((word >> 32) & 0xFFF, word & 0xFFFFFFFF)
        for record_part, beats in records:
            if record_part != part:
                continue
            head = engine.Header(beats[0])
            bank = model.banks[head.bank]
            lines.append("R " + hexes(model.rates.table))
            if head.slice_start:
                lines.append("S " + hexes(ctx.pack_slot(ctx.initial_states(bank.qp))))
            avail = head.avail_left | (head.avail_above << 1) | (head.avail_above_right << 2) \
                | (head.avail_above_left << 3)
            lines.append("M %x %x %x %x %x %x %x %x" % (head.kind, head.slice_start, avail, head.mb_x, head.mb_y,
                                                        head.bank, bank.qp,
                                                        (bank.exponent << 12) | bank.mantissa))
            model.blocks = []
            model.process(beats)
            if head.kind == 1:
                lines.append("U " + hexes(beats[1:6]))
                continue
            for block in model.blocks:
                size, index = block["key"]
                lines.append("B %x %x %x %s %s %s %x %x %x" % (
                    size, index, len(block["ctx"]), hexes(block["ctx"]), hexes(block["top"]),
                    hexes(block["left"]), block["corner"], block["avail"], len(block["candidates"])))
                for slot_index, candidate in enumerate(block["candidates"]):
                    lines.append("C %x %x %x %x %x %s %s %s %s %s" % (
                        slot_index, candidate["mode"], candidate["rate"], candidate["ssd"], candidate["nonzero"],
                        hexes(candidate["ctx"]), hexes(candidate["right"]), hexes(candidate["bottom"]),
                        hexes(candidate["levels"], 0xFFFF), hexes(candidate["recon"])))
            winner = model.last_winner
            modes = 0
            for block, (flag, remainder) in enumerate(winner.block_modes):
                modes |= (flag << (4 * block + 3)) | (remainder << (4 * block))
            words = []
            blocks = 16 if winner.size == 4 else 4
            for block in range(blocks):
                levels = winner.levels[block]
                for k in range(len(levels) // 2):
                    words.append((levels[2 * k] & 0xFFFF) | ((levels[2 * k + 1] & 0xFFFF) << 16))
            mb_trace = [entry for entry in model.trace if entry[0] == "mb"][-1]
            lines.append("E %x %x %x %x %x %s" % (1 if winner.size == 8 else 0, winner.cbp, modes,
                                                  mb_trace[3], mb_trace[4], hexes(words)))
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
