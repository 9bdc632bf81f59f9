#!/usr/bin/env python3
"""Cycle-by-cycle run of the tile schedule at two rotators, with a check of every hazard.

Every access to a stored value (factor entry, gain register, column product, boundary
accumulators, rotation pair, sample window, tap entry, tap-side registers) is an event in
the cycle where the RTL makes it. Reads of a cycle come before its writes, which take
effect at the end of the cycle. Each read names the update and column whose value it must
see, and each port may be used once a cycle. Exit status 1 on any hazard.
"""

import argparse
import collections
import sys

TAPS = 10
PASS, UPDATE = 1, 0


class Timing:
    """Slot order and latencies of the units, as in the tile chapter of the specification."""

    def __init__(self, bad=None):
        self.idle_after = {9: 2, 8: 1}
        self.period = 59
        self.rotator_offset = 1
        self.boundary_latency = 28
        self.root_latency = 22
        self.write_latency = 5
        if bad == "no-idle":
            self.idle_after = {}
            self.period = 56
        elif bad == "short-period":
            self.period = 58
        elif bad == "same-slot":
            self.rotator_offset = 0
        elif bad == "late-boundary":
            self.boundary_latency = 42
        elif bad == "long-loop":
            self.write_latency = 7

    def slots(self):
        """(slot, row, column) of one rotator within an update."""
        order = []
        slot = 0
        for j in range(TAPS - 1, -1, -1):
            for i in range(j, TAPS):
                order.append((slot, i, j))
                slot += 1
            slot += self.idle_after.get(j, 0)
        return order


