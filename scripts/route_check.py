#!/usr/bin/env python3
"""Router DRC count and slack of a level's routed layout, against the sign-off pending list.

Usage: route_check.py --level NAME --route ROUTE.json --final FINAL.json [--pending signoff/pending]
"""

import argparse
import fnmatch
import json
import math
import sys

DRC = "detailedroute__route__drc_errors"
SETUP = "finish__timing__setup__ws"
HOLD = "finish__timing__hold__ws"


class Failed(Exception):
    pass


def metrics(path, keys):
    try:
        with open(path) as source:
            data = json.load(source)
    except OSError as error:
        raise Failed("cannot read %s (%s)" % (path, error.strerror))
    except ValueError as error:
        raise Failed("%s is not JSON (%s)" % (path, error))
    values = {}
    for key in keys:
        if key not in data:
            raise Failed("%s has no %s" % (path, key))
        try:
            values[key] = float(data[key])
        except (TypeError, ValueError):
            raise Failed("%s: %s is '%s', not a number" % (path, key, data[key]))
        if math.isnan(values[key]):
            raise Failed("%s: %s is not a number" % (path, key))
    return values


def pending_keys(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except FileNotFoundError:
        return []
    except OSError as error:
        raise Failed("cannot read %s (%s)" % (path, error.strerror))
    keys = []
    for number, line in enumerate(lines, 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2:
            raise Failed("%s:%d: a row needs a key and a reason" % (path, number))
        keys.append(words[0])
    return keys


# a row covers a miss when it names the level and the sign-off check, with no item or an item of that kind
def listed(keys, level, check, kind):
    for key in keys:
        parts = key.split(":", 2)
        if len(parts) < 2 or parts[1] != check or not fnmatch.fnmatchcase(level, parts[0]):
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(kind, parts[2].split("/")[0]):
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--route", required=True, help="the detailed route stage's metrics")
    parser.add_argument("--final", required=True, help="the final report's metrics, on the routed layout")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        drc = metrics(args.route, [DRC])[DRC]
        slack = metrics(args.final, [SETUP, HOLD])
        keys = pending_keys(args.pending)
    except Failed as error:
        print("FAIL %s route: %s" % (args.level, error))
        return 1

    misses = []
    if drc > 0:
        misses.append(("routing", "rules", "%d router DRC violations" % drc))
    if slack[SETUP] < 0:
        misses.append(("slack", "setup", "setup WNS %.1f ps" % slack[SETUP]))
    if slack[HOLD] < 0:
        misses.append(("slack", "hold", "hold WNS %.1f ps" % slack[HOLD]))

    failed = 0
    for check, item, text in misses:
        key = listed(keys, args.level, check, item)
        if key:
            print("OPEN %s route: %s, listed as %s" % (args.level, text, key))
        else:
            print("FAIL %s route: %s, not listed in %s" % (args.level, text, args.pending))
            failed += 1
    if not misses:
        print("PASS %s route: %d router DRC violations, setup WNS %+.1f ps, hold WNS %+.1f ps"
              % (args.level, drc, slack[SETUP], slack[HOLD]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
