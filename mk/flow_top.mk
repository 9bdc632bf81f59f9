.PHONY: floorplan-top place-top cts-top grt-top route-top eco-top finish-top clock-report-top clock-stages-top check-route-top equiv-top bumps-top ir-estimate-top ir-report image-top image-routed-top

FLOW_TOP_BUILD := $(BUILD)/rls_solver
FLOW_TOP_LAYOUT := $(FLOW_TOP_BUILD)/layout
FLOW_TOP_RESULTS := $(FLOW_TOP_LAYOUT)/results/asap7/rls_solver/base
FLOW_TOP_NETLIST := $(FLOW_TOP_BUILD)/synth/rls_solver.v
FLOW_TOP_SDC := constraints/rls_solver_func.sdc

# The tile's views and GDS are copied from its finished layout into the top's folder, so that a
# tile rebuilt during a top run does not change under it. Sign-off reads the same copies.
TILE_VIEW_SOURCE := $(BUILD)/rls_tile/views
FLOW_TOP_TILE := $(FLOW_TOP_BUILD)/tile
RLS_TILE_LEF ?= $(FLOW_TOP_TILE)/rls_tile.lef
RLS_TILE_LIB ?= $(FLOW_TOP_TILE)/rls_tile_slow.lib
RLS_TILE_FAST_LIB ?= $(FLOW_TOP_TILE)/rls_tile_fast.lib
RLS_TILE_GDS ?= $(FLOW_TOP_TILE)/rls_tile.gds
# A copy changes only where the tile's file differs, so a tile that is remade the same leaves the top as it is.
FLOW_TOP_TILE_FILES := $(RLS_TILE_LEF) $(RLS_TILE_LIB) $(RLS_TILE_FAST_LIB) $(FLOW_TOP_TILE)/rls_tile_typical.lib $(RLS_TILE_GDS)
.PHONY: tile-views-top
tile-views-top: views-tile
	$(foreach view,rls_tile.lef rls_tile_slow.lib rls_tile_typical.lib rls_tile_fast.lib,\
	  $(call update_file,$(TILE_VIEW_SOURCE)/$(view),$(FLOW_TOP_TILE)/$(view)) &&) true
	$(call update_file,$(BUILD)/rls_tile/final.gds,$(FLOW_TOP_TILE)/rls_tile.gds)
$(FLOW_TOP_TILE)/%:
	$(MAKE) --no-print-directory tile-views-top

FLOW_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
FLOW_TOP_VARIABLES := RLS_TILE_LEF=$(abspath $(RLS_TILE_LEF)) RLS_TILE_LIB=$(if $(RLS_TILE_LIB),$(abspath $(RLS_TILE_LIB))) \
  RLS_TILE_FAST_LIB=$(abspath $(RLS_TILE_FAST_LIB)) RLS_TILE_GDS=$(abspath $(RLS_TILE_GDS)) \
  DONT_USE_CELLS="$(FLOW_TOP_DONT_USE)" RLS_TRUNK_ROUTING=$(abspath $(TRUNK_ROUTING)) $(TOP_TREE)
flow_top_layout = $(call layout,flow/rls_solver/config.mk,$(FLOW_TOP_LAYOUT),rls_solver,$(FLOW_TOP_NETLIST),$(FLOW_TOP_SDC),$(1),$(FLOW_TOP_VARIABLES))

# The stock flow tracks neither the hooks nor the tile's views, so a change of content in either
# restarts it at the stage that first reads it. The tile's GDS is read only by the merge, which the
# stock flow follows itself.
FLOW_TOP_PLACE_HOOKS := $(addprefix flow/rls_solver/,floorplan.tcl control_region.tcl pdn.tcl pdn_check.tcl pins.tcl \
  scan_stitch.tcl place_repair.tcl final_report_rc.tcl config.mk) $(wildcard flow/common/scan_*.tcl)
