#!/usr/bin/env python3
"""Reference model of the solver tile: state, frames and tap return."""

import argparse
import sys

import rls_arith as arith

TAPS = arith.TAPS
PHASES = 2
FACTOR_ENTRIES = arith.FACTOR_ENTRIES
ENTRIES = PHASES * (FACTOR_ENTRIES + TAPS)
FRAME_WORDS = 256
FIRST_UPDATE_WORD = 5


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_word(word):
    """Returns (reference 0, reference 1, feedback 0, feedback 1) of a 64-bit capture word."""
    return tuple(signed(word >> (16 * k), 16) for k in range(4))


def regressors(words):
    """Regressor and desired value of both phases for every word of a frame that updates."""
    stream = []
    references = []
    for word in words:
        ref0, ref1, fb0, fb1 = split_word(word)
        stream += [fb0, fb1]
        references.append((ref0, ref1))
    result = []
    for n in range(FIRST_UPDATE_WORD, len(words)):
        phases = []
        for p in range(PHASES):
            x = [stream[2 * n + p - i] for i in range(TAPS)]
            phases.append((x, references[n][p]))
        result.append(phases)
    return result


class Tile:
    """One lane's solver tile. Entries are raw integers in the formats of the specification."""

    def __init__(self, init=0x10000):
        self.factor = [dict() for _ in range(PHASES)]
        self.taps = [[0] * TAPS for _ in range(PHASES)]
        self.restart(init)

    def restart(self, init):
        """Regularized start: L = init * I, w = 0."""
        init = signed(init, 20)
        for p in range(PHASES):
            for i in range(TAPS):
                for j in range(i + 1):
                    self.factor[p][(i, j)] = init if i == j else 0
            self.taps[p] = [0] * TAPS

    def save(self):
        """The 130 entries in snapshot order, as unsigned 20-bit values."""
        entries = []
        for p in range(PHASES):
            for i in range(TAPS):
                for j in range(i + 1):
                    entries.append(self.factor[p][(i, j)])
        for p in range(PHASES):
            entries += self.taps[p]
        return [e & 0xFFFFF for e in entries]

    def load(self, entries):
        assert len(entries) == ENTRIES
        values = [signed(e, 20) for e in entries]
        k = 0
        for p in range(PHASES):
            for i in range(TAPS):
                for j in range(i + 1):
                    self.factor[p][(i, j)] = values[k]
                    k += 1
        for p in range(PHASES):
            self.taps[p] = values[k:k + TAPS]
            k += TAPS

    def update(self, phases, beta):
        """One update of both phases; returns whether any result saturated."""
        saturated = False
        for p, (x, desired) in enumerate(phases):
            factor = self.factor[p]
            sums = arith.column_sums(factor, x)
            pairs, y, exponent = arith.rotation_pairs(sums, beta)
            error = arith.a_priori_error(self.taps[p], x, desired)
            gain, rotation_saturated = arith.rotate(factor, pairs)
            q = arith.scaled_error(error, y, exponent)
            tap_saturated = False
            for i in range(TAPS):
                self.taps[p][i], flag = arith.tap_step(self.taps[p][i], gain[i], q)
                tap_saturated |= flag
            saturated |= rotation_saturated or tap_saturated
        return saturated

    def run_frame(self, words, beta):
        """Runs one frame of 256 capture words. Returns (returned taps, saturation flag per update, updates)."""
        assert len(words) == FRAME_WORDS
        flags = [self.update(phases, beta) for phases in regressors(words)]
        return self.tap_return(), flags, len(flags)

    def tap_return(self):
        """The 20 returned 18-bit taps, index 10p + j."""
        return [arith.tap_out(w) for p in range(PHASES) for w in self.taps[p]]


def beta_for(forgetting):
    return int(round(forgetting ** -0.5 * (1 << 19)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--beta", type=lambda v: int(v, 0), default=beta_for(1 - 2 ** -10))
    parser.add_argument("--init", type=lambda v: int(v, 0), default=0x10000)
    arguments = parser.parse_args()

    import random
    generator = random.Random(arguments.seed)
    tile = Tile(arguments.init)
    for frame in range(arguments.frames):
        words = [generator.getrandbits(64) for _ in range(FRAME_WORDS)]
        taps, flags, count = tile.run_frame(words, arguments.beta)
        print(f"frame {frame}: {count} updates, {sum(flags)} saturated")
        print("  taps " + " ".join(f"{t:05x}" for t in taps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
