#!/usr/bin/env python3
import argparse
import datetime
import os
import re
import statistics
import subprocess
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
SUMMARY_LINES = [
    ("corner", r"(\S+)"),
    ("mode", r"(\S+)"),
    ("tiles", r"(\d+)"),
    ("unannotated_drivers", r"(\d+)"),
    ("unannotated_loaded_drivers", r"(\d+)"),
    ("unannotated_loaded_driver", r"(\S+)"),
    ("mean_arrival", rf"(\S+) ({NUMBER})"),
    ("reference", r"(\S+) (\S+)"),
    ("setup_wns", rf"({NUMBER})"),
    ("setup_tns", rf"({NUMBER})"),
    ("setup_violations", r"(all|boundary|ports|internal) (\d+)"),
    ("hold_wns", rf"({NUMBER})"),
    ("hold_tns", rf"({NUMBER})"),
    ("hold_violations", r"(all|boundary|ports|internal) (\d+)"),
    ("boundary_setup", rf"(\S+) ({NUMBER}|none)"),
    ("boundary_hold", rf"(\S+) ({NUMBER}|none)"),
    ("skew_other_ends", r"(\d+)"),
    ("skew_pairs", r"(\d+)"),
    ("count", r"(register_clock_pins|unclocked_register_clock_pins|endpoints|unconstrained_endpoints|held_endpoints"
              r"|blocked_endpoints|unread_endpoints) (\d+)"),
    ("end", r""),
]
PAIR_ROW = re.compile(rf"^(\S+)\t(\S+)\t(\S+)\t(\S+)\t({NUMBER}|none)\t(\S+)\t({NUMBER}|none)$")
CROSSINGS = ["clk>axi_clk", "axi_clk>clk"]


class Session:
    def __init__(self, folder, corner, mode):
        self.folder = folder
        self.corner = corner
        self.mode = mode
        self.name = f"{corner} {mode}"
        self.failures = []
        self.values = {}
        self.seconds = None

    def fail(self, text):
        self.failures.append(f"FAIL {self.name}: {text}")

    def read(self, tiles):
        if not os.path.isdir(self.folder):
            self.fail(f"no results in {self.folder}")
            return False
        status = read_status(os.path.join(self.folder, "status"))
        if status is None:
            self.fail(f"no exit status in {self.folder}, the session did not finish")
            return False
        code, self.seconds = status
        log = os.path.join(self.folder, "session.log")
        if code != 0:
            self.fail(f"session ended with status {code} ({log}: {last_error(log)})")
            return False
        path = os.path.join(self.folder, "summary.txt")
        if not os.path.isfile(path):
            self.fail(f"no summary {path}")
            return False
        complete = False
        with open(path) as summary:
            for number, line in enumerate(summary, 1):
                line = line.rstrip("\n")
                key, _, rest = line.partition(" ")
                pattern = dict(SUMMARY_LINES).get(key)
                match = re.fullmatch(pattern, rest) if pattern is not None else None
                if match is None or complete:
                    self.fail(f"unparsed line {number} of {path}: {line!r}")
                    continue
                if key == "end":
                    complete = True
                elif key in ("mean_arrival", "reference", "boundary_setup", "boundary_hold",
                             "setup_violations", "hold_violations", "count"):
                    self.values.setdefault(key, {})[match.group(1)] = match.group(2)
                elif key == "unannotated_loaded_driver":
                    self.values.setdefault(key, []).append(match.group(1))
                else:
                    self.values[key] = match.group(1)
        if not complete:
            self.fail(f"summary {path} ends before its last line")
            return False
        if self.values.get("corner") != self.corner or self.values.get("mode") != self.mode:
            self.fail(f"summary {path} is of {self.values.get('corner')} {self.values.get('mode')}")
            return False
        if int(self.values.get("tiles", 0)) != tiles:
            self.fail(f"{self.values.get('tiles', 0)} tile instances found, {tiles} expected")
            return False
        # every register clocked and every endpoint timed, held or blocked by case analysis
        counts = self.values.get("count", {})
        missing = [name for name in ("register_clock_pins", "unclocked_register_clock_pins", "endpoints",
                                     "unconstrained_endpoints", "held_endpoints", "blocked_endpoints",
                                     "unread_endpoints")
                   if name not in counts]
        untimed = os.path.join(self.folder, "untimed.txt")
        if missing:
            self.fail(f"summary {path} has no count {' '.join(missing)}")
        elif int(counts["register_clock_pins"]) == 0:
            self.fail(f"summary {path} counts no register clock pins")
        else:
            for name in ("unclocked_register_clock_pins", "unconstrained_endpoints"):
                if int(counts[name]):
                    self.fail(f"{counts[name]} {name.replace('_', ' ')} of {counts['register_clock_pins']} register "
                              f"clock pins and {counts['endpoints']} endpoints (listed in {untimed})")
        loaded = int(self.values.get("unannotated_loaded_drivers", -1))
        if loaded != 0:
            names = ", ".join(self.values.get("unannotated_loaded_driver", []))
            self.fail(f"{loaded} drivers with loads have no parasitics (for example {names})")
        return True

    def number(self, key):
        if key not in self.values:
            self.fail(f"no {key} in the summary")
            return None
        return float(self.values[key])


