#!/usr/bin/env python3
"""Plants one mutant in a copy of the RTL: a survivor of the sign-off mutant check, or a one-line
fault that passed every bench run (F1).

    plant.py NAME OUT_DIR      copies rtl/ to OUT_DIR/rtl with the mutant NAME in it, and writes
                               OUT_DIR/files.f (package first, as the benches and synthesis read them)
    plant.py --list            names and descriptions

The design itself is never changed. Each edit has to match its file exactly once, so that an edit of
the RTL that moves a mutant's text stops the planting instead of planting nothing. Mutants that the
sign-off check drew in one instance are planted in that instance alone: by the rotator's PHASE
parameter, or, for a lane, by a renamed copy of the lane's modules.
"""

import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# name: (description, level, [(file, old text, new text)], [(file, copy, {old module: new module})])
MUTANTS = {
    "T1": (
        "tile: lost reset of the seventh stage of rotator 0's valid pipeline (the flop keeps its data input, valid[6])",
        "tile",
        [("rls_rotator.sv",
          "        valid[k] <= valid[k-1];\n      end\n    end\n  end\n",
          "        valid[k] <= valid[k-1];\n      end\n    end\n"
          "    if (PHASE == 0) begin\n      valid[7] <= valid[6];\n    end\n  end\n")],
        [],
    ),
    "T1h": (
        "tile: lost reset of the seventh stage of rotator 0's valid pipeline (the stage holds its value through the reset)",
        "tile",
        [("rls_rotator.sv",
          "      for (int k = 1; k <= 7; k++) begin\n        valid[k] <= 1'b0;\n      end\n",
          "      for (int k = 1; k <= 7; k++) begin\n        if (!(PHASE == 0 && k == 7)) begin\n"
          "          valid[k] <= 1'b0;\n        end\n      end\n")],
        [],
    ),
    "T2": (
        "tile: the mode term of the tap update's error part stuck at 1 (updating = error_count != 0)",
        "tile",
        [("rls_tap_update.sv",
          "assign updating = error_count != 6'd0 && mode == MODE_UPDATE;",
          "assign updating = error_count != 6'd0 && 1'b1;")],
        [],
    ),
    "M1": (
        "top: low bit of rotator 0's mode inverted at stage 7, which reports column products",
        "tile",
        [("rls_rotator.sv",
          "sum_valid <= valid[7] && mode[7] != MODE_RESTART && row[7] == 4'(TAPS - 1);",
          "sum_valid <= valid[7] && (PHASE == 0 ? {mode[7][1], ~mode[7][0]} : mode[7]) != MODE_RESTART"
          " && row[7] == 4'(TAPS - 1);")],
        [],
    ),
    "M2": (
        "top: bit 0 of the sequencer's window position (lead_position) held at 0 on each step",
        "tile",
        [("rls_sequencer.sv",
          "lead_position <= lead_position + 8'd1;",
          "lead_position <= (lead_position + 8'd1) & 8'hFE;")],
        [],
    ),
    "M3": (
        "top: the sequencer's stall state (lead_waiting) lost, stuck at 0",
        "tile",
        [("rls_sequencer.sv",
          "lead_waiting <= frame_active && lead_position != 8'(LAST_POSITION);",
          "lead_waiting <= 1'b0;")],
        [],
    ),
    "M4": (
        "top: bit 13 of lane 3's update counter (LANE_UPDATES) stuck at 0",
        "top",
        [("rls_lane_ctl_m4.sv",
          "updates <= updates + 32'(update_done);",
          "updates <= (updates + 32'(update_done)) & ~32'h0000_2000;"),
         ("rls_solver.sv", "  rls_lane u_lane_3 (", "  rls_lane_m4 u_lane_3 (")],
        [("rls_lane_ctl.sv", "rls_lane_ctl_m4.sv", {"module rls_lane_ctl": "module rls_lane_ctl_m4"}),
         ("rls_lane.sv", "rls_lane_m4.sv", {"module rls_lane": "module rls_lane_m4",
                                             "  rls_lane_ctl u_ctl (": "  rls_lane_ctl_m4 u_ctl ("})],
    ),
    "F1": (
        "top: the AXI domain's phase flop (axi_tick in rls_regs) held in reset while the AXI reset is released, "
        "so it stays 0 and the core takes every clk edge as one that coincides with an axi_clk edge",
        "top",
        [("rls_regs.sv",
          "    if (!rst_n) begin\n      axi_tick <= 1'b0;",
          "    if (!(!rst_n)) begin\n      axi_tick <= 1'b0;")],
        [],
    ),
    "BAD-tap-reset": (
        "bad input, observable: the tile's tap_value output register resets to 1 instead of 0",
        "tile",
        [("rls_tap_out.sv",
          "      tap_value <= '0;\n      tap_index <= '0;\n",
          "      tap_value <= TAP_OUT_BITS'(1);\n      tap_index <= '0;\n")],
        [],
    ),
}


def replace_once(path, old, new):
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        sys.exit(f"plant: {path.name}: the text to replace occurs {count} times, not once:\n{old}")
    path.write_text(text.replace(old, new))


def plant(name, out_dir):
    if name not in MUTANTS and name != "none":
        sys.exit(f"plant: unknown mutant {name}; known: none {' '.join(MUTANTS)}")
    rtl = out_dir / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    if name != "none":
        _, _, edits, copies = MUTANTS[name]
        for source, copy, renames in copies:
            text = (rtl / source).read_text()
            for old, new in renames.items():
                if text.count(old) != 1:
                    sys.exit(f"plant: {source}: '{old}' occurs {text.count(old)} times, not once")
                text = text.replace(old, new)
            (rtl / copy).write_text(text)
        for file, old, new in edits:
            replace_once(rtl / file, old, new)
    files = [rtl / "rls_pkg.sv"] + sorted(p for p in rtl.glob("*.sv") if p.name != "rls_pkg.sv")
    (out_dir / "files.f").write_text("".join(f"{p.resolve()}\n" for p in files))
    (out_dir / "mutant.txt").write_text(f"{name}: {MUTANTS[name][0] if name in MUTANTS else 'no mutant'}\n")


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--list":
        for name, (description, level, _, _) in MUTANTS.items():
            print(f"{name}\t{level}\t{description}")
        return
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    out_dir = pathlib.Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    plant(sys.argv[1], out_dir)


if __name__ == "__main__":
    main()
