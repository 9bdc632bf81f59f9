.PHONY: flat-timing hierarchy-skew flat-sessions flat-timing-bad-inputs

FLAT_BUILD := $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_CORNERS := SS FF
FLAT_MODES := func capture shift
FLAT_RUN ?= flat-timing
FLAT_TIMEOUT ?= 1800
HIERARCHY_SKEW_LIMIT_PS ?= 30

flat-timing hierarchy-skew flat-sessions flat-timing-bad-inputs: THREADS := $(FLAT_THREADS)

FLAT_TOP_DATABASE := $(BUILD)/rls_solver/layout/results/asap7/rls_solver/base/6_final.odb
FLAT_TILE_DATABASE := $(BUILD)/rls_tile/layout/results/asap7/rls_tile/base/6_final.odb
FLAT_SCRIPTS := flow/rls_solver/flat_timing.tcl flow/common/write_spef.tcl flow/common/untimed_counts.tcl
FLAT_INPUTS := $(FLAT_TOP_DATABASE) $(FLAT_TILE_DATABASE) $(foreach mode,$(FLAT_MODES),constraints/rls_solver_$(mode).sdc)

# Parasitics and netlist of a level, written again when its database is newer. The netlist comes
# from the same database, since a level's final.v is written only at the end of its flow and can
# lag a layout that is being rebuilt. $(call flat_spef,database,level)
flat_spef = if [ ! -f $(1) ]; then echo "missing $(1)"; rm -f $(FLAT_BUILD)/$(2).spef $(FLAT_BUILD)/$(2).v; false; \
  elif [ ! $(FLAT_BUILD)/$(2).spef -nt $(1) ] || [ ! $(FLAT_BUILD)/$(2).v -nt $(1) ]; then \
    rm -f $(FLAT_BUILD)/$(2).spef $(FLAT_BUILD)/$(2).v; \
    SPEF_DATABASE=$(abspath $(1)) SPEF_FILE=$(abspath $(FLAT_BUILD))/$(2).spef.partial \
      SPEF_NETLIST=$(abspath $(FLAT_BUILD))/$(2).v.partial \
      $(call layout_session,flow/common/write_spef.tcl,$(FLAT_BUILD)/$(2).spef.log) \
      && mv $(FLAT_BUILD)/$(2).spef.partial $(FLAT_BUILD)/$(2).spef && mv $(FLAT_BUILD)/$(2).v.partial $(FLAT_BUILD)/$(2).v; \
  fi

# The sessions run in the open static timer, which is the one that sign-off's timing runs. The
# layout tool's own timer adds a delay for gate inputs that switch together, and in a flat session
# its arrival windows overlap on the tiles' shared clock path, which put 77 ps of such delay on one
# path inside a tile that the tile's own sign-off times at +41 ps (tools/README.rst).
flat_timer = sta -no_splash -threads $(THREADS) -exit $(abspath $(1)) > $(abspath $(2)) 2>&1

# One corner and mode a session, since a generated clock's latency mixes corners loaded together.
# The exit status and wall time go beside the results for the judge.
# $(call flat_session,folder,corner,mode,constraints,top spef,tile spef)
flat_session = mkdir -p $(1) && rm -f $(1)/summary.txt $(1)/skew_pairs.tsv $(1)/status \
  && start=$$(date +%s) \
  && { env -u RLS_SCAN_EN_FREE FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_SDC=$(abspath $(4)) \
    FLAT_TOP_NETLIST=$(abspath $(FLAT_BUILD))/rls_solver.v FLAT_TILE_NETLIST=$(abspath $(FLAT_BUILD))/rls_tile.v \
    FLAT_TOP_SPEF=$(abspath $(5)) FLAT_TILE_SPEF=$(abspath $(6)) FLAT_OUT=$(abspath $(1)) \
    timeout $(FLAT_TIMEOUT) $(call flat_timer,flow/rls_solver/flat_timing.tcl,$(1)/session.log); \
    status=$$?; } \
  && printf 'status %s\nseconds %s\n' $$status $$(( $$(date +%s) - start )) > $(1)/status \
  && echo "$(2) $(3): status $$status, $$(( $$(date +%s) - start )) s" && [ $$status -eq 0 ]

# Every session, run again when an input or script is newer than the last complete set. A failed
# session leaves no stamp and its status for the judges, so the recipe itself does not fail, and
# both judges wait for the same single run.
$(FLAT_BUILD)/sessions.stamp: $(wildcard $(FLAT_INPUTS)) $(FLAT_SCRIPTS)
	@mkdir -p $(FLAT_BUILD)
	@rm -f $@ $(FLAT_BUILD)/failed
	@failed=0; \
	$(call flat_spef,$(FLAT_TOP_DATABASE),rls_solver) || failed=1; \
	$(call flat_spef,$(FLAT_TILE_DATABASE),rls_tile) || failed=1; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    { $(call flat_session,$(FLAT_BUILD)/$${corner}_$${mode},$$corner,$$mode,constraints/rls_solver_$${mode}.sdc,$(FLAT_BUILD)/rls_solver.spef,$(FLAT_BUILD)/rls_tile.spef) \
	      || touch $(FLAT_BUILD)/failed; } & \
	  done; \
	  wait; \
	done; \
	if [ -e $(FLAT_BUILD)/failed ]; then failed=1; rm -f $(FLAT_BUILD)/failed; fi; \
	if [ $$failed -eq 0 ]; then touch $@; fi

