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
INIT_RESET = 0x10000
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


LANES = 8
LANE_FRAMES = 3
RESULTS = 3
SNAP_WORDS = 44
UPDATES = FRAME_WORDS - 5
UPDATE_CYCLES = 59


def pack_snapshot(entries):
    """Three 20-bit entries a 64-bit word, entry 3w in the low bits; word 43 holds entry 129 alone."""
    words = []
    for w in range(SNAP_WORDS):
        word = 0
        for k in range(3):
            if 3 * w + k < ENTRIES:
                word |= entries[3 * w + k] << (20 * k)
        words.append(word)
    return words


class TopCase:
    """Captures and results of each lane, snapshot images and control values of one top-level run."""

    def __init__(self, name, limit, results=RESULTS):
        self.name = name
        self.setup = [limit]
        self.words = [[[0] * FRAME_WORDS for _ in range(LANE_FRAMES)] for _ in range(LANES)]
        self.taps = [[[0] * TAP_COUNT for _ in range(results)] for _ in range(LANES)]
        self.snapshots = []

    def frame(self, lane, index, words):
        self.words[lane][index] = words
        return words

    def result(self, lane, index, taps):
        self.taps[lane][index] = taps

    def write(self, folder):
        base = folder / f"top_{self.name}"
        write_hex(f"{base}_setup.hex", self.setup, 8)
        write_hex(f"{base}_words.hex", [w for lane in self.words for frame in lane for w in frame], 16)
        write_hex(f"{base}_taps.hex", [t for lane in self.taps for result in lane for t in result], 5)
        write_hex(f"{base}_snap.hex", [w for image in self.snapshots for w in image] or [0], 16)


