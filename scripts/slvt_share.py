#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of each level's layout.

Usage: slvt_share.py [--limit PCT] LEVEL=FILE ...
"""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
DEFAULT_LIMIT = 28.0
TILE = "rls_tile"


class Failed(Exception):
    pass


def def_instances(path):
    masters = []
    expected = None
    with open(path) as source:
        inside = False
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                expected = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise Failed("%s: cannot read component line '%s'" % (path, line.strip()))
                masters.append(words[2])
    if expected is None:
        raise Failed("%s has no COMPONENTS section" % path)
    if len(masters) != expected:
        raise Failed("%s: %d components read of %d declared" % (path, len(masters), expected))
    return masters


def netlist_instances(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\w+).*?\bendmodule", text, flags=re.S)
    if len(modules) != 1:
        raise Failed("%s holds %d modules, one flat module expected" % (path, len(modules)))
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, flags=re.S).group(1)
    masters = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\(", statement, flags=re.S)
        if not match:
            raise Failed("%s: cannot read statement '%s'" % (path, statement[:80]))
        masters.append(match.group(1))
    return masters


def count(path):
    try:
        masters = def_instances(path) if path.endswith(".def") else netlist_instances(path)
    except OSError as error:
        raise Failed("cannot read %s (%s)" % (path, error.strerror))
    # tap, filler and decap cells are left out, and macros and tiles are no standard cells
    flavours = collections.Counter()
    others = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not master.startswith(PHYSICAL):
            flavours[match.group(1)] += 1
        elif not match:
            others[master] += 1
    if not sum(flavours.values()):
        raise Failed("%s holds no standard cell" % path)
    return flavours, others


def line(verdict, name, flavours, limit):
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total
    return share, ("SLVT %s %s: %.1f%% SLVT (%d of %d cells; LVT %d, RVT %d; limit %.0f%%)"
                   % (verdict if share <= limit else "FAIL", name, share, flavours["SL"], total,
                      flavours["L"], flavours["R"], limit))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--limit", type=float, default=DEFAULT_LIMIT)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE")
    arguments = parser.parse_args()

    failed = False
    counts = {}
    for item in arguments.levels:
        name, _, path = item.partition("=")
        if not path:
            print("SLVT FAIL %s: no file given" % name)
            failed = True
            continue
        try:
            counts[name] = count(path)
        except Failed as error:
            print("SLVT FAIL %s: %s" % (name, error))
            failed = True
            continue
        share, text = line("PASS", name, counts[name][0], arguments.limit)
        print(text)
        failed |= share > arguments.limit

    # the whole block, with every tile instance counted
    tops = [name for name, (_, others) in counts.items() if others.get(TILE)]
    if TILE in counts and tops:
        top = tops[0]
        instances = counts[top][1][TILE]
        block = collections.Counter(counts[top][0])
        for flavour, number in counts[TILE][0].items():
            block[flavour] += instances * number
        share, text = line("PASS", "block (%s and %d tiles)" % (top, instances), block, arguments.limit)
        print(text)
        failed |= share > arguments.limit

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
