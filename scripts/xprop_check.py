#!/usr/bin/env python3
"""Judges a four-state run of a level's xprop testbench.

Usage: xprop_check.py LEVEL LOG STATUS
"""

import re
import sys

CONTROL_OUTPUTS = {
    "rls_solver": ["s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready",
                   "s_axi_rvalid", "s_axi_rresp", "irq", "lane_tap_valid", "scan_out"],
    "rls_tile": ["tap_valid", "smp_ready", "st_idle", "st_update", "st_frame", "st_saturated", "scan_out"],
}


def judge(level, log_path, status):
    if level not in CONTROL_OUTPUTS:
        return ["unknown level %s" % level], None
    try:
        with open(log_path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        return ["cannot read %s (%s)" % (log_path, error.strerror)], None

    problems = []
    if status != 0:
        problems.append("simulator exit status %d" % status)
    outputs = {}
    reads = None
    checked = None
    for line in lines:
        match = re.match(r"XPROP output (\w+) unknown (\d+) first (-?\d+)$", line)
        if match:
            outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue
        match = re.match(r"XPROP reads (\d+) answered (\d+)$", line)
        if match:
            reads = (int(match.group(1)), int(match.group(2)))
            continue
        match = re.match(r"XPROP checked (\w+) (\d+) cycles from cycle (\d+)$", line)
        if match:
            if match.group(1) != level:
                problems.append("log is of %s" % match.group(1))
            checked = (int(match.group(2)), int(match.group(3)))

    if checked is None:
        problems.append("no summary in %s, the run did not finish" % log_path)
        return problems, None
    if checked[0] == 0:
        problems.append("no cycle checked")
    for name in CONTROL_OUTPUTS[level]:
        if name not in outputs:
            problems.append("%s not reported" % name)
        elif outputs[name][0]:
            problems.append("%s unknown in %d cycles from cycle %d" % (name, outputs[name][0], outputs[name][1]))
    if reads is None or reads[0] == 0:
        problems.append("no read made")
    elif reads[1] != reads[0]:
        problems.append("%d of %d reads answered" % (reads[1], reads[0]))
    return problems, checked


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    level, log_path, status = sys.argv[1], sys.argv[2], sys.argv[3]
    try:
        status = int(status)
    except ValueError:
        print("XPROP FAIL %s: exit status '%s' is not a number" % (level, status))
        return 1
    problems, checked = judge(level, log_path, status)
    outputs = len(CONTROL_OUTPUTS.get(level, []))
    if problems:
        print("XPROP FAIL %s: %s" % (level, "; ".join(problems)))
        return 1
    print("XPROP PASS %s: %d control outputs known in all %d cycles from cycle %d after reset"
          % (level, outputs, checked[0], checked[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
