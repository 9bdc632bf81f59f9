.PHONY: handoff handoff-files handoff-signed-off handoff-sdc handoff-bad-inputs handoff-always

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_RUN ?= local
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 1800

# The views come from the finished layouts of both levels, which make builds first. HANDOFF_SOURCE
# names a folder laid out as build/ whose layouts are taken as they stand, with no layout target.
HANDOFF_SOURCE ?=
HANDOFF_FROM := $(or $(HANDOFF_SOURCE),$(BUILD))
HANDOFF_LAYOUTS ?= $(if $(HANDOFF_SOURCE),,views-tile finish-top)
HANDOFF_TILE_RESULTS ?= $(HANDOFF_FROM)/rls_tile/layout/results/asap7/rls_tile/base
HANDOFF_TILE_VIEWS ?= $(HANDOFF_FROM)/rls_tile/views
HANDOFF_TOP_RESULTS ?= $(HANDOFF_FROM)/rls_solver/layout/results/asap7/rls_solver/base
HANDOFF_TOP_TILE ?= $(HANDOFF_FROM)/rls_solver/tile
# sign-off's reports and its own extraction of each level
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

HANDOFF_LEVELS := rls_tile rls_solver
HANDOFF_CORNERS := slow typical fast
handoff_corner_slow := SS
handoff_corner_typical := TT
handoff_corner_fast := FF
HANDOFF_MODES := func capture shift
HANDOFF_TILE := $(HANDOFF_DIR)/rls_tile
HANDOFF_TOP := $(HANDOFF_DIR)/rls_solver
HANDOFF_WORK := $(HANDOFF_DIR)/work

handoff-files handoff-signed-off handoff-sdc handoff-bad-inputs: THREADS := $(HANDOFF_THREADS)

# Every rule follows content. A copy or a generated file replaces its target only where it differs,
# and a session runs again only when the sum of its inputs' content changes, so that a second run or
# a fresh checkout redoes nothing.
handoff-always:
# intermediates that make would otherwise delete, and so build again on the next run
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/rls_solver_$(corner).lib $(HANDOFF_WORK)/rls_solver_$(corner).lib.sum) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)_final.def.sum $(HANDOFF_WORK)/sdc/$(level).package.sum)
handoff_update = { cmp -s $(1) $(2) || { mkdir -p $(dir $(2)) && cp $(1) $(2).partial && mv $(2).partial $(2); }; }
handoff_replace = { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }
handoff_sum = mkdir -p $(dir $(1)) && { sha256sum $(2) && echo '$(3)'; } > $(1).new && $(call handoff_replace,$(1))

# The views are taken from the databases that sign-off passed, so a level whose report is missing or
# has another verdict stops the hand-off before any layout is built.
handoff_signoff_checks = $(foreach level,$(HANDOFF_LEVELS),\
  --signoff $(level) $(HANDOFF_SIGNOFF)/$(level)/report.json signoff/$(level).toml $(HANDOFF_WORK)/$(level)_final.def)
handoff-signed-off:
	python3 scripts/handoff_manifest.py --verdict-only $(handoff_signoff_checks)

# The tile's views come before the top's layout, which would otherwise start a second tile build
# of its own under make -j.
handoff: handoff-signed-off
	$(foreach target,$(HANDOFF_LAYOUTS),$(MAKE) --no-print-directory $(target) &&) true
	$(MAKE) --no-print-directory handoff-files

# the flow's layouts and netlists, and the tile's views that the top was built on
$(HANDOFF_TILE)/rls_tile.gds: handoff-always ; $(call handoff_update,$(HANDOFF_TILE_RESULTS)/6_final.gds,$@)
$(HANDOFF_TILE)/rls_tile.v: handoff-always ; $(call handoff_update,$(HANDOFF_TILE_RESULTS)/6_final.v,$@)
$(HANDOFF_TILE)/rls_tile.lef: handoff-always ; $(call handoff_update,$(HANDOFF_TILE_VIEWS)/rls_tile.lef,$@)
$(HANDOFF_TILE)/rls_tile_%.lib: handoff-always ; $(call handoff_update,$(HANDOFF_TILE_VIEWS)/rls_tile_$*.lib,$@)
$(HANDOFF_TOP)/rls_solver.gds: handoff-always ; $(call handoff_update,$(HANDOFF_TOP_RESULTS)/6_final.gds,$@)
$(HANDOFF_TOP)/rls_solver.v: handoff-always ; $(call handoff_update,$(HANDOFF_TOP_RESULTS)/6_final.v,$@)

