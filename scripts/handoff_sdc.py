#!/usr/bin/env python3
"""Hand-off constraints that load on their own, and the check of their port timing."""

import argparse
import csv
import os
import re
import sys

HELPER = "/opt/signoff/sdc.tcl"
CORNERS = ("SS", "TT", "FF")
CHECKED_CORNERS = ("SS", "FF")
TOLERANCE_PS = 0.5

# Port groups that no path reaches in a mode, with the reason, as (level, mode, group, side).
# Every other group and side must be timed in both sessions.
UNTIMED = {
    **{("rls_solver", mode, "scan_controls", side): "scan_en and scan_mode are held by case analysis"
       for mode in ("func", "capture") for side in ("setup", "hold")},
    **{("rls_tile", mode, "scan_en", side): "scan_en is held by case analysis"
       for mode in ("func", "capture") for side in ("setup", "hold")},
    # In shift mode scan_en is held at the scan flops' select pins, not at the port, and is timed to
    # the clock gates' test enables; scan_mode stays held.
    ("rls_solver", "func", "resets", "hold"): "the asynchronous resets have no hold check in the functional mode",
}


class Failure(Exception):
    pass


def read_summary(folder):
    """The session's summary as a dict; a summary without its end line is cut short."""
    path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing (the session failed or did not run)")
    found = {"mean": {}, "chosen": {}, "register": {}, "arrival": {}, "group": {}, "count": {}}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise Failure(f"{path}: the summary is cut short")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] in ("level", "corner", "sdc", "end"):
                found[words[0]] = words[1:]
            elif words[0] == "mean" and len(words) == 3:
                found["mean"][words[1]] = float(words[2])
            elif words[0] == "chosen" and len(words) == 3:
                found["chosen"][words[1]] = words[2]
            elif words[0] in ("register", "arrival") and len(words) == 5:
                found[words[0]].setdefault(words[1], {})[words[2]] = (float(words[3]), float(words[4]))
            elif words[0] == "count" and len(words) == 3:
                found["count"][words[1]] = int(words[2])
            elif words[0] == "group" and len(words) == 5:
                found["group"][(words[1], words[2])] = None if words[3] == "none" else float(words[3])
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path} line {number} unparsed: '{line}'")
    return found


def midway(arrival):
    return (arrival[0] + arrival[1]) / 2


def choose(sessions, clock):
    """The register nearest the mean at every corner together, as the mean-arrival procedure ranks
    them with several corners loaded: least worst distance of its midway arrival from the mean,
    ties by name. Each session's own pick must rank first at its corner alone, or the registers
    and arrivals read here are not those that the procedure measures."""
    offsets = {}
    for corner, session in sessions.items():
        if clock not in session["register"] or clock not in session["mean"] or clock not in session["chosen"]:
            raise Failure(f"{clock} {corner}: no registers, mean or chosen register in the session")
        registers = session["register"][clock]
        mean = session["mean"][clock]
        ours = sum(midway(arrival) for arrival in registers.values()) / len(registers)
        if abs(ours - mean) > 0.001:
            raise Failure(f"{clock} {corner}: mean arrival {ours:.4f} ps over {len(registers)} registers, "
                          f"{mean:.4f} ps in the procedure")
        chosen = session["chosen"][clock]
        best = min(abs(midway(arrival) - mean) for arrival in registers.values())
        if chosen not in registers or abs(abs(midway(registers[chosen]) - mean) - best) > 1e-5:
            raise Failure(f"{clock} {corner}: the procedure's register {chosen} is not the nearest to the mean here")
        for pin, arrival in registers.items():
            offsets.setdefault(pin, []).append(abs(midway(arrival) - mean))
    complete = [pin for pin, values in offsets.items() if len(values) == len(sessions)]
    if not complete:
        raise Failure(f"{clock}: no register is timed at every corner")
    pin = min(complete, key=lambda name: (max(offsets[name]), name))
    return pin, max(offsets[pin])


# writing the hand-off constraints

def drop_flow_comment(out, variable):
    """Removes the comment paragraph right above a conditional block that speaks of the layout flow's variable."""
    end = len(out)
    start = end
    while start > 0 and out[start - 1].lstrip().startswith("#"):
        start -= 1
    paragraph = out[start:end]
    mention = next((offset for offset, line in enumerate(paragraph) if variable in line), None)
    if mention is not None:
        del out[start + mention:end]