.PHONY: top-hooks
top-hooks: tile-views-top
	if $(call stamp_differs,$(FLOW_TOP_LAYOUT)/hooks.sum,$(FLOW_TOP_PLACE_HOOKS) $(filter-out $(RLS_TILE_GDS),$(FLOW_TOP_TILE_FILES)),$(FLOW_TOP_DONT_USE) $(TOP_TREE)); then \
	  rm -f $(FLOW_TOP_RESULTS)/2_1_floorplan.odb && $(call stamp_renew,$(FLOW_TOP_LAYOUT)/hooks.sum); \
	else $(call hooks_current,$(FLOW_TOP_LAYOUT)/hooks.sum,$(FLOW_TOP_PLACE_HOOKS)); fi
	if $(call stamp_differs,$(FLOW_TOP_LAYOUT)/cts_hooks.sum,$(wildcard flow/rls_solver/cts_*.tcl) $(TRUNK_ROUTING)); then \
	  rm -f $(FLOW_TOP_RESULTS)/4_1_cts.odb && $(call stamp_renew,$(FLOW_TOP_LAYOUT)/cts_hooks.sum); \
	else $(call hooks_current,$(FLOW_TOP_LAYOUT)/cts_hooks.sum,$(wildcard flow/rls_solver/cts_*.tcl) $(TRUNK_ROUTING)); fi

floorplan-top: $(FLOW_TOP_NETLIST) top-hooks
	$(call flow_top_layout,floorplan)
	$(call layout_def,$(FLOW_TOP_LAYOUT),rls_solver,2_floorplan)
	$(call update_file,$(FLOW_TOP_LAYOUT)/def/2_floorplan.def,$(FLOW_TOP_BUILD)/floorplan.def)

place-top: floorplan-top
	$(call flow_top_layout,place)
	$(call layout_def,$(FLOW_TOP_LAYOUT),rls_solver,3_place)
	$(call update_file,$(FLOW_TOP_LAYOUT)/def/3_place.def,$(FLOW_TOP_BUILD)/place.def)

cts-top: place-top
	$(call flow_top_layout,cts)
	$(call layout_def,$(FLOW_TOP_LAYOUT),rls_solver,4_cts)
	$(call update_file,$(FLOW_TOP_LAYOUT)/def/4_cts.def,$(FLOW_TOP_BUILD)/cts.def)

# global route alone, to judge a change before detailed routing
grt-top: cts-top
	$(call flow_top_layout,grt)

route-top: cts-top
	$(call flow_top_layout,route)
	$(call layout_def,$(FLOW_TOP_LAYOUT),rls_solver,5_route)
	$(call update_file,$(FLOW_TOP_LAYOUT)/def/5_route.def,$(FLOW_TOP_BUILD)/route.def)

# timing repair on the routed layout with extracted parasitics, as a stage between the fillers and
# the final step: 5_route from 5_3_fillcell
FLOW_TOP_LOGS := $(FLOW_TOP_LAYOUT)/logs/asap7/rls_solver/base
# The stage runs again when the routed database, a script, the settings or the tile's views change.
FLOW_TOP_ECO_SETTINGS := HOLD_SLACK_MARGIN=5 RLS_ECO_SETUP_MARGIN=15 RLS_ECO_SKEW_MARGIN=6 RLS_ECO_PARTNER_LIFT=7 \
  RLS_VT_ROOM=40 RLS_VT_MARGIN=20 RLS_VT_SLEW=150
FLOW_TOP_ECO_INPUTS := $(FLOW_TOP_RESULTS)/5_3_fillcell.odb flow/rls_solver/eco.tcl flow/rls_solver/eco_clock.tcl \
  flow/rls_solver/cts_procs.tcl flow/common/vt_recover.tcl $(ECO_REPAIR) $(FLOW_TOP_SDC) $(RLS_TILE_LIB) $(RLS_TILE_FAST_LIB)