# parasitics: sign-off's own extraction of the final DEF, which it timed with
$(HANDOFF_TILE)/rls_tile_%.spef: handoff-always
	$(call handoff_update,$(HANDOFF_SIGNOFF)/rls_tile/parasitics/$(handoff_corner_$*).spef,$@)
$(HANDOFF_TOP)/rls_solver_%.spef: handoff-always
	$(call handoff_update,$(HANDOFF_SIGNOFF)/rls_solver/parasitics/$(handoff_corner_$*).spef,$@)

# each level's final DEF written again from the database that is handed off, for the manifest to
# compare with the one that sign-off read
$(HANDOFF_WORK)/%_final.def.sum: handoff-always
	$(call handoff_sum,$@,$(HANDOFF_FROM)/$*/layout/results/asap7/$*/base/6_final.odb flow/common/write_def.tcl)
$(HANDOFF_WORK)/%_final.def: $(HANDOFF_WORK)/%_final.def.sum
	DEF_DATABASE=$(abspath $(HANDOFF_FROM)/$*/layout/results/asap7/$*/base/6_final.odb) DEF_FILE=$(abspath $@).partial \
	  $(call handoff_session,flow/common/write_def.tcl,$@.log)
	mv $@.partial $@

# top: the block's timing view at each corner, in a session of its own with the tile's view and
# sign-off's parasitics of that corner, from the functional constraints without driving cells
# Scan enable and scan mode stay free, as in the tile's views, so that the model keeps the scan
# and reset arcs whose hold the test modes time.
$(HANDOFF_WORK)/rls_solver_views.sdc: handoff-always
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/rls_solver_func.sdc > $@.new
	$(call handoff_replace,$@)

HANDOFF_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
HANDOFF_SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
handoff_session = timeout $(HANDOFF_TIMEOUT) $(call layout_session,$(1),$(2)) || { tail -20 $(2); false; }

# The tile's view is read from the top's own copy, since the top was built on it.
handoff_view_inputs = $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_WORK)/rls_solver_views.sdc flow/common/handoff_views.tcl \
  $(HANDOFF_TOP_TILE)/rls_tile_$(1).lib $(HANDOFF_SRAM_LIB) $(HANDOFF_SIGNOFF)/rls_solver/parasitics/$(handoff_corner_$(1)).spef
$(HANDOFF_WORK)/rls_solver_%.lib.sum: $(HANDOFF_WORK)/rls_solver_views.sdc handoff-always
	$(call handoff_sum,$@,$(call handoff_view_inputs,$*),$(handoff_corner_$*))
$(HANDOFF_WORK)/rls_solver_%.lib: $(HANDOFF_WORK)/rls_solver_%.lib.sum
	rm -f $@
	RLS_SCAN_EN_FREE=1 VIEW_CORNER=$(handoff_corner_$*) VIEW_DATABASE=$(abspath $(HANDOFF_TOP_RESULTS)/6_final.odb) \
	  VIEW_MACRO_LIBS="$(abspath $(HANDOFF_TOP_TILE)/rls_tile_$*.lib) $(HANDOFF_SRAM_LIB)" \
	  VIEW_SDC=$(abspath $(HANDOFF_WORK)/rls_solver_views.sdc) VIEW_NAME=rls_solver VIEW_SUFFIX=$* \
	  VIEW_SPEF=$(abspath $(HANDOFF_SIGNOFF)/rls_solver/parasitics/$(handoff_corner_$*).spef) VIEW_LIB=$(abspath $@).partial \
	  $(call handoff_session,flow/common/handoff_views.tcl,$@.log)
	mv $@.partial $@
$(HANDOFF_TOP)/rls_solver_%.lib: $(HANDOFF_WORK)/rls_solver_%.lib handoff-always
	$(call handoff_update,$<,$@)

# top abstract: obstructions from M1 to M7, the supply pins on the M8 and M9 straps
$(HANDOFF_WORK)/rls_solver.lef.sum: handoff-always
	$(call handoff_sum,$@,$(HANDOFF_TOP_RESULTS)/6_final.odb flow/common/handoff_lef.tcl,M8 M9)
