#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# sign-off's worst setup slack is rounded to 1 fs in its report
SIGNOFF_TOLERANCE_PS = 0.01
ARC_LIMIT_PS = 0.1

PIN_ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+){3,4})([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
TERM_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([a-z].*?)\s*$")
TOTAL_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))\s*$")


class Failure(Exception):
    pass


def read_summary(folder):
    path = Path(folder) / "summary.txt"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    summary = {"paths": {}}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Failure(f"{path}: the summary is cut short")
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("netlist", "spef", "sdc"):
            summary[words[0]] = words[1]
        elif len(words) == 2 and words[0] == "worst_setup":
            summary["worst"] = float(words[1])
        elif len(words) == 3 and words[0] == "worst_path":
            summary["worst_path"] = (words[1], words[2])
        elif len(words) == 3 and words[0] == "path" and words[2] == "none":
            summary["paths"][words[1]] = None
        elif len(words) == 5 and words[0] == "path":
            summary["paths"][words[1]] = (float(words[2]), words[3], words[4])
        else:
            raise Failure(f"{path}: line {number} unparsed: '{line}'")
    for key in ("netlist", "spef", "sdc", "worst", "worst_path"):
        if key not in summary:
            raise Failure(f"{path}: no {key} line")
    summary["folder"] = Path(folder)
    return summary


def require_path(summary, name):
    path = summary["paths"].get(name, "absent")
    if path == "absent" or path is None:
        raise Failure(f"{summary['folder']}/summary.txt: path {name} not found")
    return path


def read_paths(folder):
    path = Path(folder) / "paths.txt"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    reports = {}
    name = None
    for line in path.read_text().splitlines():
        if line.startswith("== path "):
            name = line.split()[2]
            reports[name] = []
        elif name is not None:
            reports[name].append(line)
    return {name: parse_path(path, name, lines) for name, lines in reports.items()}


def parse_path(file, name, lines):
    start = next((line.split()[1] for line in lines if line.startswith("Startpoint: ")), None)
    if start is None:
        raise Failure(f"{file}: path {name} has no startpoint")
    rows = []
    terms = {}
    totals = {}
    part = "launch"
    for line in lines:
        total = TOTAL_ROW.match(line)
        if total:
            totals.setdefault(total.group(2).split()[-2 if total.group(2).startswith("data") else 0], float(total.group(1)))
            if total.group(2) == "data arrival time":
                part = "capture"
            continue
        pin = PIN_ROW.match(line)
        if pin:
            numbers = pin.group(1).split()
            rows.append({"part": part, "pin": pin.group(3), "cell": pin.group(4) or "", "edge": pin.group(2),
                         "delay": float(numbers[-2])})
            if part == "launch" and pin.group(3).startswith(start + "/"):
                part = "data"
            continue
        term = TERM_ROW.match(line)
        if term and term.group(3) in ("clock uncertainty", "clock reconvergence pessimism", "library setup time"):
            terms[term.group(3)] = float(term.group(1))
    if "slack" not in totals:
        raise Failure(f"{file}: path {name} has no slack line")
    if not any(row["part"] == "data" for row in rows) or not any(row["part"] == "capture" for row in rows):
        raise Failure(f"{file}: path {name} unparsed, no data or capture rows")
    return {"rows": rows, "terms": terms, "totals": totals}


def read_endpoints(folder):
    path = Path(folder) / "endpoints.tsv"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise Failure(f"{path}: line {number} unparsed: '{line}'")
        slacks[fields[0]] = float(fields[1])
    if not slacks:
        raise Failure(f"{path}: no endpoint")
    return slacks


def arc_differences(layout, signoff):
    keys = [(row["part"], row["pin"], row["edge"]) for row in layout["rows"]]
    other = {(row["part"], row["pin"], row["edge"]): row for row in signoff["rows"]}
    if sorted(keys) != sorted(other):
        raise Failure("the two reports of the layout tool's worst path do not pass the same pins")
    listed = []
    rest = 0.0
    for row, key in zip(layout["rows"], keys):
        difference = row["delay"] - other[key]["delay"]
        if abs(difference) >= ARC_LIMIT_PS:
            listed.append((row, other[key]["delay"], difference))
        else:
            rest += difference
    return listed, rest