eco-top: route-top
	if $(call stamp_differs,$(FLOW_TOP_LAYOUT)/eco.sum,$(FLOW_TOP_ECO_INPUTS),$(FLOW_TOP_ECO_SETTINGS) $(FLOW_TOP_DONT_USE)) \
	    || ! sha256sum --status -c $(FLOW_TOP_LAYOUT)/eco_output.sum 2> /dev/null; then \
	  RLS_SCAN_EN_FREE=1 ECO_INPUT=$(abspath $(FLOW_TOP_RESULTS))/5_3_fillcell.odb ECO_OUTPUT=$(abspath $(FLOW_TOP_RESULTS))/5_route.odb \
	    ECO_METRICS=$(abspath $(FLOW_TOP_LOGS))/5_4_eco.json RLS_FLOW_SDC=$(abspath $(FLOW_TOP_SDC)) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(FLOW_TOP_ECO_SETTINGS) RLS_ECO_REPAIR=$(abspath $(ECO_REPAIR)) \
	    RLS_TILE_LIB=$(abspath $(RLS_TILE_LIB)) RLS_TILE_FAST_LIB=$(abspath $(RLS_TILE_FAST_LIB)) \
	    DONT_USE_CELLS="$(FLOW_TOP_DONT_USE)" \
	    $(PNR_RUN) flow/rls_solver/eco.tcl > $(FLOW_TOP_LOGS)/5_4_eco.log 2>&1 || { tail -20 $(FLOW_TOP_LOGS)/5_4_eco.log; exit 1; }; \
	  grep -E "^worst slack|^tns|^eco:" $(FLOW_TOP_LOGS)/5_4_eco.log \
	    && sha256sum $(FLOW_TOP_RESULTS)/5_route.odb > $(FLOW_TOP_LAYOUT)/eco_output.sum && $(call stamp_renew,$(FLOW_TOP_LAYOUT)/eco.sum); \
	else echo "eco: up to date"; fi

finish-top: eco-top
	$(call flow_top_layout,finish)
	$(call layout_def,$(FLOW_TOP_LAYOUT),rls_solver,6_final)
	$(call update_file,$(FLOW_TOP_LAYOUT)/def/6_final.def,$(FLOW_TOP_BUILD)/final.def)
	$(call update_file,$(FLOW_TOP_RESULTS)/6_final.gds,$(FLOW_TOP_BUILD)/final.gds)

# bump map and feed points of both levels, from the grid as built
BUMP_RUN ?= local
bumps-top: $(FLOW_TOP_BUILD)/floorplan.def $(RLS_TILE_LEF)
	mkdir -p $(FLOW_TOP_BUILD)/bumps
	python3 scripts/bump_map.py $< --tile-lef $(RLS_TILE_LEF) --config flow/rls_solver/config.mk --out $(FLOW_TOP_BUILD)/bumps \
	  --command "make bumps-top (scripts/bump_map.py on the top's floorplan DEF)" --run $(BUMP_RUN)

# early IR estimate at placement, both levels, fed at the planned points
# Each landing of the top's stacks draws the current that enters the tile there in the tile's own
# sign-off IR run, at the workload's power, and that run gives the tile's own drop. The top's cells
# take the timer's default activity, or IR_ACTIVITY on every net.
TILE_SIGNOFF := $(BUILD)/signoff/rls_tile
LANDING_TABLE = python3 scripts/landing_currents.py --report $(TILE_SIGNOFF)/report.json --supply 0.7
IR_ACTIVITY ?=
IR_ESTIMATE := $(FLOW_TOP_BUILD)/ir_estimate$(if $(IR_ACTIVITY),_$(IR_ACTIVITY))
ir-estimate-top: bumps-top
	mkdir -p $(IR_ESTIMATE)/top
	$(LANDING_TABLE) --ir $(TILE_SIGNOFF)/ir --sources signoff/rls_tile.sources.toml \
	  --out $(IR_ESTIMATE)/landing_currents.csv --power-out $(IR_ESTIMATE)/tile_power_mw.txt
	IR_DATABASE=$(abspath $(FLOW_TOP_LAYOUT))/results/asap7/rls_solver/base/3_place.odb \
	  IR_LANDING_CURRENTS=$(abspath $(IR_ESTIMATE))/landing_currents.csv \
	  IR_TILE_MW=$$(cat $(IR_ESTIMATE)/tile_power_mw.txt) IR_SRAM_MW=1.5 IR_ACTIVITY=$(IR_ACTIVITY) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IR_SUPPLY=0.7 IR_SOURCES=$(abspath $(FLOW_TOP_BUILD))/bumps \
	  IR_OUT=$(abspath $(IR_ESTIMATE))/top \
	  $(PNR_RUN) flow/rls_solver/ir_estimate_top.tcl > $(IR_ESTIMATE)/top.log 2>&1 || { tail -5 $(IR_ESTIMATE)/top.log; false; }
	grep -h "FLW-0142\|Percentage" $(IR_ESTIMATE)/top.log
	python3 scripts/ir_report.py --top $(IR_ESTIMATE)/top --tile $(TILE_SIGNOFF)/ir --supply 0.7