def write(args):
    singles = dict(entry.split("=", 1) for entry in args.single)
    if not singles or set(singles) - set(CORNERS):
        raise Failure(f"sessions given for {' '.join(sorted(singles))}, expected some of {' '.join(CORNERS)}")
    sessions = {corner: read_summary(folder) for corner, folder in singles.items()}
    clocks = sorted(set().union(*(session["mean"] for session in sessions.values())))
    if not clocks:
        raise Failure(f"{args.project}: no clock is asked for its mean arrival")
    pins = {}
    for clock in clocks:
        pins[clock], offset = choose(sessions, clock)
        print(f"{args.level} {args.mode} {clock}: {pins[clock]}, at most {offset:.3f} ps from the mean at "
              + ", ".join(sorted(singles)))

    text = open(args.project).read()
    body = derive_text(text, pins, args.project)
    corners = " and ".join(sorted(singles))
    header = (f"# {args.level} in mode {args.mode} at {corners}, from {args.project} by scripts/handoff_sdc.py\n"
              f"# Each port delay counts from the register nearest the mean clock arrival at {corners},\n"
              f"# on the signed-off layout and its sign-off parasitics, as in sign-off's session of that corner.\n\n")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".partial", "w") as handle:
        handle.write(header + body)
    os.replace(args.out + ".partial", args.out)
    return 0


# The file is the project's text with the helper's lines replaced, rather than the timer's
# write_sdc output, because write_sdc spells out every port on a line of its own and drops the
# comments that give each exception its reason.
def derive_text(text, pins, source_name):
    lines = text.splitlines()
    out = []
    references = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        branch = re.match(r"^(\s*)if \{(!?)\[info exists ::env\((\w+)\)\]\} \{$", line)
        if branch:
            indent, negated, variable = branch.groups()
            parts = [[], []]
            part = 0
            index += 1
            while index < len(lines) and lines[index] != f"{indent}}}":
                if lines[index] == f"{indent}}} else {{":
                    part = 1
                else:
                    parts[part].append(lines[index])
                index += 1
            if index == len(lines):
                raise Failure(f"{source_name}: the block on ::env({variable}) is not closed")
            # sign-off sets no such variable, so its branch is the one taken while it is unset
            kept = parts[0] if negated else parts[1]
            drop_flow_comment(out, variable)
            for body in kept:
                if body.strip() and not body.startswith(indent + "  "):
                    raise Failure(f"{source_name}: unexpected indentation in the block on ::env({variable})")
                out.append(body[len(indent) + 2:] if body.strip() else body)
            index += 1
            continue
        if re.match(rf"^\s*source\s+{re.escape(HELPER)}\s*$", line):
            out.append("# the port delays count from the clock tree's arrival at the register named on each")
            out.append("set_propagated_clock [all_clocks]")
            index += 1
            continue
        arrival = re.match(r"^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$", line)
        if arrival:
            variable, clock = arrival.groups()
            if clock not in pins:
                raise Failure(f"{source_name}: no reference register chosen for {clock}")
            references[variable] = f"-clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]"
            index += 1
            continue
        for variable, words in references.items():
            line = line.replace(f"{{*}}${variable} ", words + " ")
        out.append(line)
        index += 1
    result = "\n".join(out) + "\n"
    for pattern, what in ((r"::env|\benv\(", "an environment variable"), (r"^\s*source\b", "a source command"),
                          (r"at_mean_arrival|mean_clock_arrival", "a helper procedure"), (r"\{\*\}\$", "an expanded variable")):
        found = re.search(pattern, result, re.M)
        if found:
            raise Failure(f"{source_name}: {what} is left in the hand-off constraints ('{found.group(0)}')")
    return result


# the check

def joined_lines(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    text = open(path).read().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def without_pins(lines):
    return sorted(re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line) for line in lines)


