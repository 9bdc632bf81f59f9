.PHONY: power-breakdown power-breakdown-bad-inputs

# sign-off's power runs of both levels, by group and by unit
# POWER_SIGNOFF and POWER_TILE_VIEWS name the sign-off run and the tile views that it read
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_TILE_VIEWS ?= $(BUILD)/rls_solver/tile
POWER_DIR ?= $(BUILD)/reports/power
POWER_TIMEOUT ?= 3000
POWER_PERIOD := 0.952
POWER_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
power_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(POWER_NLDM)/asap7sc7p5t_$(group)))
POWER_SRAMS := $(foreach lane,0 1 2 3 4 5 6 7,u_cap_ram_$(lane)) u_snap_ram_0 u_snap_ram_1
power_script = python3 scripts/power_breakdown.py

# $(call power_session,level,corner libraries,corner,clocks,folder,extra settings)
power_session = rm -rf $(5) && mkdir -p $(5) \
  && $(6) POWER_LIBS="$(2)" POWER_NETLIST=$(abspath $(POWER_SIGNOFF)/$(1)/layout/final.v) POWER_TOP=$(1) \
    POWER_SPEF=$(abspath $(POWER_SIGNOFF)/$(1)/parasitics/$(3).spef) POWER_ACTIVITY=$(abspath $(POWER_DIR)/$(1)_activity.tsv) \
    POWER_OUT=$(abspath $(5)) POWER_CLOCKS="$(4)" \
    timeout $(POWER_TIMEOUT) sta -no_splash -threads 1 -exit $(abspath flow/common/power_breakdown.tcl) > $(5).log 2>&1 \
  && grep -q '^POWER FINISHED' $(5).log || { grep -v 'Warning 1212' $(5).log | tail -5; false; }

POWER_TOP_TT := $(call power_libs,TT) $(SRAM_LIB) $(abspath $(POWER_TILE_VIEWS)/rls_tile_typical.lib)
POWER_TOP_SS := $(call power_libs,SS) $(SRAM_LIB) $(abspath $(POWER_TILE_VIEWS)/rls_tile_slow.lib)
TILE_CLOCKS := clk $(POWER_PERIOD)
TOP_CLOCKS := clk $(POWER_PERIOD) axi_clk 1.904

power-breakdown: scripts/power_breakdown.py flow/common/power_breakdown.tcl
	mkdir -p $(POWER_DIR)
	$(power_script) activity --activity $(POWER_SIGNOFF)/rls_tile/activity/activity.tcl --out $(POWER_DIR)/rls_tile_activity.tsv
	$(power_script) activity --activity $(POWER_SIGNOFF)/rls_solver/activity/activity.tcl --out $(POWER_DIR)/rls_solver_activity.tsv
	$(call power_session,rls_tile,$(call power_libs,TT),TT,$(TILE_CLOCKS),$(POWER_DIR)/rls_tile_TT)
	$(call power_session,rls_tile,$(call power_libs,SS),SS,$(TILE_CLOCKS),$(POWER_DIR)/rls_tile_SS,POWER_LEAKAGE_ONLY=1)
	$(call power_session,rls_solver,$(POWER_TOP_TT),TT,$(TOP_CLOCKS),$(POWER_DIR)/rls_solver_TT)
	$(call power_session,rls_solver,$(POWER_TOP_SS),SS,$(TOP_CLOCKS),$(POWER_DIR)/rls_solver_SS,POWER_LEAKAGE_ONLY=1)
	$(power_script) breakdown --level rls_tile --session $(POWER_DIR)/rls_tile_TT --slow $(POWER_DIR)/rls_tile_SS \
	  --activity $(POWER_DIR)/rls_tile_activity.tsv --netlist $(POWER_SIGNOFF)/rls_tile/layout/final.v \
	  --libs $(call power_libs,TT) --period $(POWER_PERIOD) --out $(POWER_DIR)/rls_tile.json
	$(power_script) breakdown --level rls_solver --session $(POWER_DIR)/rls_solver_TT --slow $(POWER_DIR)/rls_solver_SS \
	  --activity $(POWER_DIR)/rls_solver_activity.tsv --netlist $(POWER_SIGNOFF)/rls_solver/layout/final.v \
	  --libs $(POWER_TOP_TT) --macro fakeram_256x64 rls_tile --period $(POWER_PERIOD) --out $(POWER_DIR)/rls_solver.json
	$(power_script) sram --activity $(POWER_DIR)/rls_solver_activity.tsv --liberty $(SRAM_LIB) \
	  --report $(POWER_SIGNOFF)/rls_solver/report.json --limits signoff/rls_solver.limits.toml \
	  --period $(POWER_PERIOD) --instances $(POWER_SRAMS) --out $(POWER_DIR)/srams.json
	$(power_script) table --tile $(POWER_DIR)/rls_tile.json --top $(POWER_DIR)/rls_solver.json --srams $(POWER_DIR)/srams.json \
	  --tile-report $(POWER_SIGNOFF)/rls_tile/report.json --top-report $(POWER_SIGNOFF)/rls_solver/report.json \
	  --out $(POWER_DIR)/tables.rst

