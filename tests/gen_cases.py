#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rls_model as model  # noqa: E402

FRAME_WORDS = model.FRAME_WORDS
ENTRIES = model.ENTRIES
TAP_COUNT = model.PHASES * model.TAPS

BETA_SLOW = model.beta_for(1 - 2 ** -10)
BETA_FAST = model.beta_for(1 - 2 ** -7)
BETA_ONE = 0x80000
BETA_MAX = 0xFFFFF
INIT_RESET = 0x08000
INIT_SMALL = 0x04000

# raw taps whose rounding to 18 bits is checked at both ends of the range
ROUNDING_TAPS = [0x7FFFE, 0x7FFFF, 0x80000, 0x80001, 0x00001, 0x00002, 0xFFFFE, 0xFFFFD, 0x3FFFF, 0xC0001]


def random_frame(generator):
    return [generator.getrandbits(64) for _ in range(FRAME_WORDS)]


def muted_frame(generator):
    """Feedback samples zero, references random."""
    return [generator.getrandbits(32) for _ in range(FRAME_WORDS)]


def step_frame(generator, level):
    """Full-scale random feedback with references that follow it through fixed taps at a level."""
    words = []
    history = [0] * 4
    for _ in range(FRAME_WORDS):
        feedback = [generator.randrange(-32768, 32768) for _ in range(2)]
        stream = history[-2:] + feedback
        references = []
        for p in range(2):
            value = int(level * (stream[2 + p] - 0.25 * stream[1 + p]))
            references.append(max(-32768, min(32767, value)))
        history = stream
        fields = [references[0], references[1], feedback[0], feedback[1]]
        word = 0
        for k, field in enumerate(fields):
            word |= (field & 0xFFFF) << (16 * k)
        words.append(word)
    return words


class Case:
    """Stimulus and expected results of one run, written as hex files for $readmemh."""

    def __init__(self, name):
        self.name = name
        self.setup = []
        self.words = []
        self.taps = []
        self.flags = []
        self.entries = []
        self.counts = []

    def frame(self, words):
        self.words += words
        return words

    def result(self, taps, flags):
        assert len(taps) == TAP_COUNT
        self.taps += taps
        self.flags += [int(flag) for flag in flags]

    def write(self, folder, prefix):
        base = folder / f"{prefix}_{self.name}"
        write_hex(f"{base}_setup.hex", self.setup or [0], 8)
        write_hex(f"{base}_words.hex", self.words or [0], 16)
        write_hex(f"{base}_taps.hex", self.taps or [0], 5)
        write_hex(f"{base}_flags.hex", self.flags or [0], 1)
        write_hex(f"{base}_entries.hex", self.entries or [0], 5)


def write_hex(path, values, digits):
    with open(path, "w") as stream:
        for value in values:
            stream.write(f"{value:0{digits}x}\n")


def run(tile, case, words, beta):
    taps, flags, count = tile.run_frame(words, beta)
    assert count == FRAME_WORDS - 5
    case.result(taps, flags)


def tile_cases(generator):
    cases = []

    # two frames from the regularized start, then the whole state
    case = Case("frames")
    case.setup = [BETA_SLOW, INIT_RESET]
    tile = model.Tile(INIT_RESET)
    for _ in range(2):
        run(tile, case, case.frame(random_frame(generator)), BETA_SLOW)
    case.entries = tile.save()
    cases.append(case)

    # back-to-back frames for the tile's power
    case = Case("workload")
    case.setup = [BETA_SLOW, INIT_RESET]
    tile = model.Tile(INIT_RESET)
    for _ in range(3):
        run(tile, case, case.frame(random_frame(generator)), BETA_SLOW)
    cases.append(case)

    # a frame, a restart with new controls, a frame
    case = Case("restart")
    case.setup = [BETA_SLOW, INIT_RESET, BETA_FAST, INIT_SMALL]
    tile = model.Tile(INIT_RESET)
    run(tile, case, case.frame(random_frame(generator)), BETA_SLOW)
    tile.restart(INIT_SMALL)
    case.entries += tile.save()
    run(tile, case, case.frame(random_frame(generator)), BETA_FAST)
    case.entries += tile.save()
    cases.append(case)

    # written state with rounding taps, a muted frame that keeps it, a frame from it
    case = Case("snapshot")
    case.setup = [BETA_ONE, INIT_RESET, BETA_SLOW]
    source = model.Tile(INIT_RESET)
    source.run_frame(random_frame(generator), BETA_SLOW)
    state = source.save()
    state[ENTRIES - TAP_COUNT:] = ROUNDING_TAPS + [generator.getrandbits(20) for _ in range(10)]
    tile = model.Tile(INIT_RESET)
    tile.load(state)
    case.entries += tile.save()
    run(tile, case, case.frame(muted_frame(generator)), BETA_ONE)
    case.entries += tile.save()
    run(tile, case, case.frame(random_frame(generator)), BETA_SLOW)
    case.entries += tile.save()
    cases.append(case)

    # muted lane at the largest beta saturates within a few updates, then a full-scale frame
    case = Case("saturation")
    case.setup = [BETA_MAX, INIT_RESET, BETA_SLOW]
    tile = model.Tile(INIT_RESET)
    run(tile, case, case.frame(muted_frame(generator)), BETA_MAX)
    case.entries = tile.save()
    run(tile, case, case.frame(random_frame(generator)), BETA_SLOW)
    cases.append(case)

    # a frame cut by reset, three frames after it; the last is cut in its tap return
    case = Case("reset")
    case.setup = [BETA_SLOW, INIT_RESET]
    frames = [random_frame(generator) for _ in range(3)]
    case.frame(frames[0])
    tile = model.Tile(INIT_RESET)
    case.entries = tile.save()
    for words in frames:
        run(tile, case, case.frame(words), BETA_SLOW)
    cases.append(case)

    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--seed", type=int, default=20)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    generator = random.Random(arguments.seed)
    for case in tile_cases(generator):
        case.write(folder, "tile")
    return 0


if __name__ == "__main__":
    sys.exit(main())
