.PHONY: clock-gate-case

# One clock gate and one scan flop in OpenSTA, OpenROAD's timer and the layout tool, with scan
# enable held at the port and at the flops' select pins (scripts/clock_gate_case). Held at the port,
# the two open timers leave the register unclocked, which is why the shift constraints hold it at the
# select pins; held there, every timer clocks it. The layout tool keeps the gate's clock arc either way.
CLOCK_GATE_CASE := $(BUILD)/clock_gate_case
clock_gate_timer_sta = sta -no_splash -exit
clock_gate_timer_openroad = openroad -no_splash -no_init -exit
clock-gate-case: THREADS := 1
clock_gate_run_sta = $(clock_gate_timer_sta) $(1) > $(2) 2>&1
clock_gate_run_openroad = $(clock_gate_timer_openroad) $(1) > $(2) 2>&1
clock_gate_run_layout = $(call layout_session,$(1),$(2))
clock_gate_session = FLOW_HOME=$(FLOW_HOME) CASE_SDC=$(abspath scripts/clock_gate_case/$(2).sdc) \
  CASE_OUT=$(abspath $(CLOCK_GATE_CASE))/$(1)_$(2).txt \
  $(call clock_gate_run_$(1),scripts/clock_gate_case/session.tcl,$(CLOCK_GATE_CASE)/$(1)_$(2).log) \
  || { echo "$(1) $(2): session failed, see $(CLOCK_GATE_CASE)/$(1)_$(2).log"; failed=1; }

clock-gate-case:
	@rm -rf $(CLOCK_GATE_CASE) && mkdir -p $(CLOCK_GATE_CASE)
	@failed=0; $(foreach timer,sta openroad layout,$(foreach case,at_port at_registers,$(call clock_gate_session,$(timer),$(case));)) \
	python3 scripts/clock_gate_case/judge.py \
	  $(foreach timer,sta openroad,untimed=$(CLOCK_GATE_CASE)/$(timer)_at_port.txt timed=$(CLOCK_GATE_CASE)/$(timer)_at_registers.txt) \
	  timed=$(CLOCK_GATE_CASE)/layout_at_port.txt timed=$(CLOCK_GATE_CASE)/layout_at_registers.txt \
	  && [ $$failed -eq 0 ]
