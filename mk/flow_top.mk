.PHONY: floorplan-top place-top bumps-top ir-estimate-top ir-report image-top

FLOW_TOP_BUILD := $(BUILD)/rls_solver
FLOW_TOP_LAYOUT := $(FLOW_TOP_BUILD)/layout
FLOW_TOP_NETLIST := $(FLOW_TOP_BUILD)/synth/rls_solver.v
FLOW_TOP_SDC := constraints/rls_solver_func.sdc

# tile views from the tile's finished layout
RLS_TILE_LEF ?= $(BUILD)/rls_tile/views/rls_tile.lef
RLS_TILE_LIB ?= $(BUILD)/rls_tile/views/rls_tile_slow.lib
$(BUILD)/rls_tile/views/rls_tile.lef $(BUILD)/rls_tile/views/rls_tile_slow.lib:
	$(MAKE) views-tile

FLOW_TOP_VARIABLES := RLS_TILE_LEF=$(abspath $(RLS_TILE_LEF)) RLS_TILE_LIB=$(if $(RLS_TILE_LIB),$(abspath $(RLS_TILE_LIB))) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*"
flow_top_layout = $(call layout,flow/rls_solver/config.mk,$(FLOW_TOP_LAYOUT),rls_solver,$(FLOW_TOP_NETLIST),$(FLOW_TOP_SDC),$(1),$(FLOW_TOP_VARIABLES))

# the stock flow tracks its configuration but not the hooks, so a changed hook restarts it at the floorplan
FLOW_TOP_HOOKS := $(wildcard flow/rls_solver/*.tcl) flow/rls_solver/config.mk $(wildcard flow/common/scan_*.tcl)
$(FLOW_TOP_LAYOUT)/hooks.stamp: $(FLOW_TOP_HOOKS)
	mkdir -p $(@D)
	rm -f $(FLOW_TOP_LAYOUT)/results/asap7/rls_solver/base/2_1_floorplan.odb
	touch $@

floorplan-top: $(FLOW_TOP_NETLIST) $(RLS_TILE_LEF) $(RLS_TILE_LIB) $(FLOW_TOP_LAYOUT)/hooks.stamp
	$(call flow_top_layout,floorplan)
	$(call layout_def,$(FLOW_TOP_LAYOUT),rls_solver,2_floorplan)
	cp $(FLOW_TOP_LAYOUT)/def/2_floorplan.def $(FLOW_TOP_BUILD)/floorplan.def

place-top: floorplan-top
	$(call flow_top_layout,place)
	$(call layout_def,$(FLOW_TOP_LAYOUT),rls_solver,3_place)
	cp $(FLOW_TOP_LAYOUT)/def/3_place.def $(FLOW_TOP_BUILD)/place.def

# bump map and feed points of both levels, from the grid as built
bumps-top: $(FLOW_TOP_BUILD)/floorplan.def $(RLS_TILE_LEF)
	mkdir -p $(FLOW_TOP_BUILD)/bumps
	python3 scripts/bump_map.py $< --tile-lef $(RLS_TILE_LEF) --config flow/rls_solver/config.mk --out $(FLOW_TOP_BUILD)/bumps \
	  --command "make bumps-top (scripts/bump_map.py on the top's floorplan DEF)"

# early IR estimate at placement, both levels, fed at the planned points
# The tile's power is its routed database's at the timer's default activity, or at IR_ACTIVITY on
# every net, until the workload's is known; the top's estimate takes the tile's figure.
RLS_TILE_RESULTS := $(BUILD)/rls_tile/layout/results/asap7/rls_tile/base
IR_ACTIVITY ?=
IR_ESTIMATE := $(FLOW_TOP_BUILD)/ir_estimate$(if $(IR_ACTIVITY),_$(IR_ACTIVITY))
ir-estimate-top: bumps-top
	mkdir -p $(IR_ESTIMATE)/tile $(IR_ESTIMATE)/top
	IR_DATABASE=$(abspath $(RLS_TILE_RESULTS))/6_final.odb IR_SPEF=$(abspath $(RLS_TILE_RESULTS))/6_final.spef \
	  IR_ACTIVITY=$(IR_ACTIVITY) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IR_SUPPLY=0.7 \
	  IR_SOURCES=$(abspath $(FLOW_TOP_BUILD))/bumps IR_OUT=$(abspath $(IR_ESTIMATE))/tile \
	  $(PNR_RUN) flow/rls_solver/ir_estimate_tile.tcl > $(IR_ESTIMATE)/tile.log 2>&1
	IR_DATABASE=$(abspath $(FLOW_TOP_LAYOUT))/results/asap7/rls_solver/base/3_place.odb \
	  IR_TILE_MW=$$(cat $(IR_ESTIMATE)/tile/power_mw.txt) IR_SRAM_MW=1.5 IR_ACTIVITY=$(IR_ACTIVITY) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IR_SUPPLY=0.7 IR_SOURCES=$(abspath $(FLOW_TOP_BUILD))/bumps \
	  IR_OUT=$(abspath $(IR_ESTIMATE))/top \
	  $(PNR_RUN) flow/rls_solver/ir_estimate_top.tcl > $(IR_ESTIMATE)/top.log 2>&1
	echo "tile power $$(cat $(IR_ESTIMATE)/tile/power_mw.txt) mW"
	grep -h "Percentage" $(IR_ESTIMATE)/tile.log $(IR_ESTIMATE)/top.log
	python3 scripts/ir_report.py --top $(IR_ESTIMATE)/top --tile $(IR_ESTIMATE)/tile --supply 0.7

# per-instance drop from the sign-off runs of both levels
ir-report:
	python3 scripts/ir_report.py --top $(BUILD)/signoff/rls_solver/ir --tile $(BUILD)/signoff/rls_tile/ir --supply 0.7

# placed picture
image-top: $(FLOW_TOP_BUILD)/place.def
	mkdir -p doc/images
	TILE_LEF=$(abspath $(RLS_TILE_LEF)) DEF_FILE=$(abspath $<) IMAGE=$(abspath doc/images/rls_solver_placed.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/rls_solver/image.tcl > $(FLOW_TOP_BUILD)/image.log 2>&1
	convert doc/images/rls_solver_placed.png -resize 1600x doc/images/rls_solver_placed.png
