# Survivors of the sign-off mutant check, and one-line faults that passed every bench run, planted by
# hand in copies of the RTL under $(MUTANT_BUILD) (scripts/mutants/plant.py): the runs that kill them and
# the proofs of those that no input shows.
MUTANT_BUILD ?= $(BUILD)/mutants
MUTANT_PLANT := python3 scripts/mutants/plant.py
# mk/sim.mk's cell models, named here since this file is read before it
FLOW_HOME ?= /opt/orfs/flow
MUTANT_CELLS_AND_MODELS := tb/models/fakeram_256x64.sv $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
  SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)

.PRECIOUS: $(MUTANT_BUILD)/%/files.f
.PHONY: mutant-kills mutant-kill-M3 mutant-kill-M4 mutant-kill-F1 mutant-proofs mutant-proofs-bad-inputs \
  mutant-formal-copy-bench mutant-formal-copy-bad-inputs

# a copy of the RTL with one mutant: $(MUTANT_BUILD)/NAME/files.f
$(MUTANT_BUILD)/%/files.f: scripts/mutants/plant.py $(wildcard rtl/*.sv)
	$(MUTANT_PLANT) $* $(MUTANT_BUILD)/$*

# benches on a mutated copy, built as mk/sim.mk builds them
$(MUTANT_BUILD)/%/bench/top/Vrls_solver_tb: $(MUTANT_BUILD)/%/files.f tb/rls_solver_tb.sv $(MUTANT_CELLS_AND_MODELS)
	mkdir -p $(@D)
	$(BENCH_VERILATOR) --top-module rls_solver_tb --Mdir $(@D)/obj -o ../Vrls_solver_tb \
	  $$(cat $<) $(MUTANT_CELLS_AND_MODELS) tb/rls_solver_tb.sv > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

$(MUTANT_BUILD)/%/bench/tile/Vrls_tile_tb: $(MUTANT_BUILD)/%/files.f tb/rls_tile_tb.sv $(MUTANT_CELLS_AND_MODELS)
	mkdir -p $(@D)
	$(BENCH_VERILATOR) --top-module rls_tile_tb --Mdir $(@D)/obj -o ../Vrls_tile_tb \
	  $$(cat $<) $(MUTANT_CELLS_AND_MODELS) tb/rls_tile_tb.sv > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# a kill: the run fails on the mutant, by the pass rule of mk/sim.mk; the same run on the RTL is
# make sim-top or sim-tile. $(call mutant_kill,mutant,level,run,bench binary)
define mutant_kill
	@log=$(MUTANT_BUILD)/$(1)/bench/$(2)/$(3).log; start=$$(date +%s.%N); \
	$(MUTANT_BUILD)/$(1)/bench/$(2)/$(4) +test=$(3) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log; then \
	  echo "SURVIVES $(1) $(2) test=$(3) ($$seconds s, see $$log)"; exit 1; \
	else \
	  echo "killed $(1) by $(2) test=$(3) ($$seconds s)"; grep -m 3 -E 'ERROR|%Error|%Fatal' $$log || true; \
	fi
endef

mutant-kill-M4: $(MUTANT_BUILD)/M4/bench/top/Vrls_solver_tb
	$(call mutant_kill,M4,top,soak,Vrls_solver_tb)

mutant-kill-M3: $(MUTANT_BUILD)/M3/bench/tile/Vrls_tile_tb
	$(call mutant_kill,M3,tile,frames,Vrls_tile_tb)

# the AXI phase flop stuck at 0: the workload run times a CAPTURE event on each clk phase
mutant-kill-F1: $(MUTANT_BUILD)/F1/bench/top/Vrls_solver_tb
	$(call mutant_kill,F1,top,workload,Vrls_solver_tb)

mutant-kills: mutant-kill-M3 mutant-kill-M4 mutant-kill-F1

# proofs of the survivors that no input shows, at the tile's ports (the top sees a tile only at its
# ports): the equivalence checker from a reset, and the open tools' sequential check as a stand-in.
# Fails when a tool finds a mutant not equivalent; undecided proofs are listed as such, never as passes.
MUTANT_PROOFS := T1 T1h T2 M1 M2
mutant_proof = bash scripts/mutants/proof.sh $(1) rls_tile $(MUTANT_BUILD)

$(MUTANT_BUILD)/%/proof.csv: scripts/mutants/proof.sh scripts/mutants/seq_equiv.sh scripts/mutants/formal_copy.py \
  scripts/mutants/plant.py tools/mutant_equiv.sh $(wildcard rtl/*.sv)
	$(call mutant_proof,$*)

mutant-proofs: $(addprefix $(MUTANT_BUILD)/,$(addsuffix /proof.csv,$(MUTANT_PROOFS)))
	@{ echo "mutant,tool,result,seconds"; for m in $(MUTANT_PROOFS); do tail -n +2 $(MUTANT_BUILD)/$$m/proof.csv; done; } \
	  | tee $(MUTANT_BUILD)/proofs.csv
	@echo "$$(grep -c ',equivalent,' $(MUTANT_BUILD)/proofs.csv) proofs passed, $$(grep -c ',undecided' $(MUTANT_BUILD)/proofs.csv) undecided"

# the same proof on a mutant that the ports show (tap_value resetting to 1) must fail
mutant-proofs-bad-inputs: mutant-formal-copy-bad-inputs
	@if $(call mutant_proof,BAD-tap-reset); then echo "the proof passed an observable mutant"; exit 1; \
	else echo "the proof failed on BAD-tap-reset, as it must"; fi

# the formal copy that the open tools' proof reads (scripts/mutants/formal_copy.py), in the tile bench:
# its gated registers, which load under their gates' enables, must pass every tile run as the RTL does.
# FORMAL_COPY_OPEN names a gate enable to leave open in the copy, for the bad inputs.
MUTANT_FORMAL ?= $(MUTANT_BUILD)/formal-copy
FORMAL_COPY_OPEN ?=
MUTANT_FORMAL_MODELS := tb/models/fakeram_256x64.sv $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)

$(MUTANT_FORMAL)/tile/Vrls_tile_tb: scripts/mutants/formal_copy.py scripts/mutants/plant.py $(wildcard rtl/*.sv) \
  tb/rls_tile_tb.sv $(MUTANT_FORMAL_MODELS)
	rm -rf $(MUTANT_FORMAL)
	$(MUTANT_PLANT) none $(MUTANT_FORMAL)
	python3 scripts/mutants/formal_copy.py $(MUTANT_FORMAL)/rtl
	$(if $(FORMAL_COPY_OPEN),grep -q 'if ($(FORMAL_COPY_OPEN)) begin' $(MUTANT_FORMAL)/rtl/*.sv \
	  && sed -i 's/if ($(FORMAL_COPY_OPEN)) begin/if (1'"'"'b1) begin/' $(MUTANT_FORMAL)/rtl/*.sv)
	mkdir -p $(@D)
	$(BENCH_VERILATOR) --top-module rls_tile_tb --Mdir $(@D)/obj -o ../Vrls_tile_tb \
	  $$(cat $(MUTANT_FORMAL)/files.f) $(MUTANT_FORMAL)/rtl/formal_cells.v $(MUTANT_FORMAL_MODELS) tb/rls_tile_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

mutant-formal-copy-bench: BENCH_BUILD = $(MUTANT_FORMAL)
mutant-formal-copy-bench: $(MUTANT_FORMAL)/tile/Vrls_tile_tb $(BENCH_CASES)
	$(call bench_runs,tile,$(TILE_RUNS),rls_tile_tb)

# the formal copy stops on a copy of the RTL whose gates it does not find as it expects:
# $(call formal_copy_bad,name,edit in the copy's folder,expected message)
MUTANT_FORMAL_BAD := $(MUTANT_BUILD)/formal-copy-bad
define formal_copy_bad
	@folder=$(MUTANT_FORMAL_BAD)/$(1); rm -rf $$folder; cp -r $(MUTANT_FORMAL_BAD)/none/rtl $$folder; \
	( cd $$folder && $(2) ); \
	if python3 scripts/mutants/formal_copy.py $$folder > $$folder.log 2>&1; then \
	  echo "the formal copy took $(1)"; exit 1; \
	elif grep -q "$(3)" $$folder.log; then \
	  echo "the formal copy stops on $(1), as it must: $$(cat $$folder.log)"; \
	else \
	  echo "the formal copy failed on $(1) for another reason: $$(cat $$folder.log)"; exit 1; \
	fi
endef

mutant-formal-copy-bad-inputs:
	@rm -rf $(MUTANT_FORMAL_BAD); mkdir -p $(MUTANT_FORMAL_BAD)
	@$(MUTANT_PLANT) none $(MUTANT_FORMAL_BAD)/none
	@cp -r $(MUTANT_FORMAL_BAD)/none/rtl $(MUTANT_FORMAL_BAD)/good
	@python3 scripts/mutants/formal_copy.py $(MUTANT_FORMAL_BAD)/good && echo "the formal copy takes the RTL"
	$(call formal_copy_bad,stage-28-free,sed -i 's/posedge stage_clk\[28\]/posedge clk/' rls_boundary.sv,occur in 36 blocks)
	$(call formal_copy_bad,gain-out-renamed,sed -i 's/gain_out_clk/gain_last_clk/g' rls_rotator.sv,drives gain_last_clk)
	$(call formal_copy_bad,pair-enable,sed -i 's/(load_pair)/(slot_valid)/' rls_rotator.sv,enabled by slot_valid)
	$(call formal_copy_bad,boundary-missing,rm rls_boundary.sv,rls_boundary.sv is missing)
	@if $(MAKE) --no-print-directory mutant-formal-copy-bench MUTANT_FORMAL=$(MUTANT_BUILD)/formal-copy-open \
	  FORMAL_COPY_OPEN=gain_load; then echo "the tile bench passed a formal copy with the gain rows' gates open"; exit 1; \
	else echo "the tile bench fails on a formal copy with the gain rows' gates open, as it must"; fi