# the landing table on inputs that must fail it, each for its own reason: a current file cut off
# in a row, a source list with one point more on a VSS strap, and a missing current file
LANDING_BAD := $(BUILD)/ir_landing/bad
.PHONY: ir-landing-bad-inputs
ir-landing-bad-inputs:
	mkdir -p $(LANDING_BAD)/cut $(LANDING_BAD)/missing
	head -n 200000 $(TILE_SIGNOFF)/ir/VDD.current.csv | head -c -20 > $(LANDING_BAD)/cut/VDD.current.csv
	cp $(TILE_SIGNOFF)/ir/VSS.current.csv $(LANDING_BAD)/cut/VSS.current.csv
	cp $(TILE_SIGNOFF)/ir/VSS.current.csv $(LANDING_BAD)/missing/VSS.current.csv
	sed 's/^sources.VSS = \[/sources.VSS = [["M6", 70.000, 40.230], /' signoff/rls_tile.sources.toml > $(LANDING_BAD)/extra.sources.toml
	grep -q '"M6", 70.000, 40.230' $(LANDING_BAD)/extra.sources.toml
	! $(LANDING_TABLE) --ir $(LANDING_BAD)/cut --sources signoff/rls_tile.sources.toml --out $(LANDING_BAD)/cut.csv 2> $(LANDING_BAD)/cut.log
	grep "line 200000 has 5 fields" $(LANDING_BAD)/cut.log
	! $(LANDING_TABLE) --ir $(TILE_SIGNOFF)/ir --sources $(LANDING_BAD)/extra.sources.toml --out $(LANDING_BAD)/extra.csv 2> $(LANDING_BAD)/extra.log
	grep "VSS source (70.000, 40.230) matches 0 fed nodes" $(LANDING_BAD)/extra.log
	! $(LANDING_TABLE) --ir $(LANDING_BAD)/missing --sources signoff/rls_tile.sources.toml --out $(LANDING_BAD)/missing.csv 2> $(LANDING_BAD)/missing.log
	grep "VDD.current.csv is missing" $(LANDING_BAD)/missing.log
	@echo "the landing table failed on every bad input"

# per-instance drop from the sign-off runs of both levels, and where the tile's drop lies
IR_REPORT := $(BUILD)/ir_report
ir-report:
	mkdir -p $(IR_REPORT)
	set -o pipefail; python3 scripts/ir_report.py --top $(BUILD)/signoff/rls_solver/ir --tile $(BUILD)/signoff/rls_tile/ir \
	  --supply 0.7 | tee $(IR_REPORT)/instances.txt
	set -o pipefail; python3 scripts/ir_regions.py --tile $(BUILD)/signoff/rls_tile/ir --supply 0.7 | tee $(IR_REPORT)/tile_units.txt
	python3 scripts/ir_map.py --top $(BUILD)/signoff/rls_solver/ir --tile $(BUILD)/signoff/rls_tile/ir \
	  --top-def $(FLOW_TOP_BUILD)/final.def --tile-size $$(awk '/^ *SIZE/ {print $$2, $$4; exit}' $(RLS_TILE_LEF)) --supply 0.7 --out doc/images

