# both benches in the four-state simulator, every run of each, from X
POPPY_BUILD ?= $(BUILD)/bench/poppy
POPPY_SEED ?= 1

.PHONY: sim-four-state

define poppy_runs
	@passed=0; failed=0; \
	for run in $(2); do \
	  log=$(POPPY_BUILD)/$(1)_$$run.log; \
	  poppy sim -f $(POPPY_BUILD)/$(1).f --top $(3) --timescale 1ns/1ps --threads $(BENCH_THREADS) --seed $(POPPY_SEED) \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  last=$$(tail -n 1 $$log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|Error|Fatal' $$log; then \
	    passed=$$((passed + 1)); echo "pass poppy $(1) test=$$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL poppy $(1) test=$$run (see $$log)"; \
	    grep -E 'ERROR|BENCH FAIL|Error|Fatal' $$log | head -n 5; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# the file lists come from mk/sim.mk, which is read after this file
sim-four-state:
	mkdir -p $(POPPY_BUILD)
	printf '%s\n' $(BENCH_TILE_FILES) > $(POPPY_BUILD)/tile.f
	printf '%s\n' $(BENCH_TOP_FILES) > $(POPPY_BUILD)/top.f
	$(call poppy_runs,tile,$(TILE_RUNS),rls_tile_tb)
	$(call poppy_runs,top,$(TOP_RUNS),rls_solver_tb)
