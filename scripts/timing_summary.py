#!/usr/bin/env python3
"""Summary of the timing reports of every level, mode and corner."""

import argparse
import csv
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
# the untimed counts of flow/common/untimed_counts.tcl
COUNTS = ["register_clock_pins", "unclocked_register_clock_pins", "endpoints", "unconstrained_endpoints",
          "held_endpoints", "blocked_endpoints", "unread_endpoints"]
# counts that must be zero unless a reason is given here, by (level, mode, count)
JUDGED = ["unclocked_register_clock_pins", "unconstrained_endpoints"]
REASONS = {}
# counts whose pins carry their reason in their kind (flow/common/untimed_counts.tcl), each pin listed
# in the session's untimed.txt
EXPLAINED = {
    "held_endpoints": "held: the mode's case analysis holds the pin itself at a constant",
    "blocked_endpoints": "blocked: every load of the pin, or every arc of its cell from it, is held or disabled by the "
                         "mode's case analysis, so that no path goes on from it",
    "unread_endpoints": "unread: an input port that drives nothing, which the layout tool counts as an endpoint (the AXI "
                        "address bits below the word, listed as unread inputs in the top's sign-off configuration)",
}
# the only input ports that may be unread, by level
UNREAD_PORTS = {"rls_solver": {"s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"}}
# The sessions whose counts the summary gathers: those of this report, in OpenROAD's timer on the
# project's constraints, and those of the hand-off's constraints check (mk/handoff.mk), as
# (folder, timer, constraints, corner).
HANDOFF_SESSIONS = [
    ("project_SS", "OpenROAD", "project", "SS"), ("project_FF", "OpenROAD", "project", "FF"),
    ("handoff_SS", "OpenROAD", "hand-off", "SS"), ("handoff_FF", "OpenROAD", "hand-off", "FF"),
    ("open_project_SS", "OpenSTA", "project", "SS"), ("open_project_FF", "OpenSTA", "project", "FF"),
    ("open_SS", "OpenSTA", "hand-off", "SS"), ("open_FF", "OpenSTA", "hand-off", "FF"),
    ("layout_SS", "layout tool", "hand-off", "SS"),
]
LINES = [
    ("level", rf"^level (\S+)$"),
    ("mode", rf"^mode (\S+)$"),
    ("corner", rf"^corner (\S+)$"),
    ("netlist", rf"^netlist (\S+)$"),
    ("spef", rf"^spef (\S+)$"),
    ("sdc", rf"^sdc (\S+)$"),
    ("total", rf"^(setup|hold)_(wns|tns) ({NUMBER})$"),
    ("failing", rf"^(setup|hold)_failing_endpoints (\d+)$"),
    ("group", rf"^group (setup|hold) (\S+) ({NUMBER}|none) (\d+)$"),
    ("latency", rf"^latency (\S+) (?:none|\d+ {NUMBER} {NUMBER} {NUMBER} {NUMBER})$"),
    ("check", rf"^check (slew|capacitance|fanout) (\d+) ({NUMBER}|none)$"),
    ("fanout", rf"^fanout (signal|clock) (\d+) (\S+)$"),
    ("count", rf"^count ({'|'.join(COUNTS)}) (\d+)$"),
    ("end", r"^end$"),
]
FILES = ["clock.txt", "checks.txt"]


class Failure(Exception):
    pass