# the drop reports on inputs that must fail them: a top file without one tile instance, a tile
# cell 60 mV low, a tile file cut off in a row, and a tile file without the factor file's registers
IR_BAD := $(IR_REPORT)/bad
.PHONY: ir-report-bad-inputs
ir-report-bad-inputs:
	mkdir -p $(IR_BAD)/no_instance $(IR_BAD)/low_cell $(IR_BAD)/cut $(IR_BAD)/no_unit
	grep -v '^u_tile_3[,/]' $(BUILD)/signoff/rls_solver/ir/VDD.voltage.csv > $(IR_BAD)/no_instance/VDD.voltage.csv
	cp $(BUILD)/signoff/rls_solver/ir/VSS.voltage.csv $(IR_BAD)/no_instance/
	! python3 scripts/ir_report.py --top $(IR_BAD)/no_instance --tile $(BUILD)/signoff/rls_tile/ir --supply 0.7 > $(IR_BAD)/no_instance.log 2>&1
	grep "has no row of u_tile_3" $(IR_BAD)/no_instance.log
	sed '2s/,[0-9.]*$$/,0.640000/' $(BUILD)/signoff/rls_tile/ir/VDD.voltage.csv > $(IR_BAD)/low_cell/VDD.voltage.csv
	cp $(BUILD)/signoff/rls_tile/ir/VSS.voltage.csv $(IR_BAD)/low_cell/
	! python3 scripts/ir_report.py --top $(BUILD)/signoff/rls_solver/ir --tile $(IR_BAD)/low_cell --supply 0.7 > $(IR_BAD)/low_cell.log 2>&1
	grep "over 3.0% at 1.25 x peak" $(IR_BAD)/low_cell.log
	head -c -10 $(BUILD)/signoff/rls_tile/ir/VDD.voltage.csv > $(IR_BAD)/cut/VDD.voltage.csv
	! python3 scripts/ir_regions.py --tile $(IR_BAD)/cut --supply 0.7 > $(IR_BAD)/cut.log 2>&1
	grep "has 5 fields\|cannot be read" $(IR_BAD)/cut.log
	grep -v '^u_factor_file\.' $(BUILD)/signoff/rls_tile/ir/VDD.voltage.csv > $(IR_BAD)/no_unit/VDD.voltage.csv
	! python3 scripts/ir_regions.py --tile $(IR_BAD)/no_unit --supply 0.7 > $(IR_BAD)/no_unit.log 2>&1
	grep "0 registers of u_factor_file" $(IR_BAD)/no_unit.log
	@echo "the drop reports failed on every bad input"

