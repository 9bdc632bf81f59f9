#!/usr/bin/env python3
"""Manifest of the hand-off views, with a check of what each view must hold."""

import argparse
import collections
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

# text that each kind of view must contain, level being the design's name
CONTENT = {
    "gds": None,
    "lef": r"^MACRO {level}$",
    "liberty": r"^\s*cell \(\"?{level}\"?\)",
    "netlist": r"^module {level} ",
    "spef": r"^\*DESIGN \"{level}\"",
    "sdc": r"^create_clock ",
}


class Failure(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def contains(path, pattern):
    expression = re.compile(pattern.encode(), re.M)
    tail = b""
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            if expression.search(tail + block):
                return True
            tail = block[-4096:]
    return False


# Commands that a hand-off SDC may hold. Anything else, a file read or an environment variable above
# all, would need something besides the hand-off files and the kit to load.
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "concat", "create_clock", "create_generated_clock",
    "current_design", "delete_from_list", "get_cells", "get_clocks", "get_lib_cells", "get_nets", "get_pins",
    "get_ports", "list", "set", "set_case_analysis", "set_clock_groups", "set_clock_latency", "set_clock_transition",
    "set_clock_uncertainty", "set_disable_timing", "set_driving_cell", "set_false_path", "set_input_delay",
    "set_input_transition", "set_load", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_transition", "set_min_delay", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_timing_derate", "set_units",
}
READERS = {"source", "read_sdc", "open", "glob", "file", "exec", "read", "gets", "load", "include", "package"}


def check_sdc(path):
    """Fails a constraints view that reads a file, the environment or a procedure of another file."""
    lines = open(path).read().replace("\\\n", " ").splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if re.search(r"::env\b|\$env\(|\benv\(", text):
            raise Failure(f"{path} line {number}: reads an environment variable ('{text}')")
        bare = re.sub(r'"[^"]*"|\{[^{}]*\}', "{}", text)
        for word in [bare.split()[0]] + re.findall(r"\[\s*([^\s\]]+)", bare):
            if word in READERS:
                raise Failure(f"{path} line {number}: '{word}' reads a file or runs a command ('{text}')")
            if word not in SDC_COMMANDS:
                raise Failure(f"{path} line {number}: '{word}' is not an SDC command ('{text}')")


