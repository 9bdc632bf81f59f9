.PHONY: timer-compare timer-compare-bad-inputs

TIMER_COMPARE_RUN ?= timer-compare-1
TIMER_COMPARE_DIR ?= $(BUILD)/reports/timer_compare
TIMER_COMPARE_SIGNOFF ?= $(BUILD)/signoff/rls_tile
TIMER_COMPARE_THREADS ?= 4
TIMER_COMPARE_TIMEOUT ?= 1800
TIMER_COMPARE_WINDOW_PS ?= 100
TIMER_COMPARE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
TIMER_COMPARE_LEFS := $(TIMER_COMPARE_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TIMER_COMPARE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

timer-compare timer-compare-bad-inputs: THREADS := $(TIMER_COMPARE_THREADS)

# The tile at SS in func mode, read by the open static timer that sign-off's timing runs and by the
# layout tool's timer, from sign-off's netlist and extraction and the project's constraints. The
# layout tool's worst path is found first, so that the open timer can report it beside its own.
# $(call timer_compare_session,name,timer,folder,paths,settings[,parasitics])
timer_compare_open = sta -no_splash -threads $(THREADS) -exit $(abspath $(1)) > $(abspath $(2)) 2>&1
timer_compare_session = rm -rf $(3) && mkdir -p $(3) \
  && COMPARE_NAME=$(1) COMPARE_CORNER=SS COMPARE_TOP=rls_tile \
    COMPARE_NETLIST=$(abspath $(TIMER_COMPARE_SIGNOFF)/layout/final.v) \
    COMPARE_SPEF=$(abspath $(or $(6),$(TIMER_COMPARE_SIGNOFF)/parasitics/SS.spef)) \
    COMPARE_SDC=$(abspath constraints/rls_tile_func.sdc) COMPARE_OUT=$(abspath $(3)) \
    COMPARE_PATHS="$(strip $(4))" COMPARE_SETUP="$(strip $(5))" $(if $(filter layout_session,$(2)),COMPARE_LEFS="$(TIMER_COMPARE_LEFS)") \
    timeout $(TIMER_COMPARE_TIMEOUT) $(call $(2),flow/common/timer_compare.tcl,$(3)/session.log) \
  || { echo "$(1): session failed, see $(3)/session.log"; tail -5 $(3)/session.log; false; }

timer_compare_script = python3 scripts/timer_compare.py --window $(TIMER_COMPARE_WINDOW_PS)
timer_compare_folders = --first $(1)/layout_first --signoff $(1)/signoff --layout $(1)/layout --tables $(1)/layout_tables

timer-compare: flow/common/timer_compare.tcl scripts/timer_compare.py $(LAYOUT_TIMER_TABLES)
	@mkdir -p $(TIMER_COMPARE_DIR)
	@rm -f $(TIMER_COMPARE_DIR)/compare.txt $(TIMER_COMPARE_DIR)/paths.txt
	@$(call timer_compare_session,layout_first,layout_session,$(TIMER_COMPARE_DIR)/layout_first)
	@$(call timer_compare_session,signoff,timer_compare_open,$(TIMER_COMPARE_DIR)/signoff,\
	  $(abspath $(TIMER_COMPARE_DIR)/layout_first/worst_path.txt))
	@cat $(TIMER_COMPARE_DIR)/layout_first/worst_path.txt $(TIMER_COMPARE_DIR)/signoff/worst_path.txt > $(TIMER_COMPARE_DIR)/paths.txt
	@$(call timer_compare_session,layout,layout_session,$(TIMER_COMPARE_DIR)/layout,$(abspath $(TIMER_COMPARE_DIR)/paths.txt))
	@$(call timer_compare_session,layout_tables,layout_session,$(TIMER_COMPARE_DIR)/layout_tables,\
	  $(abspath $(TIMER_COMPARE_DIR)/paths.txt),$(abspath $(LAYOUT_TIMER_TABLES)))
	@$(timer_compare_script) --run $(TIMER_COMPARE_RUN) $(call timer_compare_folders,$(TIMER_COMPARE_DIR)) \
	  --signoff-report $(TIMER_COMPARE_SIGNOFF)/report.json --out $(TIMER_COMPARE_DIR)/compare.txt
	@cat $(TIMER_COMPARE_DIR)/compare.txt

# Each bad input must stop the comparison with its own message: a session on parasitics that are
# missing, a path that one session does not find, a path report cut off before its slack, and a
# summary cut short.
TIMER_COMPARE_BAD := $(TIMER_COMPARE_DIR)/bad
timer_compare_bad_copy = rm -rf $(TIMER_COMPARE_BAD)/$(1) && mkdir -p $(TIMER_COMPARE_BAD)/$(1) \
  && cp -r $(foreach session,layout_first signoff layout layout_tables,$(TIMER_COMPARE_DIR)/$(session)) $(TIMER_COMPARE_BAD)/$(1)/
timer_compare_expect_fail = { ! $(timer_compare_script) --run bad $(call timer_compare_folders,$(TIMER_COMPARE_BAD)/$(1)) \
  --signoff-report $(TIMER_COMPARE_SIGNOFF)/report.json --out $(TIMER_COMPARE_BAD)/$(1).txt > $(TIMER_COMPARE_BAD)/$(1).log 2>&1 \
  && grep -E '$(strip $(2))' $(TIMER_COMPARE_BAD)/$(1).log; } || { echo "the comparison did not fail on $(1)"; false; }

timer-compare-bad-inputs: flow/common/timer_compare.tcl scripts/timer_compare.py
	@test -f $(TIMER_COMPARE_DIR)/compare.txt || { echo "run make timer-compare first"; false; }
	@rm -rf $(TIMER_COMPARE_BAD) && mkdir -p $(TIMER_COMPARE_BAD)
	@echo "bad input: parasitics missing"
	@$(call timer_compare_bad_copy,no_spef)
	@rm -rf $(TIMER_COMPARE_BAD)/no_spef/layout_tables
	@! ( $(call timer_compare_session,layout_tables,layout_session,$(TIMER_COMPARE_BAD)/no_spef/layout_tables,\
	  $(abspath $(TIMER_COMPARE_DIR)/paths.txt),$(abspath $(LAYOUT_TIMER_TABLES)),$(TIMER_COMPARE_BAD)/missing.spef) ) \
	  || { echo "the session did not fail on missing parasitics"; false; }
	@$(call timer_compare_expect_fail,no_spef,^FAIL .*layout_tables/summary.txt is missing)
	@echo "bad input: the open timer's worst path not found in the layout tool's session"
	@$(call timer_compare_bad_copy,no_path)
	@sed -i 's/^path signoff .*/path signoff none/' $(TIMER_COMPARE_BAD)/no_path/layout/summary.txt
	@$(call timer_compare_expect_fail,no_path,^FAIL .*layout/summary.txt: path signoff not found)
	@echo "bad input: a path report cut off before its slack"
	@$(call timer_compare_bad_copy,cut_path)
	@sed -i '/slack (MET)/d; /slack (VIOLATED)/d' $(TIMER_COMPARE_BAD)/cut_path/signoff/paths.txt
	@$(call timer_compare_expect_fail,cut_path,^FAIL .*signoff/paths.txt: path .* has no slack line)
	@echo "bad input: a summary cut short"
	@$(call timer_compare_bad_copy,cut_summary)
	@sed -i '/^end$$/d' $(TIMER_COMPARE_BAD)/cut_summary/layout_first/summary.txt
	@$(call timer_compare_expect_fail,cut_summary,^FAIL .*layout_first/summary.txt: the summary is cut short)
	@echo "the comparison failed on every bad input"
