.PHONY: timing-report timing-report-files timing-report-bad-inputs

TIMING_DIR ?= $(BUILD)/reports/timing
TIMING_THREADS ?= 4
TIMING_TIMEOUT ?= 1800
TIMING_MODES := func capture shift
TIMING_CORNERS := SS FF
timing_suffix_SS := slow
timing_suffix_FF := fast

# The reports read the hand-off netlists in OpenROAD's timer, which sign-off runs, with the hand-off's
# parasitics of the same corner, which are sign-off's own extraction, so they come after the hand-off.
# The layout tool's timer read the tile's carry chains up to 55 ps lower than sign-off on release
# 1.1's tile (its rehearsal reported -32.6 ps where sign-off meets +22.5 ps; runs/timer-compare-1.rst
# gives the cause), so it no longer writes these reports; its untimed counts stay in the hand-off's
# sessions.
.NOTPARALLEL: timing-report
timing-report: $(HANDOFF_LAYOUTS)
	$(MAKE) --no-print-directory timing-report-files

timing-report-files timing-report-bad-inputs: THREADS := $(TIMING_THREADS)

# one level, mode and corner a session, since a generated clock's latency mixes corners loaded together:
# $(call timing_session,level,mode,corner,netlist,parasitics,macro views,macro abstracts,folder)
timing_timer = openroad -exit -no_init -no_splash -threads $(THREADS) $(abspath $(1)) > $(abspath $(2)) 2>&1
timing_session = rm -rf $(8) && mkdir -p $(8) \
  && REPORT_LEVEL=$(1) REPORT_MODE=$(2) REPORT_CORNER=$(3) REPORT_NETLIST=$(abspath $(4)) REPORT_SPEF=$(abspath $(5)) \
    REPORT_MACRO_LIBS="$(6)" REPORT_MACRO_LEFS="$(7)" REPORT_SDC=$(abspath constraints/$(1)_$(2).sdc) \
    REPORT_OUT=$(abspath $(8)) FLOW_HOME=$(FLOW_HOME) \
    timeout $(TIMING_TIMEOUT) $(call timing_timer,flow/common/timing_report.tcl,$(8)/session.log) \
  || { echo "$(1) $(2) $(3): session failed, see $(8)/session.log"; false; }

timing_tile = $(call timing_session,rls_tile,$(1),$(2),$(HANDOFF_TILE)/rls_tile.v,\
  $(HANDOFF_TILE)/rls_tile_$(timing_suffix_$(2)).spef,,,$(3))
timing_top_views = $(abspath $(HANDOFF_TOP_TILE)/rls_tile_$(timing_suffix_$(1)).lib) $(HANDOFF_SRAM_LIB)
timing_top_abstracts = $(abspath $(HANDOFF_TILE)/rls_tile.lef) $(HANDOFF_SRAM_LEF)
timing_top = $(call timing_session,rls_solver,$(1),$(2),$(HANDOFF_TOP)/rls_solver.v,\
  $(HANDOFF_TOP)/rls_solver_$(timing_suffix_$(2)).spef,$(call timing_top_views,$(2)),$(timing_top_abstracts),$(3))

TIMING_INPUTS := flow/common/timing_report.tcl flow/common/untimed_counts.tcl \
  $(HANDOFF_TILE)/rls_tile.v $(HANDOFF_TOP)/rls_solver.v \
  $(foreach corner,$(TIMING_CORNERS),$(HANDOFF_TILE)/rls_tile_$(timing_suffix_$(corner)).spef \
    $(HANDOFF_TOP)/rls_solver_$(timing_suffix_$(corner)).spef)
# The summary also gathers each session's untimed counts, this report's and those of the hand-off's
# constraints check in OpenROAD's timer, OpenSTA and the layout tool, and fails on a nonzero count
# that has no reason. $(call timing_summary,reports folder,summary,counts)
timing_summary = python3 scripts/timing_summary.py --levels rls_tile rls_solver --modes $(TIMING_MODES) \
  --corners $(TIMING_CORNERS) --handoff $(HANDOFF_SDC_WORK) --folder $(1) --out $(2) --counts $(3)

