.PHONY: unit-cells unit-cells-bad-inputs

SIZE_BUILD := $(BUILD)/size_trial
UNIT_TOP_NETLIST ?= $(TOP_BUILD)/synth/rls_solver.v
UNIT_TILE_NETLIST ?= $(TILE_BUILD)/synth/rls_tile.v

# cells and registers by unit, reported under the netlist's folder name: $(call unit_cells,top,depth,netlist)
unit_report = $(SIZE_BUILD)/unit_cells_$(1)_$(notdir $(patsubst %/,%,$(dir $(2)))).txt
unit_cells = set -o pipefail; python3 scripts/unit_cells.py --top $(1) --depth $(2) --merge-indexes $(3) | tee $(call unit_report,$(1),$(3))

# the netlists are read as they stand, since a stale one would start a synthesis in another level's folder
unit-cells:
	@mkdir -p $(SIZE_BUILD)
	@echo "rls_solver: $(UNIT_TOP_NETLIST)"
	@$(call unit_cells,rls_solver,2,$(UNIT_TOP_NETLIST))
	@echo "rls_tile: $(UNIT_TILE_NETLIST)"
	@$(call unit_cells,rls_tile,1,$(UNIT_TILE_NETLIST))

BAD_SIZE_BUILD := $(SIZE_BUILD)/bad_inputs
bad_unit_cells = ! python3 scripts/unit_cells.py --top rls_solver $(1) > $(BAD_SIZE_BUILD)/report.txt \
  && grep -H '^FAIL unit cells' $(BAD_SIZE_BUILD)/report.txt

unit-cells-bad-inputs:
	@mkdir -p $(BAD_SIZE_BUILD)
	@sed '0,/^  DFFHQNx1_ASAP7_75t_R /s//  DFFHQNx1_ASAP7_75t_R = /' $(UNIT_TOP_NETLIST) > $(BAD_SIZE_BUILD)/broken_instance.v
	@sed '0,/^  wire /s//  @wire /' $(UNIT_TOP_NETLIST) > $(BAD_SIZE_BUILD)/stray_character.v
	@printf 'module rls_solver(clk);\n  input clk;\nendmodule\n' > $(BAD_SIZE_BUILD)/no_cells.v
	@echo "bad input: an instance statement that cannot be read"
	@$(call bad_unit_cells,$(BAD_SIZE_BUILD)/broken_instance.v)
	@echo "bad input: a line with a character outside the netlist syntax"
	@$(call bad_unit_cells,$(BAD_SIZE_BUILD)/stray_character.v)
	@echo "bad input: a top module without cells"
	@$(call bad_unit_cells,$(BAD_SIZE_BUILD)/no_cells.v)
	@echo "bad input: a missing netlist"
	@$(call bad_unit_cells,$(BAD_SIZE_BUILD)/missing.v)
	@echo "the unit count failed on every bad input"