def parse(path, level, mode, corner):
    if not os.path.isfile(path):
        raise Failure(f"{level} {mode} {corner}: {path} is missing")
    found = {"group": {}, "total": {}, "failing": {}, "latency": [], "check": {}, "fanout": {}, "count": {}}
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines, 1):
        for key, pattern in LINES:
            match = re.match(pattern, line)
            if match:
                break
        else:
            raise Failure(f"{path}: line {number} unparsed: {line!r}")
        if key == "end" and number != len(lines):
            raise Failure(f"{path}: line {number} ends the report before its last line")
        if key in ("level", "mode", "corner", "netlist", "spef", "sdc", "end"):
            found[key] = match.group(1) if match.groups() else True
        elif key == "total":
            found["total"][(match.group(1), match.group(2))] = float(match.group(3))
        elif key == "failing":
            found["failing"][match.group(1)] = int(match.group(2))
        elif key == "group":
            side, name, slack, failing = match.groups()
            found["group"].setdefault(name, {})[side] = (slack, int(failing))
        elif key == "latency":
            found["latency"].append(match.group(1))
        elif key == "check":
            found["check"][match.group(1)] = int(match.group(2))
        elif key == "fanout":
            found["fanout"][match.group(1)] = int(match.group(2))
        elif key == "count":
            found["count"][match.group(1)] = int(match.group(2))
    if "end" not in found:
        raise Failure(f"{path}: the report is cut short, with no end line")
    for key, value in (("level", level), ("mode", mode), ("corner", corner)):
        if found.get(key) != value:
            raise Failure(f"{path}: {key} {found.get(key)}, expected {value}")
    for side in ("setup", "hold"):
        for figure in ("wns", "tns"):
            if (side, figure) not in found["total"]:
                raise Failure(f"{path}: no {side}_{figure}")
        if side not in found["failing"]:
            raise Failure(f"{path}: no {side}_failing_endpoints")
    if not found["group"] or "all" not in found["group"]:
        raise Failure(f"{path}: no path groups")
    for name, sides in found["group"].items():
        if set(sides) != {"setup", "hold"}:
            raise Failure(f"{path}: group {name} lacks a side")
        if not os.path.isfile(os.path.join(os.path.dirname(path), "paths", f"{name}.txt")):
            raise Failure(f"{path}: the paths of group {name} are missing")
    if not found["latency"]:
        raise Failure(f"{path}: no clock latency")
    if set(found["check"]) != {"slew", "capacitance", "fanout"} or set(found["fanout"]) != {"signal", "clock"}:
        raise Failure(f"{path}: slew, capacitance or fanout missing")
    for name in FILES:
        if not os.path.isfile(os.path.join(os.path.dirname(path), name)):
            raise Failure(f"{path}: {name} is missing beside it")
    check_counts(path, found["count"])
    return found


def check_counts(path, counts):
    missing = [name for name in COUNTS if name not in counts]
    if missing:
        raise Failure(f"{path}: no count {' '.join(missing)}")
    if not os.path.isfile(os.path.join(os.path.dirname(path), "untimed.txt")):
        raise Failure(f"{path}: untimed.txt is missing beside it")
    if counts["register_clock_pins"] == 0 or counts["endpoints"] == 0:
        raise Failure(f"{path}: no register clock pins or no endpoints counted")


def handoff_counts(folder, level, mode):
    """The untimed counts of the hand-off check's sessions of one level and mode."""
    rows = []
    for session, timer, constraints, corner in HANDOFF_SESSIONS:
        path = os.path.join(folder, f"{level}_{mode}", session, "summary.txt")
        if not os.path.isfile(path):
            raise Failure(f"{level} {mode}: {path} is missing (run make handoff first)")
        lines = open(path).read().splitlines()
        if not lines or lines[-1] != "end":
            raise Failure(f"{path}: the summary is cut short")
        counts = {}
        for line in lines:
            match = re.match(r"^count (\S+) (\S+)$", line)
            if match:
                if match.group(1) not in COUNTS or not match.group(2).isdigit():
                    raise Failure(f"{path}: count line unparsed: {line!r}")
                counts[match.group(1)] = int(match.group(2))
        check_counts(path, counts)
        rows.append((timer, constraints, corner, counts, os.path.join(os.path.dirname(path), "untimed.txt")))
    return rows