def check_signoff(level, report, config, written, rows, verdict_only):
    """The level's sign-off verdict, and the DEF written from the handed-off database against the one it read."""
    if not os.path.isfile(report):
        raise Failure(f"{level}: no sign-off report {report}")
    try:
        result = json.load(open(report))
        verdict = result["verdict"]
        inputs = result["inputs"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{level}: {report} unreadable ({error})")
    # the report's verdict PASS is the command's SIGNOFF PASS
    if verdict != "PASS" or result.get("not_run"):
        raise Failure(f"{level}: sign-off verdict {verdict} in {report}, not SIGNOFF PASS"
                      + (f" (not run: {', '.join(result['not_run'])})" if result.get("not_run") else ""))
    if verdict_only:
        return
    try:
        name = tomllib.load(open(config, "rb"))["files"]["def"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{level}: no [files] def in {config} ({error})")
    if name not in inputs:
        raise Failure(f"{level}: {report} names no input {name}")
    if not os.path.isfile(written):
        raise Failure(f"{level}: {written} is missing")
    if digest(written) != inputs[name]:
        raise Failure(f"{level}: the DEF of the handed-off database ({written}) is not the one that sign-off read "
                      f"({name}, {inputs[name][:12]})")
    rows.append([level, "signed_off_def", "-", name, os.path.getsize(written), inputs[name]])


def git(*words):
    try:
        result = subprocess.run(["git", *words], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"git {' '.join(words)} failed: {error}")
    return result.stdout.strip()


def edge(box, width, height):
    x1, y1, x2, y2 = box
    if y1 <= 0.001:
        return "south"
    if y2 >= height - 0.001:
        return "north"
    if x1 <= 0.001:
        return "west"
    if x2 >= width - 0.001:
        return "east"
    return "inside"


def read_abstract(path, level):
    """Signal pins by edge and layer, supply shapes by layer, obstructed layers."""
    text = open(path).read()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    if not re.search(rf"^MACRO {level}$", text, re.M) or not size:
        raise Failure(f"{path}: no MACRO {level} with a SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    signals = collections.Counter()
    supplies = collections.defaultdict(collections.Counter)
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, tuple(float(v) for v in found.groups())))
        if not shapes:
            raise Failure(f"{path}: pin {name} has no shape")
        use = re.search(r"USE (\S+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            for layer, _ in shapes:
                supplies[name][layer] += 1
        else:
            layer, box = shapes[0]
            signals[(edge(box, width, height), layer)] += 1
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    obstructed = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    return width, height, signals, supplies, obstructed


def check_abstract(path, level, top_obstruction, supply_layers, report):
    width, height, signals, supplies, obstructed = read_abstract(path, level)
    highest = int(top_obstruction[1:])
    metals = [layer for layer in obstructed if re.fullmatch(r"M\d+", layer)]
    wanted = [f"M{n}" for n in range(1, highest + 1)]
    report.append(f"{level} abstract {os.path.basename(path)}: {width} x {height} um")
    for (side, layer), count in sorted(signals.items()):
        report.append(f"  signal pins  {side:<6} {layer:<4} {count}")
    for name, layers in sorted(supplies.items()):
        shapes = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        report.append(f"  supply pin   {name:<6} {shapes}")
    report.append(f"  obstructions {' '.join(metals)}")
    if not signals:
        raise Failure(f"{path}: no signal pin")
    if "inside" in {side for side, _ in signals}:
        raise Failure(f"{path}: a signal pin lies off the outline's edges")
    if sorted(metals, key=lambda m: int(m[1:])) != wanted:
        raise Failure(f"{path}: obstructions on {' '.join(metals) or 'no layer'}, expected M1 to {top_obstruction}")
    for name in ("VDD", "VSS"):
        layers = set(supplies.get(name, {}))
        if layers != set(supply_layers):
            raise Failure(f"{path}: supply pin {name} on {' '.join(sorted(layers)) or 'no layer'}, "
                          f"expected {' '.join(supply_layers)}")


def check_layout(path, level, macro, count, report):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise Failure(f"{path}: the layout cannot be read ({error})")
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise Failure(f"{path}: top cells {tops}, expected {level}")
    top = layout.cell(level)
    box = top.dbbox()
    report.append(f"{level} layout {os.path.basename(path)}: top cell {level}, {box.width():.3f} x {box.height():.3f} um")
    if not macro:
        return
    cell = layout.cell(macro)
    if cell is None:
        raise Failure(f"{path}: no cell {macro}")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == macro)
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    report.append(f"  {macro}: {placed} instances, {shapes} shapes of its own, {cell.child_instances()} cell instances")
    if placed != count:
        raise Failure(f"{path}: {placed} instances of {macro}, expected {count}")
    if shapes == 0 or cell.child_instances() == 0:
        raise Failure(f"{path}: {macro} is not merged (an empty cell)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", help="hand-off folder that the views are listed from")
    parser.add_argument("--run", help="name of the run that made the views")
    parser.add_argument("--view", nargs=4, action="append", default=[], metavar=("LEVEL", "KIND", "TAG", "PATH"),
                        help="an expected view, TAG its corner or mode or '-'")
    parser.add_argument("--abstract", nargs=3, action="append", default=[], metavar=("LEVEL", "TOP", "SUPPLY"),
                        help="obstructions from M1 to TOP and supply pins on the comma-separated layers")
    parser.add_argument("--layout", nargs=3, action="append", default=[], metavar=("LEVEL", "MACRO", "COUNT"),
                        help="GDS whose top cell is LEVEL with COUNT merged instances of MACRO ('-' 0 for none)")
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("FILE", "FILE"),
                        help="two files that must be equal byte for byte")
    parser.add_argument("--signoff", nargs=4, action="append", default=[], metavar=("LEVEL", "REPORT", "CONFIG", "DEF"),
                        help="sign-off's report.json and configuration of a level, and the DEF written from its handed-off database")
    parser.add_argument("--parasitics", nargs=3, action="append", default=[], metavar=("LEVEL", "KIND", "TEXT"),
                        help="the extraction that a level's views of a kind rest on")
    parser.add_argument("--verdict-only", action="store_true",
                        help="check only that every level given by --signoff has passed sign-off")
    parser.add_argument("--out", help="manifest CSV")
    parser.add_argument("--report", help="abstract and layout summary")
    args = parser.parse_args()
    if args.verdict_only and not args.signoff:
        parser.error("--verdict-only needs a level given by --signoff")
    if not args.verdict_only and not (args.folder and args.run and args.out):
        parser.error("--folder, --run and --out are needed unless --verdict-only")

    report = []
    try:
        if args.verdict_only:
            for level, verdict_report, config, written in args.signoff:
                check_signoff(level, verdict_report, config, written, [], True)
                print(f"{level}: SIGNOFF PASS in {verdict_report}")
            return 0
        described = git("describe", "--always", "--dirty")
        head = git("rev-parse", "HEAD")
        rows = []
        views = {}
        for level, kind, tag, path in args.view:
            if kind not in CONTENT:
                raise Failure(f"{path}: unknown kind {kind}")
            if not os.path.isfile(path):
                raise Failure(f"{path}: missing {level} {kind} {tag}")
            size = os.path.getsize(path)
            if size == 0:
                raise Failure(f"{path}: empty {level} {kind} {tag}")
            if CONTENT[kind] and not contains(path, CONTENT[kind].format(level=level)):
                raise Failure(f"{path}: no '{CONTENT[kind].format(level=level)}' in the {kind} of {level}")
            if kind == "sdc":
                check_sdc(path)
            views[(level, kind)] = path
            name = os.path.relpath(path, args.folder)
            rows.append([level, kind, tag, name, size, digest(path)])
        for level, verdict_report, config, written in args.signoff:
            check_signoff(level, verdict_report, config, written, rows, False)
        extractions = {(level, kind): text for level, kind, text in args.parasitics}
        for row in rows:
            if row[1] in ("liberty", "spef") and (row[0], row[1]) not in extractions:
                raise Failure(f"no extraction given for the {row[1]} views of {row[0]}")
            row += [extractions.get((row[0], row[1]), "-"), args.run, described, head]
        for level, top, supply in args.abstract:
            if (level, "lef") not in views:
                raise Failure(f"no abstract of {level} listed")
            check_abstract(views[(level, "lef")], level, top, supply.split(","), report)
        for level, macro, count in args.layout:
            if (level, "gds") not in views:
                raise Failure(f"no layout of {level} listed")
            check_layout(views[(level, "gds")], level, None if macro == "-" else macro, int(count), report)
        for first, second in args.same:
            if not os.path.isfile(first) or not os.path.isfile(second):
                raise Failure(f"{first if not os.path.isfile(first) else second}: missing")
            if digest(first) != digest(second):
                raise Failure(f"{first} differs from {second}, which the top was built and signed off with")
            report.append(f"same: {first} and {second}")
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        return 1

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "kind", "corner_or_mode", "file", "bytes", "sha256", "parasitics", "run", "describe",
                         "commit"])
        writer.writerows(rows)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    for row in rows:
        if row[1] == "signed_off_def":
            print(f"{row[0]}: SIGNOFF PASS on {row[3]} ({row[5][:12]}), the DEF of the handed-off database")
    print(f"manifest: {len(rows)} views of run {args.run} at {described}, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
