#!/usr/bin/env python3
"""Cells and registers of each unit of a synthesized netlist.

A cell's unit is its instance path cut to the given depth. In a flat netlist that path is the
part of the cell's name before the last dot, so gates that synthesis left without a name fall
outside every unit and are counted on a row of their own.
"""

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.\#=])
""", re.X | re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign")
UNNAMED = re.compile(r"^_\d+_$")
INDEX = re.compile(r"(_\d+$|\[\d+\])")
NO_PATH = "(top level, named)"
NO_NAME = "(unnamed)"


class Failed(Exception):
    pass


def tokens(path, text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            excerpt = text[position:position + 60].split("\n", 1)[0]
            raise Failed("%s:%d: cannot read '%s'" % (path, line, excerpt))
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            yield kind, match.group(), line
        line += match.group().count("\n")
        position = match.end()


def statements(path, text):
    statement = []
    for kind, value, line in tokens(path, text):
        if not statement and value == "endmodule":
            yield [(kind, value, line)]
        elif value == ";":
            yield statement
            statement = []
        else:
            statement.append((kind, value, line))
    if statement:
        raise Failed("%s:%d: statement without its ';'" % (path, statement[0][2]))


def skip_group(statement, start):
    depth = 0
    for index in range(start, len(statement)):
        if statement[index][1] == "(":
            depth += 1
        elif statement[index][1] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return None


def instance(statement):
    kinds = [kind for kind, _, _ in statement]
    words = [value for _, value, _ in statement]
    if kinds[0] not in ("name", "escaped"):
        return None
    position = 1
    if len(words) > 1 and words[1] == "#":
        position = skip_group(statement, 2)
        if position is None:
            return None
    if position >= len(words) or kinds[position] not in ("name", "escaped"):
        return None
    name = words[position]
    if position + 1 >= len(words) or words[position + 1] != "(":
        return None
    if skip_group(statement, position + 1) != len(words):
        return None
    return words[0].lstrip("\\"), name.lstrip("\\")


def read_netlist(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Failed("cannot read %s (%s)" % (path, error.strerror))

    modules = {}
    current = None
    for statement in statements(path, text):
        if not statement:
            continue
        head, line = statement[0][1], statement[0][2]
        if head == "module":
            if current is not None:
                raise Failed("%s:%d: module inside module %s" % (path, line, current))
            if len(statement) < 2 or statement[1][0] not in ("name", "escaped"):
                raise Failed("%s:%d: module without a name" % (path, line))
            current = statement[1][1].lstrip("\\")
            modules[current] = []
        elif head == "endmodule":
            if current is None:
                raise Failed("%s:%d: endmodule without module" % (path, line))
            current = None
        elif current is None:
            raise Failed("%s:%d: statement outside a module" % (path, line))
        elif head in DECLARATIONS:
            continue
        else:
            cell = instance(statement)
            if cell is None:
                excerpt = " ".join(value for _, value, _ in statement)[:60]
                raise Failed("%s:%d: cannot read statement '%s'" % (path, line, excerpt))
            modules[current].append(cell)
    if current is not None:
        raise Failed("%s: module %s has no endmodule" % (path, current))
    return modules


def leaves(modules, module, path, stack=()):
    if module in stack:
        raise Failed("module %s instantiates itself" % module)
    for master, name in modules[module]:
        if master in modules:
            yield from leaves(modules, master, path + [name], stack + (module,))
        else:
            yield master, path, name


def unit_of(path, name, depth, merge):
    full = ".".join(path + [name.split("$", 1)[0]])
    parts = full.split(".")[:-1]
    if not parts:
        return NO_NAME if UNNAMED.match(name) else NO_PATH
    parts = parts[:depth]
    if merge:
        parts = [INDEX.sub(lambda match: "_*" if match.group().startswith("_") else "[*]", part) for part in parts]
    return ".".join(parts)


def count(arguments):
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise Failed("%s holds no module %s" % (arguments.netlist, arguments.top))

    cell = re.compile(arguments.cell_pattern)
    register = re.compile(arguments.register_pattern)
    gate = re.compile(arguments.clock_gate_pattern)
    units = collections.defaultdict(collections.Counter)
    copies = collections.defaultdict(set)
    blocks = collections.Counter()
    for master, path, name in leaves(modules, arguments.top, []):
        if not cell.search(master):
            blocks[master] += 1
            continue
        unit = unit_of(path, name, arguments.depth, arguments.merge_indexes)
        units[unit]["cells"] += 1
        units[unit]["registers"] += bool(register.search(master))
        units[unit]["clock gates"] += bool(gate.search(master))
        copies[unit].add(unit_of(path, name, arguments.depth, False))
    if not units:
        raise Failed("%s: no standard cell below %s" % (arguments.netlist, arguments.top))
    return units, copies, blocks


def report(units, copies, blocks):
    width = max(len(unit) for unit in units) + 2
    columns = ("cells", "registers", "clock gates")
    print("%-*s %9s %10s %10s %12s" % (width, "unit", "copies", *columns))
    ordered = sorted(unit for unit in units if not unit.startswith("("))
    ordered += sorted(unit for unit in units if unit.startswith("("))
    for unit in ordered:
        number = "-" if unit.startswith("(") else len(copies[unit])
        print("%-*s %9s %10d %10d %12d" % (width, unit, number, *(units[unit][column] for column in columns)))
    totals = [sum(units[unit][column] for unit in units) for column in columns]
    print("%-*s %9s %10d %10d %12d" % (width, "total", "", *totals))
    unnamed = units[NO_NAME]["cells"] if NO_NAME in units else 0
    print("unnamed share %.1f%% of %d cells" % (100.0 * unnamed / totals[0], totals[0]))
    for master in sorted(blocks):
        print("not counted: %d x %s" % (blocks[master], master))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--merge-indexes", action="store_true",
                        help="count u_lane_0 to u_lane_7 and g_x[0] to g_x[n] as one unit")
    parser.add_argument("--cell-pattern", default=r"_ASAP7_75t_[A-Z]+$")
    parser.add_argument("--register-pattern", default=r"^(DFF|SDF)")
    parser.add_argument("--clock-gate-pattern", default=r"^ICG")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    if arguments.depth < 1:
        parser.error("--depth must be at least 1")

    try:
        units, copies, blocks = count(arguments)
    except Failed as error:
        print("FAIL unit cells: %s" % error)
        return 1
    report(units, copies, blocks)
    return 0


if __name__ == "__main__":
    sys.exit(main())