def port_delays(path):
    """{(command, port, clock, edge, rise or fall, min or max): (delay over the first clock's period, reference pin)}

    Delays are compared as fractions of a period, since each timer writes them in its own unit."""
    lines = joined_lines(path)
    period = None
    for line in lines:
        found = re.match(r"create_clock .*-period (\S+)", line)
        if found:
            period = float(found.group(1))
            break
    if period is None:
        raise Failure(f"{path}: no clock with a period")
    delays = {}
    for line in lines:
        found = re.match(r"(set_input_delay|set_output_delay) (\S+) (.*)$", line)
        if not found:
            continue
        command, value, rest = found.groups()
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", rest)
        if not clock:
            raise Failure(f"{path}: a port delay without a clock: '{line}'")
        pin = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", rest)
        ports = [name for group in re.findall(r"get_ports \{([^}]*)\}", rest) for name in group.split()]
        if not ports:
            raise Failure(f"{path}: a port delay without a port: '{line}'")
        flags = set(re.findall(r"(?<!\S)-(\w+)", rest))
        edges = [edge for edge in ("rise", "fall") if edge in flags] or ["rise", "fall"]
        sides = [side for side in ("min", "max") if side in flags] or ["min", "max"]
        launch = "fall" if "clock_fall" in flags else "rise"
        for port in ports:
            for edge in edges:
                for side in sides:
                    key = (command, port, clock.group(1), launch, edge, side)
                    delays[key] = (float(value) / period, pin.group(1) if pin else None)
    if not delays:
        raise Failure(f"{path}: no port delay")
    return delays


def compare_delays(first, second, names, check_pins):
    """Failures between two sets of port delays, at most three listed."""
    failures = []
    for key in sorted(set(first) | set(second)):
        if key not in first or key not in second:
            failures.append(f"{' '.join(key)}: only in {names[0] if key in first else names[1]}")
            continue
        (one, pin_one), (two, pin_two) = first[key], second[key]
        if abs(one - two) > 1e-6:
            failures.append(f"{' '.join(key)}: {one:.6f} against {two:.6f} of the period")
        elif (pin_one is None) != (pin_two is None) or (check_pins and pin_one != pin_two):
            failures.append(f"{' '.join(key)}: reference pin {pin_one} against {pin_two}")
    return failures


def compare_groups(level, mode, corner, timer, base, other, rows, failures, names, tolerance):
    for group, side in sorted(set(base["group"]) | set(other["group"])):
        first = base["group"].get((group, side))
        second = other["group"].get((group, side))
        reason = UNTIMED.get((level, mode, group, side))
        difference = None if first is None or second is None else second - first
        if reason:
            result = f"untimed: {reason}" if first is None and second is None else "FAIL timed, expected untimed"
        elif (group, side) not in base["group"] or (group, side) not in other["group"]:
            result = f"FAIL group missing from the {names[0] if (group, side) not in base['group'] else names[1]} session"
        elif first is None or second is None:
            result = f"FAIL no path in the {names[0] if first is None else names[1]} session"
        elif abs(difference) > tolerance:
            result = f"FAIL {difference:+.3f} ps"
        else:
            result = "pass"
        rows.append([level, mode, corner, timer, group, side,
                     "none" if first is None else f"{first:.3f}", "none" if second is None else f"{second:.3f}",
                     "" if difference is None else f"{difference:+.3f}", result])
        if result.startswith("FAIL"):
            failures.append(f"{level} {mode} {corner} {timer} {group} {side}: {result[5:]}")


