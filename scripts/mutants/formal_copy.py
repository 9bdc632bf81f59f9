#!/usr/bin/env python3
"""Turns a copy of the RTL in FOLDER into the form that the open formal tools read (seq_equiv.sh).

The factor file's entries are clocked by a kit clock gate (rls_clock_gate around ICGx1_ASAP7_75t_R),
whose latch and gated clock the one-clock formal model cannot hold. Here each such entry loads on the
rising edge of clk when its write hit is high, which is what the gate does with scan_en at 0, and the
kit cell becomes a stub (formal_cells.v) whose output nothing reads. Both sides of a proof get the same
change, and no mutant lies in the factor file.
"""

import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
factor = folder / "rls_factor_file.sv"
if factor.exists():
    text = factor.read_text()
    old = "      always_ff @(posedge entry_clk) begin\n        value <= port_write_data[r];\n"
    new = "      always_ff @(posedge clk) begin\n        if (write_hit) value <= port_write_data[r];\n"
    old_tap = "    always_ff @(posedge entry_clk) begin\n      value <= port_tap_write_data;\n"
    new_tap = "    always_ff @(posedge clk) begin\n      if (write_hit) value <= port_tap_write_data;\n"
    for a, b in ((old, new), (old_tap, new_tap)):
        if text.count(a) != 1:
            sys.exit(f"formal_copy: the factor file's gated entry occurs {text.count(a)} times, not once")
        text = text.replace(a, b)
    factor.write_text(text)
(folder / "formal_cells.v").write_text(
    "module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\n"
    "  assign GCLK = CLK;\n"
    "endmodule\n")