$(HANDOFF_WORK)/rls_solver.lef: $(HANDOFF_WORK)/rls_solver.lef.sum
	LEF_DATABASE=$(abspath $(HANDOFF_TOP_RESULTS)/6_final.odb) LEF_FILE=$(abspath $@).partial LEF_SUPPLY_LAYERS="M8 M9" \
	  $(call handoff_session,flow/common/handoff_lef.tcl,$(HANDOFF_WORK)/rls_solver_lef.log)
	mv $@.partial $@
$(HANDOFF_TOP)/rls_solver.lef: $(HANDOFF_WORK)/rls_solver.lef handoff-always
	$(call handoff_update,$<,$@)

# Constraints that load on their own. Each port delay counts from one register's clock pin, named
# in the file: the one nearest the mean clock arrival at SS, TT and FF together, ranked as the
# mean-arrival procedure ranks them with several corners loaded, from the registers' arrivals in one
# session a corner on the hand-off netlist with sign-off's parasitics.
# The timing sessions run in OpenROAD's timer, which sign-off runs. Only there does the procedure
# leave the tiles and SRAMs out of the mean, as sign-off does, because it finds them in the layout
# database: in OpenSTA alone the top's clk mean fell 0.42 ps and the lane capture inputs' setup
# slack moved 0.8 ps, and the layout tool's timer put the mean 0.15 ps off.
HANDOFF_SDC_WORK := $(HANDOFF_WORK)/sdc
HANDOFF_HELPER := /opt/signoff/sdc.tcl
handoff_signoff_timer = openroad -exit -no_init -no_splash -threads $(THREADS) $(abspath $(1)) > $(abspath $(2)) 2>&1
handoff_open_timer = sta -no_splash -threads $(THREADS) -exit $(abspath $(1)) > $(abspath $(2)) 2>&1
handoff_suffix_SS := slow
handoff_suffix_TT := typical
handoff_suffix_FF := fast

# a level's package: netlist, parasitics and macro views
handoff_package_rls_tile = $(HANDOFF_TILE)/rls_tile.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/rls_tile_$(corner).spef)
handoff_package_rls_solver = $(HANDOFF_TOP)/rls_solver.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/rls_solver_$(corner).spef \
  $(HANDOFF_TILE)/rls_tile_$(corner).lib) $(HANDOFF_TILE)/rls_tile.lef $(HANDOFF_SRAM_LIB) $(HANDOFF_SRAM_LEF)
handoff_macro_libs_rls_tile =
handoff_macro_libs_rls_solver = $(abspath $(HANDOFF_TILE)/rls_tile_$(handoff_suffix_$(1)).lib) $(HANDOFF_SRAM_LIB)
handoff_macro_lefs_rls_tile =
handoff_macro_lefs_rls_solver = $(abspath $(HANDOFF_TILE)/rls_tile.lef) $(HANDOFF_SRAM_LEF)

# one session: $(call handoff_timing,timer,level,corner,constraints,folder[,parasitics])
handoff_timing = rm -f $(5)/summary.txt && mkdir -p $(5) \
  && SESSION_LEVEL=$(2) SESSION_CORNER=$(3) SESSION_SDC=$(abspath $(4)) SESSION_OUT=$(abspath $(5)) FLOW_HOME=$(FLOW_HOME) \
    SESSION_NETLIST=$(abspath $(HANDOFF_DIR)/$(2)/$(2).v) \
    SESSION_SPEF=$(abspath $(or $(6),$(HANDOFF_DIR)/$(2)/$(2)_$(handoff_suffix_$(3)).spef)) \
    SESSION_MACRO_LIBS="$(call handoff_macro_libs_$(2),$(3))" SESSION_MACRO_LEFS="$(handoff_macro_lefs_$(2))" \
    timeout $(HANDOFF_TIMEOUT) $(call $(1),flow/common/handoff_sdc_session.tcl,$(5)/session.log) \
  || { echo "$(2) $(5): session failed, see $(5)/session.log"; tail -5 $(5)/session.log; false; }

# a level's package, summed once for all its sessions
$(HANDOFF_SDC_WORK)/%.package.sum: handoff-always
	$(call handoff_sum,$@,$(handoff_package_$*) flow/common/handoff_sdc_session.tcl flow/common/untimed_counts.tcl)
$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF_SDC_WORK)/$(level).package.sum: $(handoff_package_$(level))))

