#!/usr/bin/env python3
"""Checks of the reference model: root accuracy, convergence, phase independence, muted lane, tap rounding, snapshots."""

import random
import sys

import numpy as np

import rls_arith as arith
import rls_model as model

failures = []


def check(condition, text):
    print(("pass  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def root_accuracy():
    mantissa = np.arange(1 << 20, 1 << 22, dtype=np.int64)
    table = np.array([arith.ROOT_TABLE.get(k, 0) for k in range(128)], dtype=np.int64)
    y0 = table[mantissa >> 15]
    u0 = (mantissa * y0 * y0 + (1 << 19)) >> 20
    y1 = (y0 * (3 * (1 << 20) - u0) + (1 << 10)) >> 11
    u1 = (mantissa * ((y1 * y1 + (1 << 19)) >> 20) + (1 << 19)) >> 20
    y = (y1 * (3 * (1 << 20) - u1) + (1 << 20)) >> 21
    exact = (1 << 20) / np.sqrt(mantissa / 2.0 ** 20)
    error = np.max(np.abs(y - exact) / exact)
    spot = [arith.root_mantissa(int(m)) == int(v) for m, v in zip(mantissa[::99991], y[::99991])]
    check(all(spot), "vector root agrees with the scalar definition")
    check(error < 2.5e-6, f"root relative error {error:.2e} below 2.5e-6 over all mantissas")
    check(int(y.max()) == 1 << 20 and arith.root_mantissa(1 << 20) == 1 << 20, "root never above 1.0, and exact at 1.0")


def frame_words(generator, truth, noise):
    """Full-scale uniform feedback and references from a known 10-tap system per phase."""
    stream = [generator.uniform(-0.9, 0.9) for _ in range(2 * model.FRAME_WORDS)]
    words = []
    for n in range(model.FRAME_WORDS):
        samples = []
        for p in range(2):
            x = [stream[2 * n + p - i] if 2 * n + p - i >= 0 else 0.0 for i in range(10)]
            samples.append(float(np.dot(truth[p], x)) + generator.gauss(0.0, noise))
        fields = [samples[0], samples[1], stream[2 * n], stream[2 * n + 1]]
        word = 0
        for k, value in enumerate(fields):
            raw = max(-32768, min(32767, int(round(value * 32768))))
            word |= (raw & 0xFFFF) << (16 * k)
        words.append(word)
    return words


def float_rls(words_list, beta, init):
    """Floating-point inverse QR-RLS with the same frame rules, for comparison."""
    factor = [np.eye(10) * init for _ in range(2)]
    taps = [np.zeros(10) for _ in range(2)]
    for words in words_list:
        for phases in model.regressors(words):
            for p, (x, d) in enumerate(phases):
                x = np.array(x) / 32768.0
                lam = beta ** -2
                P = factor[p] @ factor[p].T
                k = P @ x / (lam + x @ P @ x)
                taps[p] = taps[p] + k * (d / 32768.0 - taps[p] @ x)
                P = (P - np.outer(k, x @ P)) / lam
                factor[p] = np.linalg.cholesky((P + P.T) / 2)
    return taps


def convergence():
    generator = random.Random(7)
    truth = [np.array([0.6, -0.25, 0.1, 0.05, -0.03, 0.02, 0.0, -0.01, 0.005, 0.0]),
             np.array([0.55, 0.2, -0.12, 0.04, 0.03, -0.02, 0.01, 0.0, 0.0, -0.005])]
    beta = model.beta_for(1 - 2 ** -7)
    tile = model.Tile(0x10000)
    frames = [frame_words(generator, truth, 1e-3) for _ in range(3)]
    for words in frames:
        returned, flags, count = tile.run_frame(words, beta)
    check(count == 251, "251 updates a frame")
    check(not any(flags), "no saturation on a normal frame")
    fixed = np.array([[t / 65536.0 for t in tile.taps[p]] for p in range(2)])
    reference = np.array(float_rls(frames, beta / 2 ** 19, 1.0))
    error_truth = np.max(np.abs(fixed - np.array(truth)))
    error_float = np.max(np.abs(fixed - reference))
    check(error_truth < 2e-3, f"taps within {error_truth:.1e} of the system after three frames")
    check(error_float < 1e-3, f"taps within {error_float:.1e} of floating-point RLS")


def phases_differ():
    generator = random.Random(3)
    tile = model.Tile(0x10000)
    words = [generator.getrandbits(64) for _ in range(model.FRAME_WORDS)]
    tile.run_frame(words, model.beta_for(1 - 2 ** -10))
    entries = tile.save()
    check(entries[:55] != entries[55:110], "phase factors differ on uncorrelated data")


def muted_lane():
    tile = model.Tile(0x10000)
    beta = model.beta_for(1 - 2 ** -4)
    words = [0] * model.FRAME_WORDS
    before = tile.factor[0][(0, 0)]
    tile.update(model.regressors(words)[0], beta)
    grown = tile.factor[0][(0, 0)]
    check(grown == arith.round_shift(arith.round_shift(arith.BETA_ONE * beta, 19) * before, 19),
          f"muted lane multiplies L by beta ({before:#x} to {grown:#x})")
    counts = []
    for _ in range(3):
        _, flags, _ = tile.run_frame(words, beta)
        counts.append(sum(flags))
    diagonal = tile.factor[0][(0, 0)]
    check(diagonal == (1 << 19) - 1 and counts[-1] == 251,
          f"muted lane saturates and keeps reporting it (saturated updates per frame {counts})")
    check(all(t == 0 for t in tile.tap_return()), "muted lane leaves the taps at zero")


def tap_rounding():
    vectors = {0x7FFFE: 0x1FFFF, 0x7FFFF: 0x1FFFF, 0x80000: 0x20000, 0x80001: 0x20000,
               0x00001: 0x00000, 0x00002: 0x00001, 0xFFFFE: 0x00000, 0xFFFFD: 0x3FFFF}
    results = {raw: arith.tap_out(model.signed(raw, 20)) for raw in vectors}
    check(results == vectors, "tap rounding vectors " + ", ".join(f"{k:05x}->{v:05x}" for k, v in results.items()))


def snapshots():
    generator = random.Random(5)
    tile = model.Tile(0x20000)
    words = [generator.getrandbits(64) for _ in range(model.FRAME_WORDS)]
    tile.run_frame(words, model.beta_for(1 - 2 ** -8))
    saved = tile.save()
    other = model.Tile(0x10000)
    other.load(saved)
    check(other.save() == saved and len(saved) == 130, "snapshot save and load round trip")


def main():
    root_accuracy()
    convergence()
    phases_differ()
    muted_lane()
    tap_rounding()
    snapshots()
    if failures:
        print(f"{len(failures)} model checks failed")
        return 1
    print("all model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