flat-sessions: $(FLAT_BUILD)/sessions.stamp

flat_judge = python3 scripts/flat_timing.py $(1) --results $(2) --corners $(3) --modes $(4) --run $(FLAT_RUN) \
  --input "top database=$(FLAT_TOP_DATABASE)" --input "tile database=$(FLAT_TILE_DATABASE)" $(5)

flat-timing: $(FLAT_BUILD)/sessions.stamp
	@$(call flat_judge,timing,$(FLAT_BUILD),$(FLAT_CORNERS),$(FLAT_MODES),--report $(FLAT_BUILD)/flat_timing.txt)

hierarchy-skew: $(FLAT_BUILD)/sessions.stamp
	@$(call flat_judge,skew,$(FLAT_BUILD),$(FLAT_CORNERS),$(FLAT_MODES),\
	  --limit $(HIERARCHY_SKEW_LIMIT_PS) --report $(FLAT_BUILD)/hierarchy_skew.txt)

# Each judge on inputs that must fail it, for the reason given: a missing tile SPEF, the shift
# constraints with a 2 ns period against their 4 ns port delays, the shift constraints with scan_en
# held at the port (the tiles' gated registers then go unclocked), a skew limit of 1 ps, and a pair
# list cut short. Each must exit non-zero and print its own FAIL line.
FLAT_BAD := $(FLAT_BUILD)/bad
flat_expect_fail = { ! $(1) > $(FLAT_BAD)/$(2).txt 2>&1 && grep -E '$(3)' $(FLAT_BAD)/$(2).txt; } \
  || { echo "the check did not fail on $(2)"; false; }

flat-timing-bad-inputs: $(FLAT_BUILD)/sessions.stamp
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	@echo "bad input: the tile's SPEF missing"
	@$(call flat_session,$(FLAT_BAD)/no_spef/SS_func,SS,func,constraints/rls_solver_func.sdc,$(FLAT_BUILD)/rls_solver.spef,$(FLAT_BAD)/missing.spef) || true
	@$(call flat_expect_fail,$(call flat_judge,timing,$(FLAT_BAD)/no_spef,SS,func),no_spef,^FAIL SS func: session ended with status [1-9])
	@echo "bad input: the shift constraints at a 2 ns period"
	@sed 's/-period 10000 /-period 2000 /' constraints/rls_solver_shift.sdc > $(FLAT_BAD)/short_period.sdc
	@grep -q -- '-period 2000 ' $(FLAT_BAD)/short_period.sdc
	@$(call flat_session,$(FLAT_BAD)/short_period/SS_shift,SS,shift,$(FLAT_BAD)/short_period.sdc,$(FLAT_BUILD)/rls_solver.spef,$(FLAT_BUILD)/rls_tile.spef) || true
	@$(call flat_expect_fail,$(call flat_judge,timing,$(FLAT_BAD)/short_period,SS,shift),short_period,^FAIL SS shift: setup -)
	@echo "bad input: the shift constraints with scan_en held at the port, as in release 1.1"
	@sed 's/^set_case_analysis 1 \[get_pins -of_objects \[all_registers -cells\] -filter "lib_pin_name == SE"\]$$/set_case_analysis 1 [get_ports scan_en]/' \
	  constraints/rls_solver_shift.sdc > $(FLAT_BAD)/scan_en_at_port.sdc
	@grep -q '^set_case_analysis 1 \[get_ports scan_en\]$$' $(FLAT_BAD)/scan_en_at_port.sdc
	@$(call flat_session,$(FLAT_BAD)/scan_en_at_port/FF_shift,FF,shift,$(FLAT_BAD)/scan_en_at_port.sdc,$(FLAT_BUILD)/rls_solver.spef,$(FLAT_BUILD)/rls_tile.spef) || true
	@$(call flat_expect_fail,$(call flat_judge,timing,$(FLAT_BAD)/scan_en_at_port,FF,shift),scan_en_at_port,^FAIL FF shift: [1-9][0-9]* unclocked register clock pins)
	@echo "bad input: a skew limit of 1 ps on the crossings"
	@$(call flat_expect_fail,$(call flat_judge,skew,$(FLAT_BUILD),SS,func,--limit 1),limit_1ps,^FAIL SS func clk>axi_clk: )
	@echo "bad input: the pair list of a session cut to half"
	@mkdir -p $(FLAT_BAD)/cut_pairs/SS_func
	@cp $(FLAT_BUILD)/SS_func/summary.txt $(FLAT_BUILD)/SS_func/status $(FLAT_BAD)/cut_pairs/SS_func/
	@head -n $$(( $$(wc -l < $(FLAT_BUILD)/SS_func/skew_pairs.tsv) / 2 )) $(FLAT_BUILD)/SS_func/skew_pairs.tsv > $(FLAT_BAD)/cut_pairs/SS_func/skew_pairs.tsv
	@$(call flat_expect_fail,$(call flat_judge,skew,$(FLAT_BAD)/cut_pairs,SS,func,--limit 1000),cut_pairs,^FAIL SS func: .* pairs listed)
	@echo "every check failed on its bad input"