# placed picture
image-top: $(FLOW_TOP_BUILD)/place.def
	mkdir -p doc/images
	TILE_LEF=$(abspath $(RLS_TILE_LEF)) DEF_FILE=$(abspath $<) IMAGE=$(abspath doc/images/rls_solver_placed.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/rls_solver/image.tcl > $(FLOW_TOP_BUILD)/image.log 2>&1
	convert doc/images/rls_solver_placed.png -resize 1600x doc/images/rls_solver_placed.png

# routed picture, signal wires only
image-routed-top: $(FLOW_TOP_BUILD)/final.def
	mkdir -p doc/images
	TILE_LEF=$(abspath $(RLS_TILE_LEF)) DEF_FILE=$(abspath $<) IMAGE=$(abspath doc/images/rls_solver_routed.png) IMAGE_ROUTED=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/rls_solver/image.tcl > $(FLOW_TOP_BUILD)/image_routed.log 2>&1
	convert doc/images/rls_solver_routed.png -resize 1600x -colors 32 PNG8:doc/images/rls_solver_routed.png

# clock latency of each group of sinks on the final layout with its parasitics, at SS and FF
clock_report = REPORT_DATABASE=$(abspath $(FLOW_TOP_RESULTS))/6_final.odb REPORT_SPEF=$(abspath $(FLOW_TOP_RESULTS))/6_final.spef \
  REPORT_SDC=$(abspath $(FLOW_TOP_SDC)) REPORT_CORNER=$(1) REPORT_TILE_LIB=$(abspath $(2)) \
  REPORT_FILE=$(abspath $(FLOW_TOP_BUILD))/clock_$(1).txt $(PNR_RUN) flow/rls_solver/clock_report.tcl \
  > $(FLOW_TOP_BUILD)/clock_$(1).log 2>&1 || { tail -20 $(FLOW_TOP_BUILD)/clock_$(1).log; false; }
clock-report-top: $(FLOW_TOP_BUILD)/final.def
	$(call clock_report,SS,$(RLS_TILE_LIB))
	$(call clock_report,FF,$(RLS_TILE_FAST_LIB))
	cat $(FLOW_TOP_BUILD)/clock_SS.txt $(FLOW_TOP_BUILD)/clock_FF.txt

# the same groups at SS at the tree stage, on the placement estimate, and routed ahead of the clock ECO,
# on the routed database's extraction
CLOCK_STAGES := $(FLOW_TOP_BUILD)/clock_stages
clock-stages-top: $(FLOW_TOP_BUILD)/final.def
	mkdir -p $(CLOCK_STAGES)
	REPORT_DATABASE=$(abspath $(FLOW_TOP_RESULTS))/4_cts.odb REPORT_SDC=$(abspath $(FLOW_TOP_SDC)) REPORT_CORNER=SS \
	  REPORT_TILE_LIB=$(abspath $(RLS_TILE_LIB)) REPORT_FILE=$(abspath $(CLOCK_STAGES))/tree_SS.txt \
	  $(PNR_RUN) flow/rls_solver/clock_report.tcl > $(CLOCK_STAGES)/tree_SS.log 2>&1 || { tail -20 $(CLOCK_STAGES)/tree_SS.log; false; }
	SPEF_DATABASE=$(abspath $(FLOW_TOP_RESULTS))/5_3_fillcell.odb SPEF_FILE=$(abspath $(CLOCK_STAGES))/routed.spef \
	  SPEF_NETLIST=$(abspath $(CLOCK_STAGES))/routed.v $(PNR_RUN) flow/common/write_spef.tcl > $(CLOCK_STAGES)/routed_spef.log 2>&1 \
	  || { tail -20 $(CLOCK_STAGES)/routed_spef.log; false; }
	REPORT_DATABASE=$(abspath $(FLOW_TOP_RESULTS))/5_3_fillcell.odb REPORT_SPEF=$(abspath $(CLOCK_STAGES))/routed.spef \
	  REPORT_SDC=$(abspath $(FLOW_TOP_SDC)) REPORT_CORNER=SS REPORT_TILE_LIB=$(abspath $(RLS_TILE_LIB)) \
	  REPORT_FILE=$(abspath $(CLOCK_STAGES))/routed_SS.txt $(PNR_RUN) flow/rls_solver/clock_report.tcl \
	  > $(CLOCK_STAGES)/routed_SS.log 2>&1 || { tail -20 $(CLOCK_STAGES)/routed_SS.log; false; }
	head -7 $(CLOCK_STAGES)/tree_SS.txt $(CLOCK_STAGES)/routed_SS.txt

# router DRC count after the ECO stage and final slack, each miss listed in the pending list or failed
check-route-top:
	python3 scripts/route_check.py --level rls_solver --route $(FLOW_TOP_LOGS)/5_4_eco.json --final $(FLOW_TOP_LOGS)/6_report.json

# The final netlist against the RTL, the tiles and SRAMs compared at their pins. The reference reads
# the SRAM's model only for its ports, since synthesis took the SRAM from its Liberty.
equiv-top: $(FLOW_TOP_BUILD)/final.def
	$(call layout_netlist,$(FLOW_TOP_LAYOUT),rls_solver,6_final,$(FLOW_TOP_BUILD)/final.v)
	cat $(FLOW_TOP_BUILD)/synth/files.f > $(FLOW_TOP_BUILD)/equiv_files.f
	echo $(abspath tb/models/fakeram_256x64.sv) >> $(FLOW_TOP_BUILD)/equiv_files.f
	$(call equivalence,rls_solver,$(FLOW_TOP_BUILD)/equiv_files.f,$(FLOW_TOP_BUILD)/final.v,$(FLOW_TOP_BUILD)/synth/stages,$(FLOW_TOP_BUILD)/equiv,clk axi_clk,rls_tile fakeram_256x64)