# each bad input must stop the script with its own message
POWER_BAD := $(POWER_DIR)/bad
power_expect_fail = { ! ( $(1) ) > $(POWER_BAD)/$(strip $(2)).log 2>&1 && grep -E $(strip $(3)) $(POWER_BAD)/$(strip $(2)).log; } \
  || { echo "the power breakdown did not fail on $(strip $(2))"; false; }

power-breakdown-bad-inputs: scripts/power_breakdown.py
	@test -f $(POWER_DIR)/rls_tile.json || { echo "run make power-breakdown first"; false; }
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	@echo "bad input: an activity line that is not an activity"
	@sed '3s/.*/set "::so::activity(rst_n)" {fast 0.5}/' $(POWER_SIGNOFF)/rls_tile/activity/activity.tcl > $(POWER_BAD)/activity.tcl
	@$(call power_expect_fail,$(power_script) activity --activity $(POWER_BAD)/activity.tcl --out $(POWER_BAD)/activity.tsv,\
	  unparsed,'activity.tcl:3: .fast. is not a number')
	@echo "bad input: an instance report without the factor file's clock gates"
	@cp -r $(POWER_DIR)/rls_tile_TT $(POWER_BAD)/cut && grep -v 'u_gate.u_icg' $(POWER_DIR)/rls_tile_TT/instances.txt > $(POWER_BAD)/cut/instances.txt
	@$(call power_expect_fail,$(power_script) breakdown --level rls_tile --session $(POWER_BAD)/cut --slow $(POWER_DIR)/rls_tile_SS \
	  --activity $(POWER_DIR)/rls_tile_activity.tsv --netlist $(POWER_SIGNOFF)/rls_tile/layout/final.v \
	  --libs $(call power_libs,TT) --period $(POWER_PERIOD) --out $(POWER_BAD)/cut.json,\
	  cut,'130 instances of the netlist have no power row')
	@echo "bad input: a missing instance report"
	@$(call power_expect_fail,$(power_script) breakdown --level rls_tile --session $(POWER_BAD)/none --slow $(POWER_DIR)/rls_tile_SS \
	  --activity $(POWER_DIR)/rls_tile_activity.tsv --netlist $(POWER_SIGNOFF)/rls_tile/layout/final.v \
	  --libs $(call power_libs,TT) --period $(POWER_PERIOD) --out $(POWER_BAD)/none.json,\
	  missing,'No such file')
	@echo "bad input: an SRAM without activity on its chip enable"
	@grep -v '^u_cap_ram_3.u_ram.ce_in' $(POWER_DIR)/rls_solver_activity.tsv > $(POWER_BAD)/no_enable.tsv
	@$(call power_expect_fail,$(power_script) sram --activity $(POWER_BAD)/no_enable.tsv --liberty $(SRAM_LIB) \
	  --report $(POWER_SIGNOFF)/rls_solver/report.json --limits signoff/rls_solver.limits.toml \
	  --period $(POWER_PERIOD) --instances $(POWER_SRAMS) --out $(POWER_BAD)/no_enable.json,\
	  no_enable,'no activity for u_cap_ram_3.u_ram.ce_in')
	@echo "bad input: a timer session on parasitics that are missing"
	@$(call power_expect_fail,$(call power_session,rls_tile,$(call power_libs,TT),XX,$(TILE_CLOCKS),$(POWER_BAD)/session),\
	  no_spef,'POWER ERROR: no parasitics')
	@echo "power-breakdown-bad-inputs: 5 of 5 bad inputs failed as expected"
