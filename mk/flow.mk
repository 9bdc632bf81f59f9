.PHONY: synth-tile floorplan-tile place-tile report-tile image-tile equiv-tile cts-tile report-cts-tile route-tile finish-tile views-tile synth-top check-floorplan check-floorplan-tile check-floorplan-top

TILE_BUILD := $(BUILD)/rls_tile
TOP_BUILD := $(BUILD)/rls_solver

# rtl, package first; synthesis builds only what the level's top instantiates
DESIGN_RTL := rtl/rls_pkg.sv $(filter-out rtl/rls_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TILE_RTL ?= $(DESIGN_RTL)
TOP_RTL ?= $(DESIGN_RTL)
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# synthesis
synth-tile: $(TILE_BUILD)/synth/rls_tile.v
$(TILE_BUILD)/synth/rls_tile.v: $(TILE_RTL) constraints/rls_tile_func.sdc tools/synth.tcl
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(TILE_RTL)) > $(@D)/files.f
	$(call synthesize,rls_tile,$(@D)/files.f,constraints/rls_tile_func.sdc,$(@D))
	grep -E '^(cells|registers|area|worst)' $(@D)/results.txt
	for vt in L SL R; do echo "cells_$$vt $$(grep -c "_ASAP7_75t_$$vt " $@)"; done

synth-top: $(TOP_BUILD)/synth/rls_solver.v
$(TOP_BUILD)/synth/rls_solver.v: $(TOP_RTL) constraints/rls_solver_func.sdc tools/synth.tcl
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(TOP_RTL)) > $(@D)/files.f
	SYNTH_BLACKBOXES=rls_tile $(call synthesize,rls_solver,$(@D)/files.f,constraints/rls_solver_func.sdc,$(@D),$(SRAM_LIB))
	grep -E '^(cells|registers|area|worst)' $(@D)/results.txt

# tile layout, one database and DEF a stage
TILE_LAYOUT := $(TILE_BUILD)/layout
TILE_DONT_USE := DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*"

TILE_NETLIST := $(TILE_BUILD)/synth/rls_tile.v
tile_layout = $(call layout,flow/rls_tile/config.mk,$(TILE_LAYOUT),rls_tile,$(TILE_NETLIST),constraints/rls_tile_func.sdc,$(1),$(TILE_DONT_USE))

floorplan-tile: $(TILE_NETLIST)
	$(call tile_layout,floorplan)
	$(call layout_def,$(TILE_LAYOUT),rls_tile,2_floorplan)

place-tile: floorplan-tile
	$(call tile_layout,place)
	$(call layout_def,$(TILE_LAYOUT),rls_tile,3_place)
	cp $(TILE_LAYOUT)/def/3_place.def $(TILE_BUILD)/place.def

cts-tile: place-tile
	$(call tile_layout,cts)
	$(call layout_def,$(TILE_LAYOUT),rls_tile,4_cts)
	cp $(TILE_LAYOUT)/def/4_cts.def $(TILE_BUILD)/cts.def

route-tile: cts-tile
	$(call tile_layout,route)
	$(call layout_def,$(TILE_LAYOUT),rls_tile,5_route)
	cp $(TILE_LAYOUT)/def/5_route.def $(TILE_BUILD)/route.def

finish-tile: route-tile
	$(call tile_layout,finish)
	$(call layout_def,$(TILE_LAYOUT),rls_tile,6_final)
	cp $(TILE_LAYOUT)/def/6_final.def $(TILE_BUILD)/final.def
	cp $(TILE_LAYOUT)/results/asap7/rls_tile/base/6_final.gds $(TILE_BUILD)/final.gds

# abstract and timing views for the top, from the functional constraints without driving cells,
# which the timing model would otherwise count into every arc
TILE_VIEWS := $(TILE_BUILD)/views
views-tile: finish-tile
	mkdir -p $(TILE_VIEWS)
	grep -v set_driving_cell constraints/rls_tile_func.sdc > $(TILE_VIEWS)/rls_tile_views.sdc
	$(call layout_view,$(TILE_LAYOUT),rls_tile,$(TILE_VIEWS)/rls_tile_views.sdc,SS,slow,$(TILE_VIEWS)/rls_tile_slow.lib,$(TILE_VIEWS)/rls_tile.lef)
	$(call layout_view,$(TILE_LAYOUT),rls_tile,$(TILE_VIEWS)/rls_tile_views.sdc,TT,typical,$(TILE_VIEWS)/rls_tile_typical.lib)
	$(call layout_view,$(TILE_LAYOUT),rls_tile,$(TILE_VIEWS)/rls_tile_views.sdc,FF,fast,$(TILE_VIEWS)/rls_tile_fast.lib)

# placed timing in each mode, at the slow corner
report-tile:
	mkdir -p $(TILE_BUILD)/reports
	$(foreach mode,func capture shift,$(call layout_report,$(TILE_LAYOUT),rls_tile,3_place,constraints/rls_tile_$(mode).sdc,$(TILE_BUILD)/reports/place_$(mode).txt) && ) true
	grep -H . $(TILE_BUILD)/reports/place_*.txt

# the placed netlist against the RTL
equiv-tile: $(TILE_BUILD)/place.def
	$(call layout_netlist,$(TILE_LAYOUT),rls_tile,3_place,$(TILE_BUILD)/place.v)
	$(call equivalence,rls_tile,$(TILE_BUILD)/synth/files.f,$(TILE_BUILD)/place.v,$(TILE_BUILD)/synth/stages,$(TILE_BUILD)/equiv,clk)

# picture of the placed tile
image-tile: $(TILE_BUILD)/place.def
	IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $(TILE_BUILD)/place.png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/save_image.tcl > $(TILE_BUILD)/image.log 2>&1
	convert $(TILE_BUILD)/place.png -colors 8 PNG8:doc/images/rls_tile_placed.png

# timing behind the clock tree in each mode, setup at SS and hold at SS and FF
report-cts-tile:
	mkdir -p $(TILE_BUILD)/reports
	$(foreach mode,func capture shift,$(foreach corner,SS FF,$(call layout_report,$(TILE_LAYOUT),rls_tile,4_cts,constraints/rls_tile_$(mode).sdc,$(TILE_BUILD)/reports/cts_$(mode)_$(corner).txt,REPORT_PROPAGATED=1 REPORT_CORNER=$(corner)) && )) true
	grep -H "wns\|tns" $(TILE_BUILD)/reports/cts_*.txt

# floorplan and scan targets of the placed layouts
ASAP7_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,L_1x_220121a.lef SL_1x_220121a.lef R_1x_220121a.lef)
check-floorplan: check-floorplan-tile check-floorplan-top
check-floorplan-tile:
	python3 scripts/check_floorplan.py rls_tile $(TILE_BUILD)/place.def flow/rls_tile/config.mk $(ASAP7_LEF)
check-floorplan-top:
	python3 scripts/check_floorplan.py rls_solver $(TOP_BUILD)/place.def flow/rls_solver/config.mk $(ASAP7_LEF)
