.PHONY: handoff handoff-files handoff-bad-inputs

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

HANDOFF_CORNERS := slow typical fast
handoff_corner_slow := SS
handoff_corner_typical := TT
handoff_corner_fast := FF
HANDOFF_MODES := func capture shift
HANDOFF_TILE := $(HANDOFF_DIR)/rls_tile
HANDOFF_TOP := $(HANDOFF_DIR)/rls_solver
HANDOFF_WORK := $(HANDOFF_DIR)/work

# The tile's views come before the top's layout, which would otherwise start a second tile build
# of its own under make -j.
.NOTPARALLEL: handoff
handoff: $(HANDOFF_LAYOUTS)
	$(MAKE) --no-print-directory handoff-files

handoff-files handoff-bad-inputs: THREADS := $(HANDOFF_THREADS)

# the flow's layouts and netlists, and the tile's views that the top was built on
handoff_copy = mkdir -p $(@D) && cp $< $@.partial && mv $@.partial $@
$(HANDOFF_TILE)/rls_tile.gds: $(HANDOFF_TILE_RESULTS)/6_final.gds ; $(handoff_copy)
$(HANDOFF_TILE)/rls_tile.v: $(HANDOFF_TILE_RESULTS)/6_final.v ; $(handoff_copy)
$(HANDOFF_TILE)/rls_tile.lef: $(HANDOFF_TILE_VIEWS)/rls_tile.lef ; $(handoff_copy)
$(HANDOFF_TILE)/rls_tile_%.lib: $(HANDOFF_TILE_VIEWS)/rls_tile_%.lib ; $(handoff_copy)
$(HANDOFF_TILE)/rls_tile_%.spef: $(HANDOFF_TILE_VIEWS)/rls_tile_%.lib.spef ; $(handoff_copy)
$(HANDOFF_TOP)/rls_solver.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds ; $(handoff_copy)
$(HANDOFF_TOP)/rls_solver.v: $(HANDOFF_TOP_RESULTS)/6_final.v ; $(handoff_copy)

# constraints by mode, as signed off
$(HANDOFF_TILE)/rls_tile_%.sdc: constraints/rls_tile_%.sdc ; $(handoff_copy)
$(HANDOFF_TOP)/rls_solver_%.sdc: constraints/rls_solver_%.sdc ; $(handoff_copy)

# top: the block's timing view at each corner, in a session of its own with the tile's view and the
# parasitics of that corner read back, from the functional constraints without driving cells
# Scan enable and scan mode stay free, as in the tile's views, so that the model keeps the scan
# and reset arcs whose hold the test modes time.
$(HANDOFF_WORK)/rls_solver_views.sdc: constraints/rls_solver_func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

HANDOFF_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
handoff_session = timeout $(HANDOFF_TIMEOUT) $(call layout_session,$(1),$(2)) || { tail -20 $(2); false; }

# The tile's view is read from the top's own copy and is no prerequisite, since its rule would copy
# a newer tile view in beside a top that was not built on it.
$(HANDOFF_TOP)/rls_solver_%.lib $(HANDOFF_TOP)/rls_solver_%.spef: $(HANDOFF_TOP_RESULTS)/6_final.odb \
    $(HANDOFF_WORK)/rls_solver_views.sdc flow/common/handoff_views.tcl
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	rm -f $(HANDOFF_TOP)/rls_solver_$*.lib $(HANDOFF_TOP)/rls_solver_$*.spef
	RLS_SCAN_EN_FREE=1 VIEW_CORNER=$(handoff_corner_$*) VIEW_DATABASE=$(abspath $<) \
	  VIEW_MACRO_LIBS="$(abspath $(HANDOFF_TOP_TILE)/rls_tile_$*.lib) $(HANDOFF_SRAM_LIB)" \
	  VIEW_SDC=$(abspath $(HANDOFF_WORK)/rls_solver_views.sdc) VIEW_NAME=rls_solver VIEW_SUFFIX=$* \
	  VIEW_LIB=$(abspath $(HANDOFF_WORK))/rls_solver_$*.lib VIEW_SPEF=$(abspath $(HANDOFF_WORK))/rls_solver_$*.spef \
	  $(call handoff_session,flow/common/handoff_views.tcl,$(HANDOFF_WORK)/rls_solver_$*.log)
	mv $(HANDOFF_WORK)/rls_solver_$*.spef $(HANDOFF_TOP)/rls_solver_$*.spef
	mv $(HANDOFF_WORK)/rls_solver_$*.lib $(HANDOFF_TOP)/rls_solver_$*.lib

# top abstract: obstructions from M1 to M7, the supply pins on the M8 and M9 straps
$(HANDOFF_TOP)/rls_solver.lef: $(HANDOFF_TOP_RESULTS)/6_final.odb flow/common/handoff_lef.tcl
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	LEF_DATABASE=$(abspath $<) LEF_FILE=$(abspath $(HANDOFF_WORK))/rls_solver.lef LEF_SUPPLY_LAYERS="M8 M9" \
	  $(call handoff_session,flow/common/handoff_lef.tcl,$(HANDOFF_WORK)/rls_solver_lef.log)
	mv $(HANDOFF_WORK)/rls_solver.lef $@