# one session of a level and mode: level, mode, session, timer, corner, constraints, other inputs
define handoff_session_rules
$(HANDOFF_SDC_WORK)/$(1)_$(2)/$(3)/inputs.sum: $(HANDOFF_SDC_WORK)/$(1).package.sum $(6) handoff-always
	$$(call handoff_sum,$$@,$(HANDOFF_SDC_WORK)/$(1).package.sum $(6) $(7),$(4) $(5))
$(HANDOFF_SDC_WORK)/$(1)_$(2)/$(3)/summary.txt: $(HANDOFF_SDC_WORK)/$(1)_$(2)/$(3)/inputs.sum
	$$(call handoff_timing,$(4),$(1),$(5),$(6),$$(@D))
endef

# Sessions of a level and mode: the project's constraints at SS, TT and FF, the hand-off's at SS
# and FF, and the hand-off's in OpenSTA and in the layout tool at SS. The hand-off file is written
# to the work folder and replaces the delivered one only where it differs. OpenSTA also times the
# project's constraints at SS and FF and the hand-off's at FF, so that each open timer's untimed
# counts (flow/common/untimed_counts.tcl) stand for both sets of constraints at both corners; the
# check compares the sessions named above, and make timing-report judges the counts.
define handoff_sdc_rules
$(call handoff_session_rules,$(1),$(2),project_SS,handoff_signoff_timer,SS,constraints/$(1)_$(2).sdc,$(HANDOFF_HELPER))
$(call handoff_session_rules,$(1),$(2),project_TT,handoff_signoff_timer,TT,constraints/$(1)_$(2).sdc,$(HANDOFF_HELPER))
$(call handoff_session_rules,$(1),$(2),project_FF,handoff_signoff_timer,FF,constraints/$(1)_$(2).sdc,$(HANDOFF_HELPER))
$(call handoff_session_rules,$(1),$(2),handoff_SS,handoff_signoff_timer,SS,$(HANDOFF_DIR)/$(1)/$(1)_$(2)_slow.sdc)
$(call handoff_session_rules,$(1),$(2),handoff_FF,handoff_signoff_timer,FF,$(HANDOFF_DIR)/$(1)/$(1)_$(2)_fast.sdc)
$(call handoff_session_rules,$(1),$(2),open_SS,handoff_open_timer,SS,$(HANDOFF_DIR)/$(1)/$(1)_$(2)_slow.sdc)
$(call handoff_session_rules,$(1),$(2),layout_SS,layout_session,SS,$(HANDOFF_DIR)/$(1)/$(1)_$(2)_slow.sdc)
$(call handoff_session_rules,$(1),$(2),open_FF,handoff_open_timer,FF,$(HANDOFF_DIR)/$(1)/$(1)_$(2)_fast.sdc)
$(call handoff_session_rules,$(1),$(2),open_project_SS,handoff_open_timer,SS,constraints/$(1)_$(2).sdc,$(HANDOFF_HELPER))
$(call handoff_session_rules,$(1),$(2),open_project_FF,handoff_open_timer,FF,constraints/$(1)_$(2).sdc,$(HANDOFF_HELPER))
endef

# A register's early and late arrival move apart by different amounts between the top's registers,
# so one reference register cannot stand for sign-off's pick at every corner (release-1.0: 0.52 ps
# at best at SS and FF), and a timer keeps one reference pin a port. Each corner gets a file of its own.
define handoff_corner_sdc_rules
$(HANDOFF_SDC_WORK)/$(1)_$(2)/sdc_$(3).sum: $(HANDOFF_SDC_WORK)/$(1)_$(2)/project_$(4)/summary.txt handoff-always
	$$(call handoff_sum,$$@,$$(filter-out handoff-always,$$^) constraints/$(1)_$(2).sdc scripts/handoff_sdc.py)
$(HANDOFF_SDC_WORK)/$(1)_$(2)/$(1)_$(2)_$(3).sdc: $(HANDOFF_SDC_WORK)/$(1)_$(2)/sdc_$(3).sum
	python3 scripts/handoff_sdc.py write --level $(1) --mode $(2) --project constraints/$(1)_$(2).sdc \
	  --single $(4)=$(HANDOFF_SDC_WORK)/$(1)_$(2)/project_$(4) --out $$@
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_SDC_WORK)/$(1)_$(2)/$(1)_$(2)_$(3).sdc handoff-always
	$$(call handoff_update,$$<,$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_corner_sdc_rules,$(level),$(mode),$(corner),$(handoff_corner_$(corner)))))))