def check(args):
    rows = []
    pins = []
    failures = []
    for level, mode in args.case:
        folder = os.path.join(args.folder, f"{level}_{mode}")
        label = f"{level} {mode}"
        try:
            for corner in CHECKED_CORNERS:
                reference = read_summary(os.path.join(folder, f"project_{corner}"))
                handoff = read_summary(os.path.join(folder, f"handoff_{corner}"))
                compare_groups(level, mode, corner, "sign-off timer", reference, handoff, rows, failures,
                               ("project", "hand-off"), args.tolerance)
                # the hand-off register against the one that the procedure picked at this corner:
                # its midway arrival from the mean, and its early and late arrival from the pick's
                for clock, chosen in sorted(reference["chosen"].items()):
                    named = handoff["arrival"].get(clock, {})
                    if len(named) != 1:
                        failures.append(f"{label} {corner}: {clock} has {len(named)} reference pins in the hand-off constraints")
                        continue
                    (pin, arrival), = named.items()
                    picked = reference["register"].get(clock, {}).get(chosen)
                    if picked is None:
                        raise Failure(f"{label} {corner}: no arrival of the project's register {chosen}")
                    pins.append([level, mode, corner, clock, pin, f"{midway(arrival) - reference['mean'][clock]:+.3f}",
                                 chosen, f"{arrival[0] - picked[0]:+.3f}", f"{arrival[1] - picked[1]:+.3f}"])
                project_sdc = joined_lines(os.path.join(folder, f"project_{corner}", "constraints.sdc"))
                handoff_sdc = joined_lines(os.path.join(folder, f"handoff_{corner}", "constraints.sdc"))
                first, second = without_pins(project_sdc), without_pins(handoff_sdc)
                if first != second:
                    extra = sorted(set(second) - set(first))[:2]
                    lost = sorted(set(first) - set(second))[:2]
                    failures.append(f"{label} {corner}: the constraints as read differ beyond the reference pins "
                                    f"(hand-off only: {extra}, project only: {lost})")
                differences = compare_delays(port_delays(os.path.join(folder, f"project_{corner}", "constraints.sdc")),
                                             port_delays(os.path.join(folder, f"handoff_{corner}", "constraints.sdc")),
                                             ("project", "hand-off"), False)
                failures += [f"{label} {corner}: {text}" for text in differences[:3]]

            # the same constraints in the open timer and the layout tool
            handoff = read_summary(os.path.join(folder, "handoff_SS"))
            opened = read_summary(os.path.join(folder, "open_SS"))
            compare_groups(level, mode, "SS", "open timer", handoff, opened, rows, failures, ("hand-off", "open timer"),
                           args.tolerance)
            delays = port_delays(os.path.join(folder, "handoff_SS", "constraints.sdc"))
            for timer in ("open", "layout"):
                read_summary(os.path.join(folder, f"{timer}_SS"))
                differences = compare_delays(delays, port_delays(os.path.join(folder, f"{timer}_SS", "constraints.sdc")),
                                             ("sign-off timer", f"{timer} session"), True)
                failures += [f"{label} {timer} session: {text}" for text in differences[:3]]
        except Failure as failure:
            failures.append(f"{label}: {failure}")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "mode", "corner", "timer", "group", "side", "project_ps", "handoff_ps",
                         "difference_ps", "result"])
        writer.writerows(rows)
    with open(args.pins, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "mode", "corner", "clock", "handoff_pin", "midway_from_mean_ps", "project_pin",
                         "early_from_project_ps", "late_from_project_ps"])
        writer.writerows(pins)
    compared = [row for row in rows if row[8]]
    worst = max(compared, key=lambda row: abs(float(row[8])), default=None)
    for row in pins:
        print(f"{row[0]} {row[1]} {row[2]} {row[3]}: {row[4]}, {row[5]} ps from the mean, early {row[7]} and late "
              f"{row[8]} ps from the project's {row[6]}")
    if worst:
        print(f"{len(compared)} group slacks compared, largest difference {worst[8]} ps "
              f"({' '.join(worst[:6])})")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or not compared:
        print(f"HAND-OFF SDC FAIL: {len(failures)} failures, see {args.out}")
        return 1
    print(f"HAND-OFF SDC PASS: every port group within {args.tolerance} ps of the project's constraints, in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="hand-off constraints of one level and mode")
    writer.add_argument("--project", required=True, help="the project's constraints of the mode")
    writer.add_argument("--single", nargs="+", required=True, metavar="CORNER=FOLDER",
                        help="folders of the project's sessions at SS, TT and FF")
    writer.add_argument("--level", required=True)
    writer.add_argument("--mode", required=True)
    writer.add_argument("--out", required=True)
    checker = commands.add_parser("check", help="port group slacks of the hand-off against the project's constraints")
    checker.add_argument("--folder", required=True, help="folder of the sessions, one LEVEL_MODE folder a case")
    checker.add_argument("--case", nargs=2, action="append", required=True, metavar=("LEVEL", "MODE"))
    checker.add_argument("--out", required=True, help="slack table")
    checker.add_argument("--pins", required=True, help="reference pin table")
    checker.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="largest difference of a group's slack, ps")
    args = parser.parse_args()
    try:
        return write(args) if args.command == "write" else check(args)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