def read_status(path):
    if not os.path.isfile(path):
        return None
    found = {}
    with open(path) as status:
        for line in status:
            match = re.fullmatch(r"(status|seconds) (\d+)", line.strip())
            if match is None:
                return None
            found[match.group(1)] = int(match.group(2))
    if "status" not in found:
        return None
    return found["status"], found.get("seconds")


def last_error(log):
    if not os.path.isfile(log):
        return "no log"
    errors = []
    with open(log, errors="replace") as lines:
        for line in lines:
            if "[ERROR" in line:
                errors.append(line.strip())
    return errors[-1] if errors else "no error line"


def provenance(arguments):
    lines = [f"run {arguments.run}"]
    try:
        commit = subprocess.run(["git", "log", "-1", "--format=%h"], capture_output=True, text=True, check=True)
        lines.append(f"checkout at commit {commit.stdout.strip()}")
    except (OSError, subprocess.CalledProcessError):
        lines.append("checkout commit unknown")
    for item in arguments.input:
        name, _, path = item.partition("=")
        if os.path.isfile(path):
            stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")
            lines.append(f"{name}: {path} ({stamp})")
    return lines


def missing_inputs(arguments):
    failures = []
    for item in arguments.input:
        name, _, path = item.partition("=")
        if not os.path.isfile(path):
            failures.append(f"FAIL input {name}: missing {path}")
    return failures


def sessions(arguments):
    for corner in arguments.corners:
        for mode in arguments.modes:
            yield Session(os.path.join(arguments.results, f"{corner}_{mode}"), corner, mode)


def slack_text(value):
    return "none" if value is None else f"{value:.1f}"


