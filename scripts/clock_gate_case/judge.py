#!/usr/bin/env python3
"""Judges the gate-and-register sessions of mk/clock_gate_case.mk.

With scan enable held at the scan flops' select pins, each timer must clock the register and time
every endpoint (both counts zero). With it held at the port, the count must find the register
unclocked: that session is the bad input on which the count is seen to fail. A session file that
is missing, cut short or without its counts fails."""

import re
import sys


def counts(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise SystemExit(f"FAIL {path}: the session's output is cut short")
    found = {}
    for line in lines:
        match = re.match(r"^count (\w+) (\d+)$", line)
        if match:
            found[match.group(1)] = int(match.group(2))
    for name in ("register_clock_pins", "unclocked_register_clock_pins", "unconstrained_endpoints"):
        if name not in found:
            raise SystemExit(f"FAIL {path}: no count {name}")
    return found


def main():
    failures = 0
    for argument in sys.argv[1:]:
        kind, path = argument.split("=", 1)
        found = counts(path)
        unclocked, unconstrained = found["unclocked_register_clock_pins"], found["unconstrained_endpoints"]
        if kind == "timed":
            good = unclocked == 0 and unconstrained == 0
            expected = "no unclocked register and no unconstrained endpoint"
        else:
            good = unclocked == found["register_clock_pins"] == 1
            expected = "the register unclocked (the count fails on this input)"
        print(f"{'pass' if good else 'FAIL'} {path}: {unclocked} unclocked register clock pins, "
              f"{unconstrained} unconstrained endpoints; expected {expected}")
        failures += not good
    if failures or len(sys.argv) < 2:
        print("CLOCK GATE CASE FAIL")
        return 1
    print("CLOCK GATE CASE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
