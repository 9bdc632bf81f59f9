#!/usr/bin/env python3
"""Power of a level by group and by unit, from timer sessions on the sign-off layout."""

import argparse
import collections
import gzip
import json
import math
import re
import sys
import tomllib

ACTIVITY = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<density>\S+) (?P<duty>\S+)\}$')
ESCAPE = re.compile(r"\\(.)")


class Failed(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failed("%s: '%s' is not a number" % (where, text))
    if math.isnan(value):
        raise Failed("%s: '%s' is not a number" % (where, text))
    return value


# activity of the sign-off run, as pin, transitions a nanosecond and duty
def convert_activity(args):
    rows = []
    applier = False
    with open(args.activity) as source:
        for count, line in enumerate(source, 1):
            line = line.rstrip("\n")
            where = "%s:%d" % (args.activity, count)
            match = ACTIVITY.match(line)
            if match and not applier:
                name = ESCAPE.sub(r"\1", match.group("name"))
                density = number(match.group("density"), where) * 1e-9
                duty = number(match.group("duty"), where)
                if density < 0 or not 0 <= duty <= 1:
                    raise Failed("%s: activity %s out of range" % (where, match.group(0)))
                rows.append((name, density, duty))
            elif line.startswith("foreach ") and rows:
                applier = True
            elif not applier:
                raise Failed("%s: cannot read '%s'" % (where, line[:80]))
    if not rows:
        raise Failed("%s: no activity" % args.activity)
    with open(args.out, "w") as target:
        for name, density, duty in rows:
            target.write("%s\t%.9g\t%.9g\n" % (name, density, duty))
    print("activity: %d pins from %s" % (len(rows), args.activity))


REPORT_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{([^{}]*)")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
PORT = "(output port)"
LEAF = ("FILLER", "DECAP", "TAPCELL", "TAP_", "PHY_")

TILE_UNITS = [
    ("factor file", ["u_factor_file."]),
    ("rotator 0", ["g_rotator[0]."]),
    ("rotator 1", ["g_rotator[1]."]),
    ("boundary unit", ["u_boundary."]),
    ("sequencer", ["u_sequencer."]),
    ("conditioning", ["u_condition."]),
    ("sample path", ["u_sample_in.", "word_data", "word_first", "word_valid"]),
    ("tap path", ["u_tap_update.", "u_tap_out."]),
    ("port registers", ["init_in", "lambda_in", "reset_n", "restart_in", "snap_"]),
]
TOP_UNITS = [
    ("capture writers", ["u_lane_*.u_capture."]),
    ("frame schedulers", ["u_lane_*.u_sched."]),
    ("lane control", ["u_lane_*.u_ctl.", "u_lane_*.lane_rst_n"]),
    ("tap return", ["u_lane_*.u_tap_return."]),
    ("snapshot engine", ["u_snapshot."]),
    ("AXI slave", ["u_axi_slave."]),
    ("register file", ["u_regs."]),
    ("SRAM window", ["u_window."]),
    ("reset tree", ["u_reset_tree."]),
    ("capture SRAMs", ["u_cap_ram_*"]),
    ("snapshot SRAMs", ["u_snap_ram_*"]),
    ("buffers to tile inputs", ["u_tile_*"]),
]
LEVELS = {"rls_tile": TILE_UNITS, "rls_solver": TOP_UNITS}
CLOCK_TREE_UNIT = {"rls_tile": None, "rls_solver": "clock tree to tiles and SRAMs"}


def plain(name):
    return name.replace("\\", "")


def read_power_report(path):
    rows = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if len(lines) < 4 or "Internal" not in lines[0]:
        raise Failed("%s: not an instance power report" % path)
    for count, line in enumerate(lines[3:], 4):
        match = REPORT_ROW.match(line)
        if not match:
            raise Failed("%s:%d: cannot read '%s'" % (path, count, line[:80]))
        where = "%s:%d" % (path, count)
        values = [number(match.group(index), where) for index in range(1, 5)]
        rows[plain(match.group(5))] = values
    if not rows:
        raise Failed("%s: no instances" % path)
    return rows


def read_total(path):
    with open(path) as report:
        for line in report:
            if line.startswith("Total"):
                return [number(value, path) for value in line.split()[1:5]]
    raise Failed("%s: no Total line" % path)


def read_pairs(path, columns):
    rows = []
    with open(path) as table:
        for count, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                raise Failed("%s:%d: %d fields, expected %d" % (path, count, len(fields), columns))
            rows.append([plain(field) for field in fields])
    return rows


def read_activity(path):
    activity = {}
    with open(path) as table:
        for count, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Failed("%s:%d: cannot read '%s'" % (path, count, line[:80]))
            activity[fields[0]] = (number(fields[1], path), number(fields[2], path))
    return activity


def read_outputs(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        cells = list(LIBERTY_CELL.finditer(text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            pins = outputs.setdefault(cell.group(1), set())
            for pin in LIBERTY_PIN.finditer(text, cell.end(), end):
                direction = DIRECTION.search(pin.group(2))
                if direction and direction.group(1) == "output":
                    pins.add(pin.group(1))
    if not outputs:
        raise Failed("no cells in %s" % " ".join(paths))
    return outputs


def read_netlist(path, outputs):
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    with open(path) as netlist:
        text = netlist.read()
    ports = set()
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.match(r"output\s+(?:\[\d+:\d+\]\s*)?(.+)$", statement, re.S)
        if declaration:
            ports.update(plain(name.strip()) for name in declaration.group(1).split(","))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        kind, name = match.group(1), plain(match.group(2))
        if kind not in outputs:
            raise Failed("%s: instance %s of %s, which no library holds" % (path, name, kind))
        cells[name] = kind
        for pin, connected in CONNECTION.findall(statement[match.end():]):
            for net in connected.strip("{}").split(","):
                net = plain(net.strip())
                if not net or net.startswith(("1'b", "1'h")):
                    continue
                if pin in outputs[kind]:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    if not cells:
        raise Failed("%s: no instances" % path)
    for net in drivers:
        if re.sub(r"\[\d+\]$", "", net) in ports:
            loads[net].append((PORT, None))
    return cells, drivers, loads


def unit_of(name, units):
    for label, patterns in units:
        for pattern in patterns:
            if re.match(re.escape(pattern).replace(r"\*", r"[^.]*"), name):
                return label
    return None


# unnamed logic goes to the units of the registers and macros it feeds, by share of fanout
def spread(cells, drivers, loads, fixed):
    fanout = collections.defaultdict(list)
    for net, driver in drivers.items():
        for load, _ in loads.get(net, []):
            fanout[driver].append(load)
    shares = {}

    def resolve(start):
        stack = [(start, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in shares:
                continue
            if cell in fixed:
                shares[cell] = {fixed[cell]: 1.0}
                continue
            pending = [load for load in fanout[cell] if load not in shares and load not in fixed]
            if not expanded and pending:
                stack.append((cell, True))
                stack.extend((load, False) for load in pending if load != cell)
                continue
            total = collections.Counter()
            for load in fanout[cell]:
                if load in fixed:
                    total[fixed[load]] += 1.0
                else:
                    for unit, share in shares.get(load, {}).items():
                        total[unit] += share
            weight = sum(total.values())
            shares[cell] = {unit: share / weight for unit, share in total.items()} if weight else {"(no load)": 1.0}

    for cell in cells:
        resolve(cell)
    return shares


def breakdown(args):
    units = LEVELS[args.level]
    power = read_power_report(args.session + "/instances.txt")
    slow = read_power_report(args.slow + "/instances.txt")
    clocking = read_power_report(args.session + "/registers_clock_only.txt")
    total = read_total(args.session + "/total.txt")
    gates = read_pairs(args.session + "/clock_gates.tsv", 2)
    tree = read_pairs(args.session + "/clock_tree.tsv", 4)
    activity = read_activity(args.activity)
    outputs = read_outputs(args.libs)
    cells, drivers, loads = read_netlist(args.netlist, outputs)
    missing = [name for name in cells if name not in power]
    if missing:
        raise Failed("%d instances of the netlist have no power row, first %s" % (len(missing), missing[0]))

    macros = {name for name, kind in cells.items() if kind in args.macro}
    registers = set(clocking) - macros
    gated = {register for _, register in gates}
    icgs = {gate for gate, _ in gates}
    tree_cells = {driver for driver, _, _, _ in tree} - icgs

    # units of named cells, then of the rest by fanout
    fixed = {PORT: "output port buffers"}
    for name in cells:
        if name in tree_cells:
            continue
        unit = unit_of(name, units)
        if unit:
            fixed[name] = unit
    unnamed_registers = [name for name in registers if name not in fixed]
    if unnamed_registers:
        raise Failed("%d registers in no unit, first %s" % (len(unnamed_registers), unnamed_registers[0]))
    shares = spread([name for name in cells if name not in fixed and name not in tree_cells],
                    drivers, loads, fixed)

    # clock tree cells go to the units of the sinks they reach
    sink_unit = {}
    for driver, kind, sink, pin in tree:
        if driver in icgs:
            continue
        unit = fixed.get(sink, "(unmapped)")
        if args.level == "rls_solver" and unit in ("capture SRAMs", "snapshot SRAMs", "buffers to tile inputs"):
            unit = CLOCK_TREE_UNIT[args.level]
        sink_unit.setdefault(driver, collections.Counter())[unit] += 1
    branches = collections.Counter()
    for driver, counter in sink_unit.items():
        weight = sum(counter.values())
        shares[driver] = {unit: count / weight for unit, count in counter.items()}
        internal, switching, leakage, _ = power[driver]
        if len(counter) == 1:
            branches["only to %s" % next(iter(counter)).replace("clock tree to ", "")] += internal + switching + leakage
        else:
            branches["shared by several units"] += internal + switching + leakage

    groups = collections.OrderedDict((key, [0.0, 0.0]) for key in
                                     ("clock tree", "clock gates", "register clocking", "register data",
                                      "combinational", "macros", "leakage"))
    table = collections.defaultdict(lambda: collections.Counter())
    for name, kind in cells.items():
        internal, switching, leakage, _ = power[name]
        dynamic = internal + switching
        slow_leakage = slow[name][2]
        if kind.startswith(LEAF) and dynamic == 0 and leakage == 0:
            continue
        if name in tree_cells:
            parts = {"clock tree": dynamic}
        elif name in icgs:
            parts = {"clock gates": dynamic}
        elif name in registers:
            clock = clocking[name][0] + clocking[name][1]
            parts = {"register clocking": clock, "register data": dynamic - clock}
        elif name in macros:
            parts = {"macros": dynamic}
        else:
            parts = {"combinational": dynamic}
        parts["leakage"] = leakage
        parts["slow leakage"] = slow_leakage
        for group, value in parts.items():
            if group in groups:
                groups[group][0] += value
        groups["leakage"][1] += slow_leakage
        owner = {fixed[name]: 1.0} if name in fixed else shares[name]
        for unit, share in owner.items():
            for group, value in parts.items():
                table[unit][group] += value * share
            table[unit]["total"] += (dynamic + leakage) * share

    # registers, gated share and load rate
    for name in registers:
        unit = fixed[name]
        table[unit]["registers"] += 1
        table[unit]["gated"] += name in gated
        toggles = None
        for pin in ("QN", "Q"):
            if name + "." + pin in activity:
                toggles = activity[name + "." + pin][0] * args.period
                break
        if toggles is None:
            raise Failed("register %s has no output activity" % name)
        table[unit]["loads"] += toggles

    summed = sum(value[0] for value in groups.values())
    result = {
        "level": args.level,
        "session_total_mw": total[3] * 1e3,
        "cells_total_mw": summed * 1e3,
        "groups_mw": {key: [value[0] * 1e3, value[1] * 1e3] for key, value in groups.items()},
        "registers": len(registers),
        "gated": len(gated),
        "clock_gates": len(icgs),
        "units": {},
        "clock_branches_mw": {key: value * 1e3 for key, value in branches.most_common()},
        "sram_clock_mw": {name.split(".")[0]: (power[name][0] + power[name][1]) * 1e3
                          for name in macros if cells[name] == "fakeram_256x64"},
    }
    for unit, values in sorted(table.items(), key=lambda item: -item[1]["total"]):
        row = {key: (value * 1e3 if key not in ("registers", "gated", "loads") else value)
               for key, value in values.items()}
        if values["registers"]:
            row["gated_share"] = values["gated"] / values["registers"]
            row["load_rate"] = values["loads"] / values["registers"]
        result["units"][unit] = row
    if abs(result["cells_total_mw"] - result["session_total_mw"]) > 0.001 * result["session_total_mw"]:
        raise Failed("groups add up to %.3f mW against the session's %.3f mW"
                     % (result["cells_total_mw"], result["session_total_mw"]))
    with open(args.out, "w") as target:
        json.dump(result, target, indent=1)
    print("%s: %.3f mW in the session, %.3f mW over the groups, %d registers, %d behind a clock gate"
          % (args.level, result["session_total_mw"], result["cells_total_mw"], len(registers), len(gated)))


LIBERTY_VALUES = re.compile(r"(rise_power|fall_power)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"")


def pin_block(text, pin):
    start = re.search(r"\b(?:pin|bus)\s*\(\s*%s\s*\)\s*\{" % re.escape(pin), text)
    if not start:
        raise Failed("the SRAM view has no pin %s" % pin)
    depth = 0
    for index in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start.end():index]
    raise Failed("pin %s of the SRAM view does not close" % pin)


def pin_energy(text, pin):
    values = [float(value.split(",")[0]) for _, value in LIBERTY_VALUES.findall(pin_block(text, pin))]
    if not values:
        raise Failed("pin %s of the SRAM view has no internal power" % pin)
    return max(values)


# SRAM enables, writes and the charges of the view
def sram_accesses(args):
    with open(args.liberty) as view:
        text = view.read()
    leakage = re.search(r"(?<!\w)cell_leakage_power\s*:\s*([\d.]+)", text)
    unit = re.search(r"leakage_power_unit\s*:\s*\"1uW\"", text)
    if not leakage or not unit:
        raise Failed("%s: no cell leakage in uW" % args.liberty)
    with open(args.report) as report:
        window_ns = json.load(report)["figures"]["workload_ns"]
    with open(args.limits, "rb") as limits:
        added_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {}).get("fakeram_256x64", 0.0)
    activity = read_activity(args.activity)
    cycles = window_ns / args.period
    clock_pj = pin_energy(text, "clk")
    result = {
        "window_ns": window_ns,
        "cycles": cycles,
        "clock_edge_pj": clock_pj,
        "cycle_clocked_pj": 2 * clock_pj,
        "input_transition_pj": {pin: pin_energy(text, pin) for pin in ("ce_in", "we_in", "addr_in", "wd_in")},
        "leakage_uw": float(leakage.group(1)),
        "cycle_idle_pj": float(leakage.group(1)) * 1e-6 * args.period * 1e-9 * 1e12,
        "signoff_added_mw": added_mw,
        "srams": {},
    }
    for instance in args.instances:
        pins = {}
        for pin in ("clk", "ce_in", "we_in"):
            name = "%s.u_ram.%s" % (instance, pin)
            if name not in activity:
                raise Failed("no activity for %s" % name)
            pins[pin] = activity[name]
        clocked = pins["clk"][0] * window_ns / 2
        enabled = pins["ce_in"][1] * cycles
        written = pins["we_in"][1] * cycles
        result["srams"][instance] = {
            "clocked": clocked,
            "enabled": enabled,
            "written": written,
            "read": enabled - written,
            "enable_pulses": pins["ce_in"][0] * window_ns / 2,
        }
    with open(args.out, "w") as target:
        json.dump(result, target, indent=1)
    for instance, row in result["srams"].items():
        print("%s: clocked %.0f, enabled %.0f, read %.0f, written %.0f of %.0f cycles"
              % (instance, row["clocked"], row["enabled"], row["read"], row["written"], cycles))


GROUP_ROWS = [
    ("clock tree", "Clock tree buffers and inverters"),
    ("clock gates", "Clock gates"),
    ("register clocking", "Register clock pins and internal clocking"),
    ("register data", "Register data (new values and their nets)"),
    ("combinational", "Combinational logic"),
    ("macros", "SRAMs (their view)"),
]


def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return "\n".join(lines) + "\n"


def group_table(level, report, extra):
    total = report["figures"]["power_mw"]
    rows = []
    for key, label in GROUP_ROWS:
        value = level["groups_mw"][key][0]
        if value:
            rows.append([label, "%.2f" % value, "%.1f" % (100 * value / total)])
    leakage, slow = level["groups_mw"]["leakage"]
    rows.append(["Leakage at TT", "%.3f" % leakage, "%.1f" % (100 * leakage / total)])
    for label, value in extra:
        rows.append([label, "%.2f" % value, "%.1f" % (100 * value / total)])
    summed = level["cells_total_mw"] + sum(value for _, value in extra)
    rows.append(["Total (sign-off %.2f mW)" % total, "%.2f" % summed, "%.1f" % (100 * summed / total)])
    rows.append(["Leakage at SS (not in the total)", "%.3f" % slow, ""])
    return list_table("", ["Group", "mW", "%"], rows)


def unit_table(level):
    rows = []
    for unit, row in level["units"].items():
        registers = int(row.get("registers", 0))
        if not registers and row["total"] < 0.0005 and row.get("slow leakage", 0) < 0.0005:
            continue
        rows.append([
            unit, str(registers),
            "%.0f" % (100 * row["gated_share"]) if registers else "",
            "%.1f" % (100 * row["load_rate"]) if registers else "",
            "%.2f" % (row.get("clock tree", 0) + row.get("clock gates", 0)),
            "%.2f" % row.get("register clocking", 0),
            "%.2f" % row.get("register data", 0),
            "%.2f" % (row.get("combinational", 0) + row.get("macros", 0)),
            "%.3f" % row.get("leakage", 0),
            "%.2f" % row["total"],
            "%.3f" % row.get("slow leakage", 0),
        ])
    header = ["Unit", "Registers", "Gated %", "Loads %", "Clock tree", "Register clocking", "Register data",
              "Logic", "Leakage TT", "Total", "Leakage SS"]
    return list_table("", header, rows)


def sram_table(srams):
    rows = []
    for instance, row in srams["srams"].items():
        rows.append([instance, "%.0f" % row["clocked"], "%.0f" % row["enabled"], "%.0f" % row["read"],
                     "%.0f" % row["written"], "%.1f" % (100 * row["enabled"] / srams["cycles"])])
    return list_table("", ["SRAM", "Clocked", "Enabled", "Read", "Written", "Enabled %"], rows)


def charge_table(srams):
    pins = srams["input_transition_pj"]
    pin_text = ", ".join("%.3f pJ a transition of %s" % (value, pin) for pin, value in pins.items())
    rows = [
        ["Enabled (read or write)", "%.3f pJ and %s" % (srams["cycle_clocked_pj"], pin_text)],
        ["Clocked, not enabled", "%.3f pJ" % srams["cycle_clocked_pj"]],
        ["Idle (clock stopped)", "%.3f pJ of leakage (%.1f uW)" % (srams["cycle_idle_pj"], srams["leakage_uw"])],
    ]
    return list_table("", ["Cycle", "Charge in the view"], rows)


def branch_table(level):
    rows = [[branch, "%.3f" % value] for branch, value in level["clock_branches_mw"].items()]
    return list_table("", ["Clock tree cells", "mW"], rows)


# clocking that a gate could save if it opened only in the cycles in which its registers load
def gating_bound(level):
    return {unit: row["register clocking"] * (1 - row["load_rate"])
            for unit, row in level["units"].items() if row.get("registers") and row["gated_share"] < 0.5}


def bound_table(tile, top, srams, sram_mw):
    rows = []
    tile_bound = gating_bound(tile)
    for unit, value in sorted(tile_bound.items(), key=lambda item: -item[1]):
        rows.append(["tile, %s" % unit, "%.3f" % value, "%.2f" % (8 * value)])
    rows.append(["tile, all ungated units", "%.3f" % sum(tile_bound.values()), "%.2f" % (8 * sum(tile_bound.values()))])
    top_bound = sum(gating_bound(top).values())
    rows.append(["top, all registers", "%.3f" % top_bound, "%.2f" % top_bound])
    saved = sum(sram_mw[name] * (1 - row["enabled"] / srams["cycles"]) for name, row in srams["srams"].items())
    rows.append(["SRAM clocks gated by chip enable", "", "%.2f" % saved])
    return list_table("", ["Clocking saved at most", "mW a level", "mW in the block"], rows)


def write_tables(args):
    with open(args.tile) as source:
        tile = json.load(source)
    with open(args.top) as source:
        top = json.load(source)
    with open(args.srams) as source:
        srams = json.load(source)
    with open(args.tile_report) as source:
        tile_report = json.load(source)
    with open(args.top_report) as source:
        top_report = json.load(source)
    tile_mw = tile_report["figures"]["power_mw"]
    count = len(srams["srams"])
    extra = [("Tiles (8 at %.2f mW, their own run)" % tile_mw, 8 * tile_mw),
             ("SRAM figure added by sign-off (%d at %.1f mW)" % (count, srams["signoff_added_mw"]),
              count * srams["signoff_added_mw"])]
    text = ["Tile groups", "", group_table(tile, tile_report, []), "Tile units", "", unit_table(tile),
            "Tile clock tree", "", branch_table(tile),
            "Top groups", "", group_table(top, top_report, extra), "Top units", "", unit_table(top),
            "Top clock tree", "", branch_table(top),
            "SRAM cycles in %.0f cycles" % srams["cycles"], "", sram_table(srams),
            "SRAM charges", "", charge_table(srams),
            "Gating bounds", "", bound_table(tile, top, srams, top["sram_clock_mw"])]
    with open(args.out, "w") as target:
        target.write("\n".join(text))
    print("tables: %s" % args.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    activity = commands.add_parser("activity")
    activity.add_argument("--activity", required=True)
    activity.add_argument("--out", required=True)
    level = commands.add_parser("breakdown")
    level.add_argument("--level", required=True, choices=sorted(LEVELS))
    level.add_argument("--session", required=True)
    level.add_argument("--slow", required=True)
    level.add_argument("--activity", required=True)
    level.add_argument("--netlist", required=True)
    level.add_argument("--libs", nargs="+", required=True)
    level.add_argument("--macro", nargs="*", default=[])
    level.add_argument("--period", type=float, required=True)
    level.add_argument("--out", required=True)
    memory = commands.add_parser("sram")
    memory.add_argument("--activity", required=True)
    memory.add_argument("--liberty", required=True)
    memory.add_argument("--report", required=True)
    memory.add_argument("--limits", required=True)
    memory.add_argument("--period", type=float, required=True)
    memory.add_argument("--instances", nargs="+", required=True)
    memory.add_argument("--out", required=True)
    tables = commands.add_parser("table")
    for option in ("--tile", "--top", "--srams", "--tile-report", "--top-report", "--out"):
        tables.add_argument(option, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "activity":
            convert_activity(arguments)
        elif arguments.command == "sram":
            sram_accesses(arguments)
        elif arguments.command == "table":
            write_tables(arguments)
        elif arguments.command == "breakdown":
            breakdown(arguments)
    except (Failed, OSError, KeyError, ValueError) as error:
        print("power breakdown: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
