#!/usr/bin/env python3
"""Turns a copy of the RTL in FOLDER into the form that the open formal tools read (seq_equiv.sh).

The tile's gated registers are clocked by kit clock gates (rls_clock_gate around ICGx1_ASAP7_75t_R):
the factor file's entries, the boundary unit's pipeline stages, product store, squares and previous
roots, and the rotators' pair, held gain, gain rows and final gain. The one-clock formal model cannot
hold the gate's latch and gated clock. Here each gated register loads on the rising edge of clk when
its gate's enable is high, which is what the gate does with scan_en at 0, and the kit cell becomes a
stub (formal_cells.v) whose output nothing reads. The model therefore covers functional mode only
(scan_en at 0, as in the equivalence checker's job), and scan_en has no effect in the copy. Both sides
of a proof get the same change, and no mutant lies in a gated register. make mutant-formal-copy-bench
runs the tile bench on the copy.

Every gate and every register block on a gated clock must be found exactly as often as GATES says,
and no clock other than clk may be left in a rewritten file, so that a change of the RTL stops the
copy instead of leaving a gate unmodelled. A gate in a file that GATES does not list stops it too.
"""

import pathlib
import re
import sys

# file: {gated clock: (enable, gate instances, register blocks on that clock)}
GATES = {
    "rls_factor_file.sv": {
        "entry_clk": ("write_hit", 2, 2),
    },
    "rls_boundary.sv": {
        "store_clk": ("store_load", 1, 1),
        "stage_clk": ("stage_load", 1, 37),
        "squares_clk": ("squares_load", 1, 1),
        "previous_clk": ("previous_load", 1, 1),
    },
    "rls_rotator.sv": {
        "pair_clk": ("load_pair", 1, 1),
        "gain_held_clk": ("gain_held_load", 1, 1),
        "gain_clk": ("gain_load", 1, 1),
        "gain_out_clk": ("gain_out_load", 1, 1),
    },
}

GATE = re.compile(
    r"rls_clock_gate\s+\w+\s*\(\s*"
    r"\.clk\s*\((?P<clk>[^)]*)\),\s*"
    r"\.enable\s*\((?P<enable>[^)]*)\),\s*"
    r"\.scan_en\s*\((?P<scan_en>[^)]*)\),\s*"
    r"\.gated_clk\s*\((?P<gated>[^)]*)\)\s*"
    r"\);")
INSTANCE = re.compile(r"^\s*rls_clock_gate\s+\w+\s*\(", re.MULTILINE)
OTHER_CLOCK = re.compile(r"posedge\s+(?!clk\b)[\w\[\]]+|negedge\s+\w+")


def fail(message):
    sys.exit(f"formal_copy: {message}")


def split_index(name):
    match = re.fullmatch(r"(\w+)(\[\w+\])?", name.strip())
    if not match:
        fail(f"cannot read the signal '{name}'")
    return match.group(1), match.group(2) or ""


def rewrite(path, gates):
    text = path.read_text()

    # gates: each listed one, wired as expected, and no other
    found = {}
    for gate in GATE.finditer(text):
        clock, clock_index = split_index(gate["gated"])
        enable, enable_index = split_index(gate["enable"])
        if clock not in gates:
            fail(f"{path.name}: a gate drives {gate['gated']}, which is not listed")
        if enable != gates[clock][0] or enable_index != clock_index:
            fail(f"{path.name}: the gate of {gate['gated']} is enabled by {gate['enable']}, not by {gates[clock][0]}{clock_index}")
        if gate["clk"].strip() != "clk" or gate["scan_en"].strip() != "scan_en":
            fail(f"{path.name}: the gate of {gate['gated']} takes {gate['clk']} and {gate['scan_en']}, not clk and scan_en")
        found[clock] = found.get(clock, 0) + 1
    instances = len(INSTANCE.findall(text))
    if instances != sum(found.values()):
        fail(f"{path.name}: {instances} gate instances, of which {sum(found.values())} have the expected form")
    for clock, (_, count, _) in gates.items():
        if found.get(clock, 0) != count:
            fail(f"{path.name}: the gate of {clock} occurs {found.get(clock, 0)} times, not {count}")

    # register blocks on a gated clock load on clk under their gate's enable
    for clock, (enable, _, blocks) in gates.items():
        block = re.compile(r"always_ff @\(posedge " + clock + r"(\[\w+\])?\) begin")
        count = len(block.findall(text))
        if count != blocks:
            fail(f"{path.name}: registers on {clock} occur in {count} blocks, not {blocks}")
        text = block.sub(lambda m: f"always_ff @(posedge clk) if ({enable}{m.group(1) or ''}) begin", text)

    left = OTHER_CLOCK.findall(text)
    if left:
        fail(f"{path.name}: clocks other than clk are left after the rewrite: {', '.join(sorted(set(left)))}")
    path.write_text(text)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = pathlib.Path(sys.argv[1])

    for path in sorted(folder.glob("*.sv")):
        text = path.read_text()
        if path.name in GATES:
            rewrite(path, GATES[path.name])
        elif path.name != "rls_clock_gate.sv" and INSTANCE.search(text):
            fail(f"{path.name}: holds clock gates, and GATES does not list the file")
    for name in GATES:
        if not (folder / name).exists():
            fail(f"{name} is missing from {folder}")

    wrapper = folder / "rls_clock_gate.sv"
    if not wrapper.exists() or wrapper.read_text().count("ICGx1_ASAP7_75t_R u_icg (") != 1:
        fail("the clock gate wrapper is missing or does not hold exactly one ICGx1_ASAP7_75t_R")
    (folder / "formal_cells.v").write_text(
        "module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\n"
        "  assign GCLK = CLK;\n"
        "endmodule\n")


if __name__ == "__main__":
    main()