def endpoint_agreement(first, second, window):
    names = {name for name, slack in first.items() if slack < window} | {name for name, slack in second.items() if slack < window}
    missing = sorted(name for name in names if name not in first or name not in second)
    if missing:
        raise Failure(f"endpoint {missing[0]} is timed in one session only ({len(missing)} endpoints)")
    differences = sorted(((first[name] - second[name], name) for name in names), key=lambda item: abs(item[0]))
    return names, differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--first", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    first = read_summary(args.first)
    sessions = {name: read_summary(folder) for name, folder in
                (("signoff", args.signoff), ("layout", args.layout), ("tables", args.tables))}
    for name, summary in sessions.items():
        for key in ("netlist", "spef", "sdc"):
            if summary[key] != first[key]:
                raise Failure(f"{summary['folder']}/summary.txt: {key} {summary[key]} is not the first session's")

    # sign-off's own figure, which the open timer's session must reproduce on the same inputs
    report_path = Path(args.signoff_report)
    if not report_path.is_file():
        raise Failure(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    figure = report.get("figures", {}).get("setup_slack_func_SS_ns")
    if figure is None:
        raise Failure(f"{report_path}: no setup_slack_func_SS_ns figure")
    signoff_figure = figure * 1000
    if abs(sessions["signoff"]["worst"] - signoff_figure) > SIGNOFF_TOLERANCE_PS:
        raise Failure(f"the open timer's worst setup {sessions['signoff']['worst']:.4f} ps is not sign-off's "
                      f"{signoff_figure:.4f} ps, so its inputs are not sign-off's")
    if sessions["layout"]["worst_path"] != first["worst_path"]:
        raise Failure("the layout tool's two sessions with the same settings give different worst paths")

    names = {"layout_first": "the layout tool's worst path", "signoff": "the open timer's worst path"}
    columns = (("signoff", "open timer"), ("layout", "layout tool"), ("tables", "layout tool, table delays"))
    slacks = {}
    reports = {}
    for session, _ in columns:
        reports[session] = read_paths(sessions[session]["folder"])
        for path in names:
            if session == "signoff" and path == "signoff":
                slacks[session, path] = require_path(sessions[session], "worst")
                key = "worst"
            else:
                slacks[session, path] = require_path(sessions[session], path)
                key = path
            if key not in reports[session]:
                raise Failure(f"{sessions[session]['folder']}/paths.txt: no report of path {key}")
    for path in names:
        ends = {slacks[session, path][1:] for session, _ in columns}
        if len(ends) != 1:
            raise Failure(f"{names[path]} has other pins in another session")

    out = [f"run {args.run}: rls_tile, func mode, SS, setup",
           f"netlist {first['netlist']}", f"parasitics {first['spef']}", f"constraints {first['sdc']}", ""]
    out.append("worst setup path of each session")
    out.append(f"  sign-off's report: {signoff_figure:.4f} ps")
    for session, title in (("signoff", "open timer"), ("layout", "layout tool"), ("tables", "layout tool, table delays")):
        summary = sessions[session]
        out.append(f"  {title}: {summary['worst']:.4f} ps, {summary['worst_path'][0]} -> {summary['worst_path'][1]}")
    out.append("")
    out.append("the two paths in each session, setup slack in ps")
    out.append(f"  {'path':<30} " + " ".join(f"{title:>26}" for _, title in columns))
    for path, title in names.items():
        start, end = slacks["signoff", path][1:]
        out.append(f"  {title:<30} " + " ".join(f"{slacks[session, path][0]:>26.4f}" for session, _ in columns))
        out.append(f"    {start} -> {end}")
    out.append("")

    out.append("arcs of the layout tool's worst path that differ by 0.1 ps or more, delay in ps with derate")
    layout_path = reports["layout"]["layout_first"]
    signoff_path = reports["signoff"]["layout_first"]
    tables_path = reports["tables"]["layout_first"]
    listed, rest = arc_differences(layout_path, signoff_path)
    tables = {(row["part"], row["pin"], row["edge"]): row["delay"] for row in tables_path["rows"]}
    out.append(f"  {'part':<8} {'pin':<34} {'cell':<22} {'edge':<4} {'layout tool':>12} {'open timer':>12} "
               f"{'difference':>11} {'table delays':>13}")
    for row, other, difference in listed:
        key = (row["part"], row["pin"], row["edge"])
        out.append(f"  {row['part']:<8} {row['pin']:<34} {row['cell']:<22} {row['edge']:<4} {row['delay']:>12.4f} "
                   f"{other:>12.4f} {difference:>+11.4f} {tables.get(key, float('nan')):>13.4f}")
    out.append(f"  all other arcs, each under 0.1 ps: {rest:+.4f} in sum")
    for term in ("clock uncertainty", "clock reconvergence pessimism", "library setup time"):
        values = [path["terms"].get(term) for path in (layout_path, signoff_path)]
        if None in values:
            raise Failure(f"the layout tool's worst path has no {term} row in one report")
        out.append(f"  {term}: {values[0]:.4f} against {values[1]:.4f} ({values[0] - values[1]:+.4f})")
    for total in ("arrival", "required", "slack"):
        values = [path["totals"].get(total) for path in (layout_path, signoff_path)]
        if None in values:
            raise Failure(f"the layout tool's worst path has no data {total} row in one report")
        out.append(f"  {total}: {values[0]:.4f} against {values[1]:.4f} ({values[0] - values[1]:+.4f})")
    out.append("")

    endpoints = {session: read_endpoints(sessions[session]["folder"]) for session in ("signoff", "layout", "tables")}
    out.append(f"endpoints under {args.window:g} ps of setup slack in either session, against the open timer")
    for session, title in (("layout", "layout tool"), ("tables", "layout tool, table delays")):
        timed, differences = endpoint_agreement(endpoints[session], endpoints["signoff"], args.window)
        largest, where = differences[-1]
        lower_1 = sum(1 for difference, _ in differences if difference < -1)
        lower_10 = sum(1 for difference, _ in differences if difference < -10)
        out.append(f"  {title}: {len(timed)} endpoints, largest difference {largest:+.4f} ps at {where}, "
                   f"{lower_1} more than 1 ps lower, {lower_10} more than 10 ps lower")
    out.append(f"  open timer: {len(endpoints['signoff'])} endpoints timed in all")
    out.append("end")

    Path(args.out).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