class Schedule:
    def __init__(self, timing):
        self.timing = timing
        self.events = collections.defaultdict(list)
        self.errors = []

    def read(self, cycle, resource, expected, what):
        self.events[cycle].append((0, "read", resource, expected, what))

    def write(self, cycle, resource, tag, what):
        self.events[cycle].append((1, "write", resource, tag, what))

    def port(self, cycle, name, what):
        self.events[cycle].append((0, "port", name, None, what))

    def build(self, starts, modes):
        """starts[k] is the cycle of slot 0 of update k; update 0 is the read-only pass."""
        t = self.timing
        slots = t.slots()
        diagonal = {j: s for s, i, j in slots if i == j}
        last_row = {j: s for s, i, j in slots if i == TAPS - 1}
        for k, (start, mode) in enumerate(zip(starts, modes)):
            previous = max(k - 1, 0)
            for p in range(2):
                base = start + p * t.rotator_offset
                for slot, i, j in slots:
                    cycle = base + slot
                    what = f"update {k} phase {p} entry ({i},{j})"
                    entry = ("factor", p, i, j)
                    self.port(cycle, ("factor read", p), what)
                    self.read(cycle, entry, previous, what)
                    if i == j:
                        self.write(cycle, ("pair register", p), (k, j), what + " pair latch")
                        if mode == UPDATE:
                            self.read(cycle, ("pair out", p), (k, j), what + " pair")
                    self.read(cycle + 1, ("pair register", p), (k, j), what + " pair use")
                    if mode == UPDATE:
                        if i != j:
                            self.read(cycle, ("gain", p, i), (k, j + 1), what + " gain")
                        self.write(cycle + 3, ("gain", p, i), (k, j), what + " gain")
                        written = cycle + t.write_latency
                        self.port(written, ("factor write", p), what)
                        self.write(written, entry, k, what)
                        if written - cycle + 1 > 7:
                            self.errors.append(f"loop of {written - cycle + 1} cycles at {what}")
                        self.read(written, "flag window", k, what + " saturation flag")
                        if j == 0:
                            self.write(cycle + 3, ("gain out", p, i), k, what)
                    self.read(cycle + 4, "window", 4 + k, what + " next sample")
                    if i == TAPS - 1:
                        self.write(cycle + 8, ("product", p, j), k, what + " column product")
            if mode == UPDATE:
                self.build_boundary(k, start, diagonal)
                self.build_taps(k, start)
                self.write(start + 63, "flag window", k + 1, f"update {k} flag capture")
            if k >= 1:
                self.write(start + 3, "window", 4 + k, f"update {k} sample advance")

    def build_boundary(self, k, start, diagonal):
        t = self.timing
        for p in range(2):
            for j in range(TAPS - 1, -1, -1):
                out = start + p * t.rotator_offset + diagonal[j]
                tau = out - t.boundary_latency
                what = f"update {k} phase {p} column {j} boundary"
                self.port(tau, "boundary start", what)
                self.read(tau, ("product", p, j), k - 1, what)
                if j < TAPS - 1:
                    self.read(tau + 5, ("sum of squares", p), (k, j + 1), what)
                    self.read(tau + 22, ("root", p), (k, j + 1), what)
                self.write(tau + 5, ("sum of squares", p), (k, j), what)
                self.write(tau + 24, ("root", p), (k, j), what)
                self.write(tau + t.boundary_latency - 1, ("pair out", p), (k, j), what)
                if j == 0:
                    self.write(tau + t.root_latency - 1, ("column 0 root", p), k, what)

    def build_taps(self, k, start):
        """Error reads, scaled error and tap steps of update k on the tap port and the one multiplier."""
        previous = max(k - 1, 0)
        for p in range(2):
            for i in range(TAPS):
                read = start + 15 + 10 * p + i
                what = f"update {k} phase {p} error read {i}"
                self.port(read, "tap read", what)
                self.read(read, ("tap", p, i), previous, what)
                self.read(read, "window", 4 + k, what + " current sample")
                self.port(read + 1, "tap multiplier", what)
            self.write(start + 15 + 10 * p + 9 + 4, ("error", p), k, f"update {k} phase {p} error")
            scale = start + 42 + p
            what = f"update {k} phase {p} scaled error"
            self.read(scale, ("column 0 root", p), k, what)
            self.read(scale, ("error", p), k, what)
            self.port(scale + 1, "tap multiplier", what)
            self.write(scale + 3, ("scaled error", p), k, what)
        for p in range(2):
            for i in range(TAPS):
                arrival = start + 52 + p + i
                issue = start + 52 + 10 * p + i
                what = f"update {k} phase {p} tap step {i}"
                self.read(arrival, ("gain out", p, i), k, what + " gain")
                if p == 1:
                    self.write(arrival, ("gain buffer", i), k, what)
                    self.read(issue, ("gain buffer", i), k, what)
                self.read(issue + 1, ("scaled error", p), k, what)
                self.port(issue + 1, "tap multiplier", what)
                self.port(issue + 2, "tap read", what)
                self.read(issue + 2, ("tap", p, i), previous, what)
                self.port(issue + 4, "tap write", what)
                self.write(issue + 4, ("tap", p, i), k, what)

    def run(self, initial):
        state = dict(initial)
        for cycle in sorted(self.events):
            used = collections.Counter()
            for _, kind, resource, value, what in sorted(self.events[cycle], key=lambda e: e[0]):
                if kind == "port":
                    used[resource] += 1
                    if used[resource] > 1:
                        self.errors.append(f"cycle {cycle}: {resource} used twice ({what})")
                elif kind == "read":
                    seen = state.get(resource)
                    if seen != value:
                        self.errors.append(f"cycle {cycle}: {what} reads {resource} = {seen}, needs {value}")
                else:
                    state[resource] = value
        return self.errors


def simulate(timing, updates, stall):
    """Pass and updates of one frame; a stall delays one update's start by that many cycles."""
    starts = [28]
    for k in range(1, updates + 1):
        starts.append(starts[-1] + timing.period + (stall if k == 3 else 0))
    modes = [PASS] + [UPDATE] * updates
    schedule = Schedule(timing)
    schedule.build(starts, modes)
    initial = {"window": 4, "flag window": 1}
    for p in range(2):
        for i in range(TAPS):
            initial[("tap", p, i)] = 0
            for j in range(i + 1):
                initial[("factor", p, i, j)] = 0
    initial.update({("product", p, j): None for p in range(2) for j in range(TAPS)})
    errors = schedule.run(initial)
    return errors, starts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad", choices=["no-idle", "short-period", "same-slot", "late-boundary", "long-loop"],
                        help="run a deliberately broken schedule, which must fail")
    parser.add_argument("--updates", type=int, default=6)
    arguments = parser.parse_args()
    timing = Timing(arguments.bad)
    failed = False
    for stall in (0, 17):
        errors, starts = simulate(timing, arguments.updates, stall)
        label = f"pass and {arguments.updates} updates, stall {stall} before update 3"
        if errors:
            failed = True
            print(f"FAIL  {label}: {len(errors)} hazards")
            for error in errors[:12]:
                print("      " + error)
        else:
            periods = sorted(set(b - a for a, b in zip(starts[1:], starts[2:])))
            print(f"pass  {label}: update periods {periods} cycles, no hazard")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
