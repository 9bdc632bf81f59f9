# self-checking benches of the tile and the top, built and run in Verilator
BENCH_BUILD ?= $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.952

FLOW_HOME ?= /opt/orfs/flow
BENCH_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
  SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
BENCH_RTL := rtl/rls_pkg.sv $(filter-out rtl/rls_pkg.sv,$(sort $(wildcard rtl/*.sv))) tb/models/fakeram_256x64.sv \
  $(BENCH_CELLS)
BENCH_TILE_FILES := $(BENCH_RTL) tb/rls_tile_tb.sv
BENCH_TOP_FILES := $(BENCH_RTL) tb/rls_solver_tb.sv
BENCH_CASES := $(wildcard tests/cases/*.hex)

TILE_RUNS := frames workload restart snapshot saturation reset
TOP_RUNS := workload registers core_reset axi_reset both_resets snapshot saturation frames conflicts phases lane_copies init_start \
  soak

BENCH_VERILATOR := verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS)

.PHONY: sim sim-tile sim-top cases

sim: sim-tile sim-top

cases:
	python3 tests/gen_cases.py

$(BENCH_BUILD)/tile/Vrls_tile_tb: $(BENCH_TILE_FILES)
	mkdir -p $(BENCH_BUILD)/tile
	$(BENCH_VERILATOR) --top-module rls_tile_tb --Mdir $(BENCH_BUILD)/tile/obj -o ../Vrls_tile_tb \
	  $(BENCH_TILE_FILES) > $(BENCH_BUILD)/tile/build.log 2>&1 || { tail -40 $(BENCH_BUILD)/tile/build.log; exit 1; }

$(BENCH_BUILD)/top/Vrls_solver_tb: $(BENCH_TOP_FILES)
	mkdir -p $(BENCH_BUILD)/top
	$(BENCH_VERILATOR) --top-module rls_solver_tb --Mdir $(BENCH_BUILD)/top/obj -o ../Vrls_solver_tb \
	  $(BENCH_TOP_FILES) > $(BENCH_BUILD)/top/build.log 2>&1 || { tail -40 $(BENCH_BUILD)/top/build.log; exit 1; }

# a run passes when it exits 0, its last line of its own is BENCH PASS, and no failure was printed
define bench_runs
	@passed=0; failed=0; \
	for run in $(2); do \
	  log=$(BENCH_BUILD)/$(1)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/$(1)/V$(3) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); echo "pass $(1) test=$$run ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $(1) test=$$run ($$seconds s, see $$log)"; \
	    grep -E 'ERROR|BENCH FAIL|%Error|%Fatal' $$log | head -n 5; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

sim-tile: $(BENCH_BUILD)/tile/Vrls_tile_tb $(BENCH_CASES)
	$(call bench_runs,tile,$(TILE_RUNS),rls_tile_tb)

sim-top: $(BENCH_BUILD)/top/Vrls_solver_tb $(BENCH_CASES)
	$(call bench_runs,top,$(TOP_RUNS),rls_solver_tb)
