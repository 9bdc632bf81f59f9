.PHONY: checks check-scan check-scan-tile check-scan-top check-xprop check-xprop-tile check-xprop-top check-slvt checks-bad-inputs

CHECKS_BUILD := $(BUILD)/checks
CHECK_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
CHECK_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SLVT_LIMIT_PCT := 28

checks check-scan check-scan-tile check-scan-top check-slvt checks-bad-inputs: THREADS := $(CHECK_THREADS)

checks:
	@failed=0; \
	for check in check-scan check-xprop check-slvt; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$failed of 3 failed"; \
	[ $$failed -eq 0 ]

# the latest saved layout stage of each level
CHECK_STAGES := 3_place 4_cts 5_route 6_final
check_results = $(BUILD)/$(1)/layout/results/asap7/$(1)/base
check_stage = $(lastword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(call check_results,$(1))/$(stage).odb),$(stage))))
CHECK_TILE_STAGE ?= $(call check_stage,rls_tile)
CHECK_TOP_STAGE ?= $(call check_stage,rls_solver)

# a level's netlist at a stage, written again when its database is newer: $(call check_netlist,level,stage)
check_netlist = ( \
  if [ -z "$(2)" ]; then \
    rm -f $(CHECKS_BUILD)/$(1).v; echo "FAIL $(1): no saved layout under $(call check_results,$(1))"; exit 1; \
  fi; \
  mkdir -p $(CHECKS_BUILD); \
  if [ ! $(CHECKS_BUILD)/$(1).v -nt $(call check_results,$(1))/$(2).odb ] \
      || [ "$$(cat $(CHECKS_BUILD)/$(1).stage 2>/dev/null)" != "$(2)" ]; then \
    rm -f $(CHECKS_BUILD)/$(1).v $(CHECKS_BUILD)/$(1).stage; \
    $(call layout_netlist,$(BUILD)/$(1)/layout,$(1),$(2),$(CHECKS_BUILD)/$(1).partial.v) || exit 1; \
    mv $(CHECKS_BUILD)/$(1).partial.v $(CHECKS_BUILD)/$(1).v; echo $(2) > $(CHECKS_BUILD)/$(1).stage; \
  fi; \
  echo "$(1): netlist of stage $(2)" )

# scan shift through every chain of a netlist: $(call scan_shift,netlist,top,folder,more options)
scan_shift = python3 scripts/scan_shift.py prepare --netlist $(1) --top $(2) --kit $(CHECK_KIT_CELLS) --work $(3) $(4) \
  && { $(call scan_simulation,$(3),$(3)/simulation.log); python3 scripts/scan_shift.py judge --work $(3) --status $$?; }

check-scan: check-scan-tile check-scan-top

check-scan-tile:
	@$(call check_netlist,rls_tile,$(CHECK_TILE_STAGE))
	@$(call scan_shift,$(CHECKS_BUILD)/rls_tile.v,rls_tile,$(CHECKS_BUILD)/scan_rls_tile)

# every tile instance runs as the tile's own netlist
check-scan-top:
	@$(call check_netlist,rls_tile,$(CHECK_TILE_STAGE))
	@$(call check_netlist,rls_solver,$(CHECK_TOP_STAGE))
	@$(call scan_shift,$(CHECKS_BUILD)/rls_solver.v,rls_solver,$(CHECKS_BUILD)/scan_rls_solver,\
	  --tile-netlist $(CHECKS_BUILD)/rls_tile.v --ram-model tb/models/fakeram_256x64.sv --async-ports rst_n axi_rst_n)

# control outputs after reset, from X, in the RTL of each level: $(call xprop,level,plusargs,folder)
XPROP_FILES := rtl/rls_pkg.sv $(filter-out rtl/rls_pkg.sv,$(sort $(wildcard rtl/*.sv))) tb/models/fakeram_256x64.sv \
  $(addprefix $(CHECK_KIT_CELLS)/asap7sc7p5t_,SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
xprop = mkdir -p $(3) && printf '%s\n' $(abspath $(XPROP_FILES) tb/$(1)_xprop_tb.sv) > $(3)/$(1).f \
  && { $(call xprop_simulation,$(3),$(3)/$(1).f,$(1)_xprop_tb,$(3)/$(1).log,$(2)); status=$$?; \
       grep '^XPROP \(read \|snapshot \)' $(3)/$(1).log; python3 scripts/xprop_check.py $(1) $(3)/$(1).log $$status; }

check-xprop: check-xprop-tile check-xprop-top

check-xprop-tile:
	@$(call xprop,rls_tile,,$(CHECKS_BUILD)/xprop_rls_tile)

check-xprop-top:
	@$(call xprop,rls_solver,,$(CHECKS_BUILD)/xprop_rls_solver)

# SLVT share of each level and of the whole block
# a level without a layout is reported as failed, and the other is still measured
check-slvt:
	@$(call check_netlist,rls_tile,$(CHECK_TILE_STAGE)) || true
	@$(call check_netlist,rls_solver,$(CHECK_TOP_STAGE)) || true
	@python3 scripts/slvt_share.py --limit $(SLVT_LIMIT_PCT) rls_tile=$(CHECKS_BUILD)/rls_tile.v rls_solver=$(CHECKS_BUILD)/rls_solver.v

# each check on an input that must fail it: a cut chain, a flop whose scan enable is tied off, an
# unknown on an idle input, and a netlist with SLVT in place of every RVT cell
BAD_BUILD := $(CHECKS_BUILD)/bad
checks-bad-inputs:
	@$(call check_netlist,rls_tile,$(CHECK_TILE_STAGE))
	@mkdir -p $(BAD_BUILD)
	@sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(CHECKS_BUILD)/rls_tile.v > $(BAD_BUILD)/cut_chain.v
	@sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(CHECKS_BUILD)/rls_tile.v > $(BAD_BUILD)/scan_enable_off.v
	@sed "s/_ASAP7_75t_R /_ASAP7_75t_SL /" $(CHECKS_BUILD)/rls_tile.v > $(BAD_BUILD)/slvt_heavy.v
	@echo "bad input: the first scan input of the tile netlist tied low"
	@! ( set -o pipefail; $(call scan_shift,$(BAD_BUILD)/cut_chain.v,rls_tile,$(BAD_BUILD)/scan_cut_chain) | grep -v '^pass' )
	@echo "bad input: the first scan enable of the tile netlist tied low"
	@! ( set -o pipefail; $(call scan_shift,$(BAD_BUILD)/scan_enable_off.v,rls_tile,$(BAD_BUILD)/scan_enable_off) | grep -v '^pass' )
	@echo "bad input: an unknown on an idle input of each level"
	@! ( $(call xprop,rls_tile,+force_x,$(BAD_BUILD)/xprop_rls_tile) )
	@! ( $(call xprop,rls_solver,+force_x,$(BAD_BUILD)/xprop_rls_solver) )
	@echo "bad input: every RVT cell of the tile netlist made SLVT, and a missing netlist"
	@! python3 scripts/slvt_share.py --limit $(SLVT_LIMIT_PCT) rls_tile=$(BAD_BUILD)/slvt_heavy.v
	@! python3 scripts/slvt_share.py --limit $(SLVT_LIMIT_PCT) rls_tile=$(BAD_BUILD)/missing.v
	@echo "every check failed on its bad input"