# A failed session leaves no summary, which the summary script then fails on.
timing-report-files: $(TIMING_INPUTS)
	@failed=0; \
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
	  $(call timing_tile,$(mode),$(corner),$(TIMING_DIR)/rls_tile/$(mode)_$(corner)) || failed=1; \
	  $(call timing_top,$(mode),$(corner),$(TIMING_DIR)/rls_solver/$(mode)_$(corner)) || failed=1;)) \
	$(call timing_summary,$(TIMING_DIR),$(TIMING_DIR)/summary.csv,$(TIMING_DIR)/untimed_counts.csv) && [ $$failed -eq 0 ]

# The summary on reports that must fail it, each for its own reason: a session on parasitics that
# are missing, a report whose worst setup slack reads n/a, and a report cut off before its end.
TIMING_BAD := $(TIMING_DIR)/bad
timing_expect_fail = { ! $(call timing_summary,$(TIMING_BAD)/$(1),$(TIMING_BAD)/$(1).csv,$(TIMING_BAD)/$(1)_counts.csv) > $(TIMING_BAD)/$(1).txt 2>&1 \
  && grep -E '$(strip $(2))' $(TIMING_BAD)/$(1).txt; } || { echo "the summary did not fail on $(1)"; false; }
timing_bad_copy = mkdir -p $(TIMING_BAD)/$(1) && cp -r $(TIMING_DIR)/rls_tile $(TIMING_DIR)/rls_solver $(TIMING_BAD)/$(1)/

timing-report-bad-inputs: $(TIMING_INPUTS)
	@test -f $(TIMING_DIR)/summary.csv || { echo "run make timing-report first"; false; }
	@rm -rf $(TIMING_BAD) && mkdir -p $(TIMING_BAD)
	@echo "bad input: the top's FF parasitics missing in shift mode"
	@$(call timing_bad_copy,no_spef)
	@$(call timing_session,rls_solver,shift,FF,$(HANDOFF_TOP)/rls_solver.v,$(TIMING_BAD)/missing.spef,\
	  $(call timing_top_views,FF),$(timing_top_abstracts),$(TIMING_BAD)/no_spef/rls_solver/shift_FF) || true
	@$(call timing_expect_fail,no_spef,^FAIL rls_solver shift FF: .*summary.txt is missing)
	@echo "bad input: the tile's worst setup slack unreadable"
	@$(call timing_bad_copy,unparsed)
	@sed -i 's/^setup_wns .*/setup_wns n\/a/' $(TIMING_BAD)/unparsed/rls_tile/capture_SS/summary.txt
	@$(call timing_expect_fail,unparsed,^FAIL .*rls_tile/capture_SS/summary.txt: line [0-9]+ unparsed: .setup_wns n/a.)
	@echo "bad input: the top's report cut off before its end"
	@$(call timing_bad_copy,cut)
	@head -n 20 $(TIMING_DIR)/rls_solver/func_FF/summary.txt > $(TIMING_BAD)/cut/rls_solver/func_FF/summary.txt
	@$(call timing_expect_fail,cut,^FAIL .*rls_solver/func_FF/summary.txt: the report is cut short)
	@echo "bad input: the tile's shift report with gated registers unclocked"
	@$(call timing_bad_copy,unclocked)
	@sed -i 's/^count unclocked_register_clock_pins .*/count unclocked_register_clock_pins 6513/' \
	  $(TIMING_BAD)/unclocked/rls_tile/shift_SS/summary.txt
	@$(call timing_expect_fail,unclocked,^FAIL rls_tile shift SS OpenROAD on the project .report. constraints: 6513 unclocked register clock pins)
	@echo "bad input: the top's capture report without its count of unconstrained endpoints"
	@$(call timing_bad_copy,no_count)
	@sed -i '/^count unconstrained_endpoints /d' $(TIMING_BAD)/no_count/rls_solver/capture_FF/summary.txt
	@$(call timing_expect_fail,no_count,^FAIL .*rls_solver/capture_FF/summary.txt: line [0-9]+ unparsed|^FAIL .*rls_solver/capture_FF/summary.txt: no count unconstrained_endpoints)
	@echo "the summary failed on every bad input"
