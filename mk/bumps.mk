.PHONY: bump-currents bumps-currents-bad-inputs

# each bump's current in the top's sign-off IR run, on the map of make bumps-top
# BUMP_IR names the run's ir folder, and its report.json gives the power that the sum is held to.
# BUMP_MAP_DIR names the folder of the bump map and is made by make bumps-top when left at its default.
BUMP_IR ?= $(BUILD)/signoff/rls_solver/ir
BUMP_IR_REPORT ?= $(BUMP_IR)/../report.json
BUMP_MAP_DIR ?= $(BUILD)/rls_solver/bumps
BUMP_SOURCES ?= signoff/rls_solver.sources.toml
BUMP_CURRENTS_DIR ?= $(BUILD)/rls_solver/bump_currents
bump_currents = python3 scripts/bump_currents.py --map $(BUMP_MAP_DIR)/bump_map.csv --sources $(BUMP_SOURCES) \
  --supply 0.7 --out $(BUMP_CURRENTS_DIR)/$(strip $(1)).csv --ir $(strip $(2)) --report $(strip $(3))

bump-currents: $(if $(filter $(BUILD)/rls_solver/bumps,$(BUMP_MAP_DIR)),bumps-top)
	mkdir -p $(BUMP_CURRENTS_DIR)
	$(call bump_currents,bump_map,$(BUMP_IR),$(BUMP_IR_REPORT)) \
	  --command "make bump-currents (scripts/bump_currents.py on the top's sign-off IR currents)" --run $(BUMP_RUN)

# each bad input must stop the script with its own message: a current file cut off in a row, a
# missing current file, a feed point whose branches are taken out, and a power 2% above the run's
BUMP_BAD := $(BUMP_CURRENTS_DIR)/bad
bump_expect_fail = { ! ( $(1) ) > $(BUMP_BAD)/$(strip $(2)).log 2>&1 && grep -E $(strip $(3)) $(BUMP_BAD)/$(strip $(2)).log; } \
  || { echo "the bump currents did not fail on $(strip $(2))"; false; }

bumps-currents-bad-inputs:
	@test -f $(BUMP_MAP_DIR)/bump_map.csv || { echo "run make bumps-top first"; false; }
	@rm -rf $(BUMP_BAD) && mkdir -p $(BUMP_BAD)/cut $(BUMP_BAD)/missing $(BUMP_BAD)/no_branch
	@echo "bad input: a VDD current file cut off in a row"
	@head -n 600000 $(BUMP_IR)/VDD.current.csv | head -c -20 > $(BUMP_BAD)/cut/VDD.current.csv
	@ln -s $(abspath $(BUMP_IR))/VSS.current.csv $(BUMP_BAD)/cut/VSS.current.csv
	@$(call bump_expect_fail,$(call bump_currents,bad/cut,$(BUMP_BAD)/cut,$(BUMP_IR_REPORT)),\
	  cut,'line 600000 (has [0-9]+ fields|does not parse)')
	@echo "bad input: a missing VSS current file"
	@ln -s $(abspath $(BUMP_IR))/VDD.current.csv $(BUMP_BAD)/missing/VDD.current.csv
	@$(call bump_expect_fail,$(call bump_currents,bad/missing,$(BUMP_BAD)/missing,$(BUMP_IR_REPORT)),\
	  missing,'VSS.current.csv is missing')
	@echo "bad input: no branch at the VDD feed point (20.800, 33.110) of B0_0"
	@awk -F, '!(($$1 == "M9" && $$2 + 0 == 20.8 && $$3 >= 32.11 && $$3 <= 34.11) || ($$4 == "M9" && $$5 + 0 == 20.8 && $$6 >= 32.11 && $$6 <= 34.11))' \
	  $(BUMP_IR)/VDD.current.csv > $(BUMP_BAD)/no_branch/VDD.current.csv
	@ln -s $(abspath $(BUMP_IR))/VSS.current.csv $(BUMP_BAD)/no_branch/VSS.current.csv
	@$(call bump_expect_fail,$(call bump_currents,bad/no_branch,$(BUMP_BAD)/no_branch,$(BUMP_IR_REPORT)),\
	  no_branch,'B0_0 .VDD. feed point M9 .20.800..33.110. has no branch')
	@echo "bad input: a report whose power is 2% above the run's"
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.02; \
	  json.dump(report, open(sys.argv[2], "w"))' $(BUMP_IR_REPORT) $(BUMP_BAD)/report.json
	@$(call bump_expect_fail,$(call bump_currents,bad/power,$(BUMP_IR),$(BUMP_BAD)/report.json),\
	  power,'bump sums miss power over supply by more than 1.0%')
	@echo "bumps-currents-bad-inputs: 4 of 4 bad inputs failed as expected"