# every view by level, kind and corner or mode
handoff_views = \
  $(foreach level,rls_tile rls_solver,\
    --view $(level) gds - $(HANDOFF_DIR)/$(level)/$(level).gds \
    --view $(level) lef - $(HANDOFF_DIR)/$(level)/$(level).lef \
    --view $(level) netlist - $(HANDOFF_DIR)/$(level)/$(level).v \
    $(foreach corner,$(HANDOFF_CORNERS),\
      --view $(level) liberty $(handoff_corner_$(corner)) $(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib \
      --view $(level) spef $(handoff_corner_$(corner)) $(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),--view $(level) sdc $(mode) $(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc))
HANDOFF_FILES = $(filter $(HANDOFF_DIR)/%,$(handoff_views))

# The tile's layout and views must be those that the top merged and was timed with.
HANDOFF_CHECKS = --abstract rls_tile M6 M6 --abstract rls_solver M7 M8,M9 \
  --layout rls_tile - 0 --layout rls_solver rls_tile 8 \
  --same $(HANDOFF_TILE)/rls_tile.gds $(HANDOFF_TOP_TILE)/rls_tile.gds \
  --same $(HANDOFF_TILE)/rls_tile.lef $(HANDOFF_TOP_TILE)/rls_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),--same $(HANDOFF_TILE)/rls_tile_$(corner).lib $(HANDOFF_TOP_TILE)/rls_tile_$(corner).lib)
handoff_manifest = python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --run $(HANDOFF_RUN) $(HANDOFF_CHECKS)

handoff-files: $(HANDOFF_FILES)
	rm -f $(HANDOFF_DIR)/manifest.csv $(HANDOFF_DIR)/abstracts.txt
	$(handoff_manifest) $(handoff_views) --out $(HANDOFF_DIR)/manifest.csv --report $(HANDOFF_DIR)/abstracts.txt

# The manifest on inputs that must fail it, each for its own reason: a view missing, a view
# emptied, an abstract whose supply pins were cut off the M9 straps, and a tile view other than
# the one that the top was built on.
HANDOFF_BAD := $(HANDOFF_DIR)/bad
handoff_expect_fail = { ! $(1) --out $(HANDOFF_BAD)/$(strip $(2)).csv > $(HANDOFF_BAD)/$(strip $(2)).txt 2>&1 \
  && grep -E '$(strip $(3))' $(HANDOFF_BAD)/$(strip $(2)).txt; } || { echo "the manifest did not fail on $(strip $(2))"; false; }

handoff-bad-inputs: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@echo "bad input: the top's FF Liberty missing"
	@$(call handoff_expect_fail,$(handoff_manifest) \
	  $(subst $(HANDOFF_TOP)/rls_solver_fast.lib,$(HANDOFF_BAD)/rls_solver_fast.lib,$(handoff_views)),\
	  missing,^FAIL .*rls_solver_fast.lib: missing rls_solver liberty FF)
	@echo "bad input: the tile's shift constraints empty"
	@touch $(HANDOFF_BAD)/rls_tile_shift.sdc
	@$(call handoff_expect_fail,$(handoff_manifest) \
	  $(subst $(HANDOFF_TILE)/rls_tile_shift.sdc,$(HANDOFF_BAD)/rls_tile_shift.sdc,$(handoff_views)),\
	  empty,^FAIL .*rls_tile_shift.sdc: empty rls_tile sdc shift)
	@echo "bad input: the top's abstract with its supply pins on M8 alone"
	@awk '/^  PIN V(DD|SS)$$/ { supply = 1 } /^  END V(DD|SS)$$/ { supply = 0 } \
	  supply && /LAYER M9/ { drop = 1; next } /LAYER/ { drop = 0 } !(supply && drop)' \
	  $(HANDOFF_TOP)/rls_solver.lef > $(HANDOFF_BAD)/rls_solver.lef
	@! grep -q "LAYER M9" $(HANDOFF_BAD)/rls_solver.lef
	@$(call handoff_expect_fail,$(handoff_manifest) \
	  $(subst $(HANDOFF_TOP)/rls_solver.lef,$(HANDOFF_BAD)/rls_solver.lef,$(handoff_views)),\
	  no_m9,^FAIL .*rls_solver.lef: supply pin VDD on M8, expected M8 M9)
	@echo "bad input: a tile Liberty other than the top's"
	@sed 's/^library (rls_tile_slow)/library (rls_tile_other)/' $(HANDOFF_TILE)/rls_tile_slow.lib > $(HANDOFF_BAD)/rls_tile_slow.lib
	@$(call handoff_expect_fail,$(handoff_manifest) \
	  $(subst $(HANDOFF_TILE)/rls_tile_slow.lib,$(HANDOFF_BAD)/rls_tile_slow.lib,$(handoff_views)) \
	  --same $(HANDOFF_BAD)/rls_tile_slow.lib $(HANDOFF_TOP_TILE)/rls_tile_slow.lib,\
	  other_view,^FAIL .*rls_tile_slow.lib differs from)
	@echo "the manifest failed on every bad input"