def judge_timing(arguments):
    failures = missing_inputs(arguments)
    rows = []
    boundary_rows = []
    for session in sessions(arguments):
        if session.read(arguments.tiles):
            figures = {key: session.number(key) for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")}
            for side in ("setup", "hold"):
                for kind in ("all", "boundary", "ports", "internal"):
                    count = session.values.get(f"{side}_violations", {}).get(kind)
                    if count is None:
                        session.fail(f"no count of {side} violations of kind {kind} in the summary")
                    figures[f"{side}_{kind}"] = None if count is None else int(count)
            if None not in figures.values():
                rows.append((session, figures))
                for side in ("setup", "hold"):
                    if figures[f"{side}_wns"] < 0:
                        session.fail(f"{side} {figures[side + '_wns']:.1f} ps (TNS {figures[side + '_tns']:.1f} ps, "
                                     f"{figures[side + '_all']} endpoints: {figures[side + '_boundary']} across a "
                                     f"tile boundary, {figures[side + '_ports']} from or to a port, "
                                     f"{figures[side + '_internal']} inside a level)")
            for side in ("setup", "hold"):
                found = session.values.get(f"boundary_{side}", {})
                if len(found) != arguments.tiles:
                    session.fail(f"boundary {side} slack of {len(found)} tile instances, {arguments.tiles} expected")
                for instance, value in sorted(found.items()):
                    if value == "none":
                        session.fail(f"no {side} path across the boundary of {instance}")
                    elif float(value) < 0:
                        session.fail(f"{side} {float(value):.1f} ps across the boundary of {instance}")
            if session.values.get("boundary_setup"):
                boundary_rows.append(session)
        failures.extend(session.failures)

    report = provenance(arguments)
    report.append("")
    report.append("Every corner and mode in a session of its own, both netlists linked as one hierarchy, the top's")
    report.append("parasitics and the tile's under each instance, propagated clocks. The constraints take their port")
    report.append("delays from at_mean_arrival, which in this flat session averages over every register, the tiles'")
    report.append("included, so the reference register and mean differ from the hierarchical sign-off's.")
    report.append("")
    report.append("Ends are endpoints with negative slack: all of them, then by the worst path's kind (across a")
    report.append("tile's boundary, from or to a port of the top, and inside one level).")
    report.append(f"{'corner':6} {'mode':8} {'setup ps':>9} {'TNS ps':>10} {'ends':>5} {'tile':>5} {'port':>5} "
                  f"{'other':>5} {'hold ps':>8} {'TNS ps':>8} {'ends':>5} {'tile':>5} {'port':>5} {'other':>5} "
                  f"{'clk mean':>8} {'seconds':>7}")
    for session, figures in rows:
        mean = session.values.get("mean_arrival", {}).get("clk", "none")
        seconds = "" if session.seconds is None else session.seconds
        counts = {side: " ".join(f"{figures[side + '_' + kind]:5d}" for kind in ("all", "boundary", "ports", "internal"))
                  for side in ("setup", "hold")}
        report.append(f"{session.corner:6} {session.mode:8} {figures['setup_wns']:9.1f} {figures['setup_tns']:10.1f} "
                      f"{counts['setup']} {figures['hold_wns']:8.1f} {figures['hold_tns']:8.1f} {counts['hold']} "
                      f"{mean:>8} {seconds:>7}")
    if boundary_rows:
        report.append("")
        report.append("Worst slack on paths through each tile instance's ports (setup / hold, ps)")
        instances = sorted({name for session in boundary_rows for name in session.values.get("boundary_setup", {})})
        report.append(f"{'corner':6} {'mode':8} " + " ".join(f"{name:>15}" for name in instances))
        for session in boundary_rows:
            cells = []
            for name in instances:
                setup = session.values.get("boundary_setup", {}).get(name, "none")
                hold = session.values.get("boundary_hold", {}).get(name, "none")
                cells.append(f"{setup + ' / ' + hold:>15}")
            report.append(f"{session.corner:6} {session.mode:8} " + " ".join(cells))
        report.append("")
        for session in boundary_rows:
            for clock, pin in sorted(session.values.get("reference", {}).items()):
                report.append(f"{session.name}: {clock} port delays count from {pin}")
    report.append("")
    report.append("Untimed objects by session (flow/common/untimed_counts.tcl; each pin in the session's untimed.txt):")
    for session, _ in rows:
        counts = session.values.get("count", {})
        if counts:
            report.append(f"{session.name}: {counts.get('unclocked_register_clock_pins')} of "
                          f"{counts.get('register_clock_pins')} register clock pins unclocked; of "
                          f"{counts.get('endpoints')} endpoints {counts.get('unconstrained_endpoints')} unconstrained, "
                          f"{counts.get('held_endpoints')} held and {counts.get('blocked_endpoints')} blocked by case analysis, "
                          f"{counts.get('unread_endpoints')} unread inputs")
    report.append("")
    report.extend(failures)
    checked = len(arguments.corners) * len(arguments.modes)
    if failures:
        report.append(f"FLAT TIMING FAIL: {len(failures)} failures over {checked} corner and mode sessions")
    else:
        report.append(f"FLAT TIMING PASS: setup and hold met in {checked} corner and mode sessions")
    return report, not failures


def judge_skew(arguments):
    failures = missing_inputs(arguments)
    report = provenance(arguments)
    report.append("")
    report.append("Skew is the capture register's clock arrival less the launch register's, each the rising edge")
    report.append("midway between early and late. Tile pairs run through a tile instance's ports between a register")
    report.append("inside it and one outside, into the tile (in) or out of it (out); crossing pairs join clk and axi_clk")
    report.append(f"registers. Limit {arguments.limit:g} ps (HIERARCHY_SKEW_LIMIT_PS) in size.")
    groups_expected = [f"u_tile_{index}" for index in range(arguments.tiles)] + CROSSINGS
    for session in sessions(arguments):
        if not session.read(arguments.tiles):
            failures.extend(session.failures)
            continue
        path = os.path.join(session.folder, "skew_pairs.tsv")
        counted = session.values.get("skew_pairs")
        if counted is None or not os.path.isfile(path):
            session.fail(f"no skew pairs measured in {session.folder}")
            failures.extend(session.failures)
            continue
        groups = {}
        listed = 0
        unclocked = 0
        with open(path) as rows:
            for number, line in enumerate(rows, 1):
                match = PAIR_ROW.match(line.rstrip("\n"))
                if match is None:
                    session.fail(f"unparsed line {number} of {path}: {line.rstrip()!r}")
                    continue
                listed += 1
                group, launch, capture, _, launch_time, _, capture_time = match.groups()
                if "none" in (launch_time, capture_time):
                    unclocked += 1
                    continue
                skew = float(capture_time) - float(launch_time)
                groups.setdefault(group, []).append((skew, launch, capture))
        if listed != int(counted):
            session.fail(f"{listed} pairs listed in {path}, {counted} counted by the session")
        if unclocked:
            session.fail(f"{unclocked} pairs with an end that has no clock arrival")
        report.append("")
        report.append(f"{session.name}: {listed} pairs, {session.values.get('skew_other_ends', '0')} ends at ports "
                      f"or cells that are no registers left out")
        report.append(f"{'group':14} {'pairs':>6} {'min ps':>8} {'max ps':>8} {'mean ps':>8} {'over':>6} "
                      f"{'in mean':>8} {'out mean':>8}")
        worst = []
        for group in groups_expected + sorted(set(groups) - set(groups_expected)):
            pairs = groups.get(group, [])
            if not pairs:
                session.fail(f"no pairs in {group}")
                continue
            skews = [pair[0] for pair in pairs]
            over = [pair for pair in pairs if abs(pair[0]) > arguments.limit]
            directions = ""
            if group.startswith("u_tile_"):
                inward = [pair[0] for pair in pairs if pair[2].startswith(group + "/")]
                outward = [pair[0] for pair in pairs if pair[1].startswith(group + "/")]
                directions = " ".join(f"{statistics.fmean(values):8.1f}" if values else f"{'':>8}"
                                      for values in (inward, outward))
            report.append(f"{group:14} {len(pairs):6d} {min(skews):8.1f} {max(skews):8.1f} "
                          f"{statistics.fmean(skews):8.1f} {len(over):6d} {directions}".rstrip())
            if over:
                top = max(over, key=lambda pair: abs(pair[0]))
                failures_text = (f"{len(over)} of {len(pairs)} pairs beyond {arguments.limit:g} ps, worst "
                                 f"{top[0]:+.1f} ps ({top[1]} to {top[2]})")
                session.failures.append(f"FAIL {session.name} {group}: {failures_text}")
            worst.extend((abs(pair[0]), group) + pair for pair in sorted(pairs, key=lambda pair: -abs(pair[0]))[:3])
        report.append("worst pairs:")
        for _, group, skew, launch, capture in sorted(worst, reverse=True)[:arguments.worst]:
            report.append(f"  {group:12} {skew:+7.1f}  {launch} -> {capture}")
        failures.extend(session.failures)
    report.append("")
    report.extend(failures)
    checked = len(arguments.corners) * len(arguments.modes)
    if failures:
        report.append(f"HIERARCHY SKEW FAIL: {len(failures)} failures over {checked} corner and mode sessions")
    else:
        report.append(f"HIERARCHY SKEW PASS: every pair within {arguments.limit:g} ps in {checked} corner and mode sessions")
    return report, not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["timing", "skew"])
    parser.add_argument("--results", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--input", action="append", default=[], help="NAME=PATH of an input that must exist")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--limit", type=float, default=30.0)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    if arguments.check == "timing":
        report, passed = judge_timing(arguments)
    else:
        report, passed = judge_skew(arguments)
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