def judge_counts(level, mode, corner, timer, constraints, counts, listing, failures):
    """A row of the counts table; a nonzero count without its reason fails."""
    reasons = []
    for name in JUDGED:
        if counts[name]:
            reason = REASONS.get((level, mode, name))
            if reason is None:
                failures.append(f"{level} {mode} {corner} {timer} on the {constraints} constraints: "
                                f"{counts[name]} {name.replace('_', ' ')}, with no reason given (see {listing})")
                reasons.append(f"{name}: NO REASON")
            else:
                reasons.append(f"{name}: {reason}")
    for name, reason in EXPLAINED.items():
        if counts[name]:
            reasons.append(f"{counts[name]} {reason} ({listing})")
    if counts["unread_endpoints"]:
        try:
            unread = [line.split()[1] for line in open(listing) if line.startswith("unread ")]
        except OSError:
            unread = []
        other = sorted(set(unread) - UNREAD_PORTS.get(level, set()))
        if len(unread) != counts["unread_endpoints"] or other:
            failures.append(f"{level} {mode} {corner} {timer} on the {constraints} constraints: unread input ports "
                            f"{' '.join(other) or '(not listed)'} are not the ones allowed (see {listing})")
    return [level, mode, corner, timer, constraints] + [counts[name] for name in COUNTS] + ["; ".join(reasons) or "-"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="reports, LEVEL/MODE_CORNER/summary.txt")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="summary CSV")
    parser.add_argument("--handoff", required=True, help="the hand-off check's sessions, LEVEL_MODE/SESSION/summary.txt")
    parser.add_argument("--counts", required=True, help="CSV of the untimed counts of every session")
    args = parser.parse_args()

    rows = []
    count_rows = []
    failures = []
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                path = os.path.join(args.folder, level, f"{mode}_{corner}", "summary.txt")
                try:
                    found = parse(path, level, mode, corner)
                except Failure as failure:
                    failures.append(str(failure))
                    continue
                count_rows.append(judge_counts(level, mode, corner, "OpenROAD", "project (report)", found["count"],
                                               os.path.join(os.path.dirname(path), "untimed.txt"), failures))
                unmatched = [f"{name}:{side}" for name, sides in found["group"].items()
                             for side, (slack, _) in sides.items() if slack == "none"]
                rows.append([level, mode, corner,
                             found["total"][("setup", "wns")], found["total"][("setup", "tns")],
                             found["total"][("hold", "wns")], found["total"][("hold", "tns")],
                             found["failing"]["setup"], found["failing"]["hold"],
                             found["check"]["slew"], found["check"]["capacitance"], found["check"]["fanout"],
                             " ".join(unmatched) or "-"])

    for level in args.levels:
        for mode in args.modes:
            try:
                for timer, constraints, corner, counts, listing in handoff_counts(args.handoff, level, mode):
                    count_rows.append(judge_counts(level, mode, corner, timer, constraints, counts, listing, failures))
            except Failure as failure:
                failures.append(str(failure))

    if os.path.exists(args.counts):
        os.remove(args.counts)
    with open(args.counts + ".partial", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "mode", "corner", "timer", "constraints"] + COUNTS + ["reasons"])
        writer.writerows(count_rows)
    os.replace(args.counts + ".partial", args.counts)
    for row in count_rows:
        print(f"{row[0]:<11} {row[1]:<8} {row[2]:<3} {row[3]:<12} {row[4]:<9} unclocked {row[6]:>5} of {row[5]:>5}, "
              f"unconstrained {row[8]:>5}, held {row[9]:>5}, blocked {row[10]:>5}, unread {row[11]:>2} of {row[7]:>6} endpoints")

    header = ["level", "mode", "corner", "wns_ps", "tns_ps", "whs_ps", "ths_ps",
              "setup_failing_endpoints", "hold_failing_endpoints",
              "slew_violations", "capacitance_violations", "fanout_violations", "groups_without_path"]
    if os.path.exists(args.out):
        os.remove(args.out)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        return 1
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    print(f"{'level':<11} {'mode':<8} {'corner':<6} {'wns':>7} {'tns':>8} {'whs':>7} {'ths':>8} {'failing':>8}")
    for row in rows:
        print(f"{row[0]:<11} {row[1]:<8} {row[2]:<6} {row[3]:>7.1f} {row[4]:>8.1f} {row[5]:>7.1f} {row[6]:>8.1f} "
              f"{row[7] + row[8]:>8}")
    print(f"{len(rows)} reports in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