def top_cases(generator):
    cases = []

    # all eight lanes, two frames each
    case = TopCase("workload", 45000)
    case.setup += [BETA_SLOW, 12000]
    for lane in range(LANES):
        tile = model.Tile(INIT_RESET)
        for index in range(2):
            taps, _, _ = tile.run_frame(case.frame(lane, index, random_frame(generator)), BETA_SLOW)
            case.result(lane, index, taps)
    cases.append(case)

    case = TopCase("registers", 40000)
    cases.append(case)

    # lanes 2 and 3 saved at start value 0x0C000 before the reset; lanes 0 and 4 are cut in their tap return
    case = TopCase("core_reset", 35000)
    case.setup += [BETA_SLOW]
    case.snapshots.append(pack_snapshot(model.Tile(0x0C000).save()))
    for lane in range(LANES):
        for index in range(2):
            case.frame(lane, index, random_frame(generator))
    for lane in (0, 4):
        taps, _, _ = model.Tile(INIT_RESET).run_frame(case.words[lane][0], BETA_SLOW)
        case.result(lane, 0, taps)
    cases.append(case)

    # lane 0 keeps its forgetting factor across a short AXI reset
    case = TopCase("axi_reset", 45000)
    case.setup += [BETA_FAST]
    case.snapshots.append(pack_snapshot(model.Tile(0x0C000).save()))
    for lane in range(2):
        case.frame(lane, 0, random_frame(generator))
    taps, _, _ = model.Tile(INIT_RESET).run_frame(case.words[0][0], BETA_FAST)
    case.result(0, 0, taps)
    cases.append(case)

    # lane 0's frame is cut by both resets
    case = TopCase("both_resets", 25000)
    case.setup += [BETA_SLOW]
    for lane in range(2):
        case.frame(lane, 0, random_frame(generator))
    cases.append(case)

    # warm restart on lane 0, save before restart on lane 1, save before reload on lane 2, rounding on lane 4
    case = TopCase("snapshot", 45000)
    case.setup += [BETA_SLOW, BETA_ONE]
    source = model.Tile(INIT_RESET)
    source.run_frame(random_frame(generator), BETA_SLOW)
    images = [pack_snapshot(source.save())]
    taps, _, _ = source.run_frame(case.frame(0, 0, random_frame(generator)), BETA_SLOW)
    case.result(0, 0, taps)
    images.append(pack_snapshot(source.save()))
    tile = model.Tile(INIT_RESET)
    taps, _, _ = tile.run_frame(case.frame(1, 0, random_frame(generator)), BETA_SLOW)
    case.result(1, 0, taps)
    images.append(pack_snapshot(tile.save()))
    images.append(pack_snapshot(model.Tile(INIT_RESET).save()))
    other = model.Tile(INIT_RESET)
    other.run_frame(random_frame(generator), BETA_SLOW)
    images.append(pack_snapshot(other.save()))
    tile = model.Tile(INIT_RESET)
    taps, _, _ = tile.run_frame(case.frame(2, 0, random_frame(generator)), BETA_SLOW)
    case.result(2, 0, taps)
    images.append(pack_snapshot(tile.save()))
    rounding = other.save()
    rounding[ENTRIES - TAP_COUNT:] = ROUNDING_TAPS + [generator.getrandbits(20) for _ in range(10)]
    tile = model.Tile(INIT_RESET)
    tile.load(rounding)
    taps, _, _ = tile.run_frame(case.frame(4, 0, muted_frame(generator)), BETA_ONE)
    case.result(4, 0, taps)
    assert taps[:4] == [0x1FFFF, 0x1FFFF, 0x20000, 0x20000]
    images.append(pack_snapshot(rounding))
    case.snapshots = images
    cases.append(case)

    # muted lanes at large betas saturate their factors, lane 5 its taps from a reloaded state near the tap range's
    # ends; a random lane at a large beta and a muted lane at a normal beta
    case = TopCase("saturation", 25000)
    plan = [(muted_frame, BETA_MAX), (muted_frame, model.beta_for(0.5)), (random_frame, BETA_MAX),
            (muted_frame, BETA_MAX), (muted_frame, BETA_MAX), (random_frame, BETA_SLOW),
            (muted_frame, BETA_SLOW), (muted_frame, BETA_MAX)]
    extreme = model.Tile(INIT_RESET).save()
    extreme[ENTRIES - TAP_COUNT:] = [0x7FFF0 if k % 2 == 0 else 0x80010 for k in range(TAP_COUNT)]
    case.snapshots.append(pack_snapshot(extreme))
    counts = []
    for lane, (make, beta) in enumerate(plan):
        tile = model.Tile(INIT_RESET)
        if lane == 5:
            tile.load(extreme)
        taps, flags, _ = tile.run_frame(case.frame(lane, 0, make(generator)), beta)
        case.result(lane, 0, taps)
        counts.append(sum(flags))
    assert counts[5] > 0
    case.setup += [beta for _, beta in plan] + counts
    cases.append(case)

    # a level step between two frames of lane 0, two random frames with gaps on lane 7
    case = TopCase("frames", 45000)
    case.setup += [BETA_SLOW]
    for lane, frames in ((0, (step_frame(generator, 1.0), step_frame(generator, 0.25))),
                         (7, (random_frame(generator), random_frame(generator)))):
        tile = model.Tile(INIT_RESET)
        for index, words in enumerate(frames):
            taps, _, _ = tile.run_frame(case.frame(lane, index, words), BETA_SLOW)
            case.result(lane, index, taps)
    cases.append(case)

    # partial captures on lanes 0 and 1 are aborted; their second frames and lane 2's first are solved
    case = TopCase("conflicts", 30000)
    case.setup += [BETA_SLOW]
    for lane in range(3):
        for index in range(2):
            case.frame(lane, index, random_frame(generator))
    for lane, frame in ((0, 1), (1, 1), (2, 0)):
        taps, _, _ = model.Tile(INIT_RESET).run_frame(case.words[lane][frame], BETA_SLOW)
        case.result(lane, 0, taps)
    cases.append(case)

    # capture events of all eight lanes, one clk cycle apart
    case = TopCase("phases", 8000)
    case.setup += [BETA_SLOW]
    for lane in range(LANES):
        case.frame(lane, 0, random_frame(generator))
    cases.append(case)

    # every lane solves its three captures in turn, warm, until its update counter has passed bit 13
    frames = -(-(1 << 13) // UPDATES)
    case = TopCase("soak", frames * (UPDATES * UPDATE_CYCLES + 400) + 20000, frames)
    counts = []
    for lane in range(LANES):
        captures = [case.frame(lane, index, random_frame(generator)) for index in range(LANE_FRAMES)]
        tile = model.Tile(INIT_RESET)
        count = 0
        for index in range(frames):
            taps, flags, _ = tile.run_frame(captures[index % LANE_FRAMES], BETA_SLOW)
            case.result(lane, index, taps)
            count += sum(flags)
        counts.append(count)
    case.setup += [BETA_SLOW, frames] + counts
    cases.append(case)

    # lanes 0 to 4 solve frame 0 and then see frame 1 with valid still high, lane 5 captures and discards
    case = TopCase("lane_copies", 40000)
    case.setup += [BETA_SLOW]
    for lane in range(6):
        for index in range(2):
            case.frame(lane, index, random_frame(generator))
    for lane in range(5):
        taps, flags, _ = model.Tile(INIT_RESET).run_frame(case.words[lane][0], BETA_SLOW)
        assert not any(flags)
        case.result(lane, 0, taps)
    cases.append(case)

    # start values of the INIT sweep, no frames
    case = TopCase("init_start", 40000)
    case.setup += [0x19000, 0x39000]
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
    for case in top_cases(generator):
        case.write(folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