HANDOFF_SDC_SESSIONS := project_SS project_FF handoff_SS handoff_FF open_SS layout_SS open_FF open_project_SS open_project_FF
HANDOFF_SDC_SUMMARIES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach session,$(HANDOFF_SDC_SESSIONS),$(HANDOFF_SDC_WORK)/$(level)_$(mode)/$(session)/summary.txt)))
handoff_sdc_cases = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),--case $(level) $(mode)))

# Every port group's worst setup and hold slack on the hand-off constraints must lie within 0.5 ps
# of the project's at SS and at FF. The table is kept only when the check passes.
HANDOFF_SDC_TOLERANCE ?= 0.5
$(HANDOFF_SDC_WORK)/check.sum: $(HANDOFF_SDC_SUMMARIES) handoff-always
	$(call handoff_sum,$@,$(HANDOFF_SDC_SUMMARIES) $(HANDOFF_SDC_SUMMARIES:summary.txt=constraints.sdc) scripts/handoff_sdc.py,\
	  $(HANDOFF_SDC_TOLERANCE))
$(HANDOFF_DIR)/sdc_check.csv: $(HANDOFF_SDC_WORK)/check.sum
	python3 scripts/handoff_sdc.py check --folder $(HANDOFF_SDC_WORK) $(handoff_sdc_cases) \
	  --tolerance $(HANDOFF_SDC_TOLERANCE) --out $@.partial --pins $(HANDOFF_DIR)/sdc_pins.csv
	mv $@.partial $@
handoff-sdc: $(HANDOFF_DIR)/sdc_check.csv

# every view by level, kind and corner or mode
handoff_views = \
  $(foreach level,$(HANDOFF_LEVELS),\
    --view $(level) gds - $(HANDOFF_DIR)/$(level)/$(level).gds \
    --view $(level) lef - $(HANDOFF_DIR)/$(level)/$(level).lef \
    --view $(level) netlist - $(HANDOFF_DIR)/$(level)/$(level).v \
    $(foreach corner,$(HANDOFF_CORNERS),\
      --view $(level) liberty $(handoff_corner_$(corner)) $(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib \
      --view $(level) spef $(handoff_corner_$(corner)) $(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
      --view $(level) sdc $(mode)/$(handoff_corner_$(corner)) $(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_FILES = $(filter $(HANDOFF_DIR)/%,$(handoff_views))

# The tile's layout and views must be those that the top merged and was timed with, and each
# level's database the one whose DEF sign-off read.
HANDOFF_CHECKS = --abstract rls_tile M6 M6 --abstract rls_solver M7 M8,M9 \
  --layout rls_tile - 0 --layout rls_solver rls_tile 8 \
  --same $(HANDOFF_TILE)/rls_tile.gds $(HANDOFF_TOP_TILE)/rls_tile.gds \
  --same $(HANDOFF_TILE)/rls_tile.lef $(HANDOFF_TOP_TILE)/rls_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),--same $(HANDOFF_TILE)/rls_tile_$(corner).lib $(HANDOFF_TOP_TILE)/rls_tile_$(corner).lib)
# the extraction behind each timing view
HANDOFF_EXTRACTIONS = --parasitics rls_tile liberty layout \
  --parasitics rls_tile spef sign-off --parasitics rls_solver liberty sign-off --parasitics rls_solver spef sign-off
handoff_manifest = python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --run $(HANDOFF_RUN) $(HANDOFF_CHECKS) \
  $(HANDOFF_EXTRACTIONS)

# The manifest is written again when a view, a sign-off input or the commit changes, and only after
# the constraints check has passed.
HANDOFF_DEFS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)_final.def)
HANDOFF_COMMIT = $(shell git describe --always --dirty 2>/dev/null)
$(HANDOFF_WORK)/manifest.sum: $(HANDOFF_FILES) $(HANDOFF_DEFS) $(HANDOFF_DIR)/sdc_check.csv handoff-always
	$(call handoff_sum,$@,$(HANDOFF_FILES) $(HANDOFF_DEFS) $(HANDOFF_DIR)/sdc_check.csv scripts/handoff_manifest.py \
	  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF)/$(level)/report.json signoff/$(level).toml) \
	  $(wildcard $(HANDOFF_TOP_TILE)/rls_tile*),$(HANDOFF_RUN) $(HANDOFF_COMMIT))
$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_WORK)/manifest.sum
	rm -f $@ $(HANDOFF_DIR)/abstracts.txt
	$(handoff_manifest) $(handoff_views) $(handoff_signoff_checks) --out $@ --report $(HANDOFF_DIR)/abstracts.txt
handoff-files: handoff-signed-off $(HANDOFF_DIR)/manifest.csv

# The manifest and the constraints check on inputs that must fail them, each for its own reason.
HANDOFF_BAD := $(HANDOFF_DIR)/bad
handoff_expect_fail = { ! $(1) > $(HANDOFF_BAD)/$(strip $(2)).txt 2>&1 \
  && grep -E '$(strip $(3))' $(HANDOFF_BAD)/$(strip $(2)).txt; } || { echo "the check did not fail on $(strip $(2))"; false; }
handoff_manifest_bad = $(call handoff_expect_fail,$(handoff_manifest) $(1) --out $(HANDOFF_BAD)/$(strip $(2)).csv,$(2),$(3))
handoff_all_views = $(handoff_views) $(handoff_signoff_checks)

# a copy of the tile's functional case with the hand-off sessions run again on other constraints
# or parasitics: $(call handoff_bad_case,name,constraints[,SS parasitics])
handoff_bad_case = rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1) \
  && cp -r $(HANDOFF_SDC_WORK)/rls_tile_func $(HANDOFF_BAD)/$(1)/ \
  && { $(call handoff_timing,handoff_signoff_timer,rls_tile,SS,$(2),$(HANDOFF_BAD)/$(1)/rls_tile_func/handoff_SS,$(3)) || true; }
handoff_bad_check = python3 scripts/handoff_sdc.py check --folder $(HANDOFF_BAD)/$(1) --case rls_tile func \
  --out $(HANDOFF_BAD)/$(1)/check.csv --pins $(HANDOFF_BAD)/$(1)/pins.csv

handoff-bad-inputs: $(HANDOFF_DIR)/manifest.csv
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@echo "bad input: the top's FF Liberty missing"
	@$(call handoff_manifest_bad,$(subst $(HANDOFF_TOP)/rls_solver_fast.lib,$(HANDOFF_BAD)/rls_solver_fast.lib,$(handoff_all_views)),\
	  missing,^FAIL .*rls_solver_fast.lib: missing rls_solver liberty FF)
	@echo "bad input: the tile's shift constraints empty"
	@touch $(HANDOFF_BAD)/rls_tile_shift_fast.sdc
	@$(call handoff_manifest_bad,$(subst $(HANDOFF_TILE)/rls_tile_shift_fast.sdc,$(HANDOFF_BAD)/rls_tile_shift_fast.sdc,$(handoff_all_views)),\
	  empty,^FAIL .*rls_tile_shift_fast.sdc: empty rls_tile sdc shift/FF)
	@echo "bad input: the top's functional constraints sourcing the sign-off helper again"
	@sed '/^set_propagated_clock/a source $(HANDOFF_HELPER)' $(HANDOFF_TOP)/rls_solver_func_slow.sdc > $(HANDOFF_BAD)/rls_solver_func_slow.sdc
	@$(call handoff_manifest_bad,$(subst $(HANDOFF_TOP)/rls_solver_func_slow.sdc,$(HANDOFF_BAD)/rls_solver_func_slow.sdc,$(handoff_all_views)),\
	  sourced,^FAIL .*rls_solver_func_slow.sdc line [0-9]+: .source. reads a file)
	@echo "bad input: the top's abstract with its supply pins on M8 alone"
	@awk '/^  PIN V(DD|SS)$$/ { supply = 1 } /^  END V(DD|SS)$$/ { supply = 0 } \
	  supply && /LAYER M9/ { drop = 1; next } /LAYER/ { drop = 0 } !(supply && drop)' \
	  $(HANDOFF_TOP)/rls_solver.lef > $(HANDOFF_BAD)/rls_solver.lef
	@! grep -q "LAYER M9" $(HANDOFF_BAD)/rls_solver.lef
	@$(call handoff_manifest_bad,$(subst $(HANDOFF_TOP)/rls_solver.lef,$(HANDOFF_BAD)/rls_solver.lef,$(handoff_all_views)),\
	  no_m9,^FAIL .*rls_solver.lef: supply pin VDD on M8, expected M8 M9)
	@echo "bad input: a tile Liberty other than the top's"
	@sed 's/^library (rls_tile_slow)/library (rls_tile_other)/' $(HANDOFF_TILE)/rls_tile_slow.lib > $(HANDOFF_BAD)/rls_tile_slow.lib
	@$(call handoff_manifest_bad,$(subst $(HANDOFF_TILE)/rls_tile_slow.lib,$(HANDOFF_BAD)/rls_tile_slow.lib,$(handoff_all_views)) \
	  --same $(HANDOFF_BAD)/rls_tile_slow.lib $(HANDOFF_TOP_TILE)/rls_tile_slow.lib,\
	  other_view,^FAIL .*rls_tile_slow.lib differs from)
	@echo "bad input: the top's database other than the one signed off (the tile's DEF in its place)"
	@$(call handoff_manifest_bad,$(subst $(HANDOFF_WORK)/rls_solver_final.def,$(HANDOFF_WORK)/rls_tile_final.def,$(handoff_all_views)),\
	  other_def,^FAIL rls_solver: the DEF of the handed-off database .* is not the one that sign-off read)
	@echo "bad input: the tile's sign-off report with another verdict"
	@mkdir -p $(HANDOFF_BAD)/signoff && sed 's/"verdict": "PASS"/"verdict": "FAIL"/' $(HANDOFF_SIGNOFF)/rls_tile/report.json \
	  > $(HANDOFF_BAD)/signoff/report.json
	@$(call handoff_expect_fail,python3 scripts/handoff_manifest.py --verdict-only \
	  $(subst $(HANDOFF_SIGNOFF)/rls_tile/report.json,$(HANDOFF_BAD)/signoff/report.json,$(handoff_signoff_checks)),\
	  verdict,^FAIL rls_tile: sign-off verdict FAIL in .*report.json, not SIGNOFF PASS)
	@echo "bad input: the top's sign-off report missing"
	@$(call handoff_expect_fail,python3 scripts/handoff_manifest.py --verdict-only \
	  $(subst $(HANDOFF_SIGNOFF)/rls_solver/report.json,$(HANDOFF_BAD)/signoff/missing.json,$(handoff_signoff_checks)),\
	  no_report,^FAIL rls_solver: no sign-off report)
	@echo "bad input: the tile's functional constraints with the output delay 2 ps longer"
	@sed '/^set_output_delay .* -max 571 /s/-max 571 /-max 573 /' $(HANDOFF_TILE)/rls_tile_func_slow.sdc > $(HANDOFF_BAD)/longer.sdc
	@! cmp -s $(HANDOFF_BAD)/longer.sdc $(HANDOFF_TILE)/rls_tile_func_slow.sdc
	@$(call handoff_bad_case,longer,$(HANDOFF_BAD)/longer.sdc)
	@$(call handoff_expect_fail,$(call handoff_bad_check,longer),longer,^FAIL rls_tile func SS sign-off timer outputs setup: -2.0[0-9]* ps)
	@echo "bad input: the tile's functional constraints without their reference pin"
	@sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF_TILE)/rls_tile_func_slow.sdc > $(HANDOFF_BAD)/unreferenced.sdc
	@$(call handoff_bad_case,unreferenced,$(HANDOFF_BAD)/unreferenced.sdc)
	@$(call handoff_expect_fail,$(call handoff_bad_check,unreferenced),unreferenced,^FAIL rls_tile func SS sign-off timer inputs setup: \+[0-9.]+ ps)
	@echo "bad input: the tile's functional constraints without output delays"
	@grep -v '^set_output_delay' $(HANDOFF_TILE)/rls_tile_func_slow.sdc > $(HANDOFF_BAD)/no_outputs.sdc
	@$(call handoff_bad_case,no_outputs,$(HANDOFF_BAD)/no_outputs.sdc)
	@$(call handoff_expect_fail,$(call handoff_bad_check,no_outputs),no_outputs,^FAIL rls_tile func SS sign-off timer outputs setup: no path in the hand-off session)
	@echo "bad input: a hand-off session that fails (the tile's SS parasitics missing)"
	@$(call handoff_bad_case,no_spef,$(HANDOFF_TILE)/rls_tile_func_slow.sdc,$(HANDOFF_BAD)/missing.spef)
	@$(call handoff_expect_fail,$(call handoff_bad_check,no_spef),no_spef,^FAIL rls_tile func: .*handoff_SS/summary.txt is missing)
	@echo "every check failed on its bad input"
