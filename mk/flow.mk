.PHONY: tile-hooks synth-tile floorplan-tile place-tile report-tile image-tile image-routed-tile equiv-tile check-route-tile check-route-bad-inputs check-sources-tile cts-tile report-cts-tile route-tile finish-tile views-tile synth-top check-floorplan check-floorplan-tile check-floorplan-top

TILE_BUILD := $(BUILD)/rls_tile
TOP_BUILD := $(BUILD)/rls_solver

# rtl, package first; synthesis builds only what the level's top instantiates
DESIGN_RTL := rtl/rls_pkg.sv $(filter-out rtl/rls_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TILE_RTL ?= $(DESIGN_RTL)
TOP_RTL ?= $(DESIGN_RTL)
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# synthesis
# a sum of the sources' content, renewed only when it changes, stands for them as a prerequisite
content_sum = $(call stamp_differs,$(1),$(2),$(3)) && $(call stamp_renew,$(1)) || rm -f $(1).new
.PHONY: FORCE
FORCE:

synth-tile: $(TILE_BUILD)/synth/rls_tile.v
$(TILE_BUILD)/synth/inputs.sum: FORCE
	$(call content_sum,$@,$(TILE_RTL) constraints/rls_tile_func.sdc tools/synth.tcl)
$(TILE_BUILD)/synth/rls_tile.v: $(TILE_BUILD)/synth/inputs.sum
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(TILE_RTL)) > $(@D)/files.f
	$(call synthesize,rls_tile,$(@D)/files.f,constraints/rls_tile_func.sdc,$(@D))
	grep -E '^(cells|registers|area|worst)' $(@D)/results.txt
	for vt in L SL R; do echo "cells_$$vt $$(grep -c "_ASAP7_75t_$$vt " $@)"; done

synth-top: $(TOP_BUILD)/synth/rls_solver.v
$(TOP_BUILD)/synth/inputs.sum: FORCE
	$(call content_sum,$@,$(TOP_RTL) constraints/rls_solver_func.sdc tools/synth.tcl)
$(TOP_BUILD)/synth/rls_solver.v: $(TOP_BUILD)/synth/inputs.sum
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(TOP_RTL)) > $(@D)/files.f
	SYNTH_BLACKBOXES=rls_tile $(call synthesize,rls_solver,$(@D)/files.f,constraints/rls_solver_func.sdc,$(@D),$(SRAM_LIB))
	grep -E '^(cells|registers|area|worst)' $(@D)/results.txt

# tile layout, one database and DEF a stage
TILE_LAYOUT := $(TILE_BUILD)/layout
TILE_DONT_USE := DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*"

TILE_NETLIST := $(TILE_BUILD)/synth/rls_tile.v
tile_layout = $(call layout,flow/rls_tile/config.mk,$(TILE_LAYOUT),rls_tile,$(TILE_NETLIST),constraints/rls_tile_func.sdc,$(1),$(TILE_DONT_USE) $(TILE_TREE))

# Sources are followed by content, since a new checkout gives every file a new date, and a changed
# hook restarts the layout at the stage that first reads it. Results inside the build keep their dates.
stamp_differs = mkdir -p $(dir $(1)) && { sha256sum $(2) && echo '$(3)'; } > $(1).new \
  && if cmp -s $(1).new $(1); then rm -f $(1).new; false; fi
stamp_renew = mv $(1).new $(1)
# The stock flow also follows some hooks by date, so a hook whose content is unchanged takes the
# date of its sum, which is older than every stage laid out since: $(call hooks_current,sum,files)
hooks_current = touch -r $(1) $(filter-out $(BUILD)/%,$(2))
update_file = { cmp -s $(1) $(2) || { mkdir -p $(dir $(2)) && cp $(1) $(2); }; }

TILE_RESULTS := $(TILE_LAYOUT)/results/asap7/rls_tile/base
TILE_PLACE_HOOKS := flow/rls_tile/config.mk flow/rls_tile/pins.tcl flow/rls_tile/pdn.tcl flow/rls_tile/place_repair.tcl \
  $(wildcard flow/common/scan_*.tcl)
TILE_CTS_HOOKS := $(wildcard flow/rls_tile/cts_*.tcl) flow/rls_tile/route_vt.tcl flow/common/vt_recover.tcl
tile-hooks:
	if $(call stamp_differs,$(TILE_LAYOUT)/hooks.sum,$(TILE_PLACE_HOOKS),$(TILE_DONT_USE) $(TILE_TREE)); then \
	  rm -f $(TILE_RESULTS)/2_1_floorplan.odb && $(call stamp_renew,$(TILE_LAYOUT)/hooks.sum); \
	else $(call hooks_current,$(TILE_LAYOUT)/hooks.sum,$(TILE_PLACE_HOOKS)); fi
	if $(call stamp_differs,$(TILE_LAYOUT)/cts_hooks.sum,$(TILE_CTS_HOOKS)); then \
	  rm -f $(TILE_RESULTS)/4_1_cts.odb && $(call stamp_renew,$(TILE_LAYOUT)/cts_hooks.sum); \
	else $(call hooks_current,$(TILE_LAYOUT)/cts_hooks.sum,$(TILE_CTS_HOOKS)); fi

floorplan-tile: $(TILE_NETLIST) tile-hooks
	$(call tile_layout,floorplan)
	$(call layout_def,$(TILE_LAYOUT),rls_tile,2_floorplan)

place-tile: floorplan-tile
	$(call tile_layout,place)
	$(call layout_def,$(TILE_LAYOUT),rls_tile,3_place)
	$(call update_file,$(TILE_LAYOUT)/def/3_place.def,$(TILE_BUILD)/place.def)

cts-tile: place-tile
	$(call tile_layout,cts)
	$(call layout_def,$(TILE_LAYOUT),rls_tile,4_cts)
	$(call update_file,$(TILE_LAYOUT)/def/4_cts.def,$(TILE_BUILD)/cts.def)

route-tile: cts-tile
	$(call tile_layout,route)
	$(call layout_def,$(TILE_LAYOUT),rls_tile,5_route)
	$(call update_file,$(TILE_LAYOUT)/def/5_route.def,$(TILE_BUILD)/route.def)

finish-tile: route-tile
	$(call tile_layout,finish)
	$(call layout_def,$(TILE_LAYOUT),rls_tile,6_final)
	$(call update_file,$(TILE_LAYOUT)/def/6_final.def,$(TILE_BUILD)/final.def)
	$(call update_file,$(TILE_RESULTS)/6_final.gds,$(TILE_BUILD)/final.gds)

# abstract and timing views for the top, from the functional constraints without driving cells,
# which the timing model would otherwise count into every arc
TILE_VIEWS := $(TILE_BUILD)/views
# The views are written again only when the database, the script or the constraints change, and a
# view replaces the old one only where it differs, so that the top stays up to date.
TILE_VIEW_WORK := $(TILE_VIEWS)/work
TILE_VIEW_FILES := rls_tile.lef rls_tile_slow.lib rls_tile_typical.lib rls_tile_fast.lib
views-tile: finish-tile
	mkdir -p $(TILE_VIEW_WORK)
	grep -v set_driving_cell constraints/rls_tile_func.sdc > $(TILE_VIEW_WORK)/rls_tile_views.sdc
	$(call update_file,$(TILE_VIEW_WORK)/rls_tile_views.sdc,$(TILE_VIEWS)/rls_tile_views.sdc)
	if $(call stamp_differs,$(TILE_VIEWS)/inputs.sum,$(TILE_RESULTS)/6_final.odb flow/common/write_views.tcl \
	    $(TILE_VIEWS)/rls_tile_views.sdc) || ! ls $(addprefix $(TILE_VIEWS)/,$(TILE_VIEW_FILES)) > /dev/null; then \
	  { $(call layout_view,$(TILE_LAYOUT),rls_tile,$(TILE_VIEWS)/rls_tile_views.sdc,SS,slow,$(TILE_VIEW_WORK)/rls_tile_slow.lib,$(TILE_VIEW_WORK)/rls_tile.lef); } \
	  && { $(call layout_view,$(TILE_LAYOUT),rls_tile,$(TILE_VIEWS)/rls_tile_views.sdc,TT,typical,$(TILE_VIEW_WORK)/rls_tile_typical.lib); } \
	  && { $(call layout_view,$(TILE_LAYOUT),rls_tile,$(TILE_VIEWS)/rls_tile_views.sdc,FF,fast,$(TILE_VIEW_WORK)/rls_tile_fast.lib); } \
	  && for view in $(TILE_VIEW_FILES); do $(call update_file,$(TILE_VIEW_WORK)/$$view,$(TILE_VIEWS)/$$view) || exit 1; done \
	  && $(call stamp_renew,$(TILE_VIEWS)/inputs.sum); \
	else echo "tile views up to date"; fi

# placed timing in each mode, at the slow corner
report-tile:
	mkdir -p $(TILE_BUILD)/reports
	$(foreach mode,func capture shift,$(call layout_report,$(TILE_LAYOUT),rls_tile,3_place,constraints/rls_tile_$(mode).sdc,$(TILE_BUILD)/reports/place_$(mode).txt) && ) true
	grep -H . $(TILE_BUILD)/reports/place_*.txt

# the routed netlist against the RTL
equiv-tile: $(TILE_BUILD)/final.def
	$(call layout_netlist,$(TILE_LAYOUT),rls_tile,6_final,$(TILE_BUILD)/final.v)
	$(call equivalence,rls_tile,$(TILE_BUILD)/synth/files.f,$(TILE_BUILD)/final.v,$(TILE_BUILD)/synth/stages,$(TILE_BUILD)/equiv,clk)

# router DRC count and slack of the routed tile, each miss listed in the pending list or failed
TILE_LOGS := $(TILE_LAYOUT)/logs/asap7/rls_tile/base
route_check = python3 scripts/route_check.py --level $(1) --route $(2)/5_2_route.json --final $(2)/6_report.json $(3)
check-route-tile:
	$(call route_check,rls_tile,$(TILE_LOGS))

# the route check on inputs that must fail it: a DRC count, negative setup and hold slack,
# a missing report, and a miss under a pending row of another check
ROUTE_BAD := $(TILE_BUILD)/route_bad
check-route-bad-inputs:
	mkdir -p $(ROUTE_BAD)
	sed 's/"detailedroute__route__drc_errors": [0-9]*/"detailedroute__route__drc_errors": 3/' $(TILE_LOGS)/5_2_route.json > $(ROUTE_BAD)/5_2_route.json
	sed -e 's/"finish__timing__setup__ws": [-0-9.e]*/"finish__timing__setup__ws": -4.2/' \
	  -e 's/"finish__timing__hold__ws": [-0-9.e]*/"finish__timing__hold__ws": -1.5/' $(TILE_LOGS)/6_report.json > $(ROUTE_BAD)/6_report.json
	grep -q '"detailedroute__route__drc_errors": 3' $(ROUTE_BAD)/5_2_route.json
	grep -q '"finish__timing__setup__ws": -4.2' $(ROUTE_BAD)/6_report.json
	printf 'rls_tile:drc  a row of another check\n' > $(ROUTE_BAD)/pending
	! python3 scripts/route_check.py --level rls_tile --route $(ROUTE_BAD)/5_2_route.json --final $(TILE_LOGS)/6_report.json --pending $(ROUTE_BAD)/pending
	! python3 scripts/route_check.py --level rls_tile --route $(TILE_LOGS)/5_2_route.json --final $(ROUTE_BAD)/6_report.json --pending $(ROUTE_BAD)/pending
	! python3 scripts/route_check.py --level rls_tile --route $(ROUTE_BAD)/missing.json --final $(TILE_LOGS)/6_report.json --pending $(ROUTE_BAD)/pending
	printf 'rls_tile:routing  3 markers\nrls_tile:slack:setup/*  -4.2 ps\nrls_tile:slack:hold/func/fast  -1.5 ps\n' > $(ROUTE_BAD)/pending
	python3 scripts/route_check.py --level rls_tile --route $(ROUTE_BAD)/5_2_route.json --final $(ROUTE_BAD)/6_report.json --pending $(ROUTE_BAD)/pending
	@echo "the route check failed on every bad input and passed the listed misses"

# the tile's committed feed points against those of the current bump map
check-sources-tile: bumps-top
	tail -n +2 signoff/rls_tile.sources.toml | cmp - $(TOP_BUILD)/bumps/rls_tile.sources.toml \
	  || { echo "signoff/rls_tile.sources.toml differs from the bump map's; copy it again with its first line"; false; }

# picture of the placed tile
image-tile: $(TILE_BUILD)/place.def
	IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $(TILE_BUILD)/place.png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/save_image.tcl > $(TILE_BUILD)/image.log 2>&1
	convert $(TILE_BUILD)/place.png -colors 8 PNG8:doc/images/rls_tile_placed.png

# picture of the routed tile
image-routed-tile: $(TILE_BUILD)/final.def
	mkdir -p $(TILE_BUILD)/image
	IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $(TILE_BUILD)/image/routed.png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/rls_tile/image_routed.tcl > $(TILE_BUILD)/image/routed.log 2>&1
	convert $(TILE_BUILD)/image/routed.png -colors 16 PNG8:doc/images/rls_tile_routed.png

# timing behind the clock tree in each mode, setup at SS and hold at SS and FF
report-cts-tile:
	mkdir -p $(TILE_BUILD)/reports
	$(foreach mode,func capture shift,$(foreach corner,SS FF,$(call layout_report,$(TILE_LAYOUT),rls_tile,4_cts,constraints/rls_tile_$(mode).sdc,$(TILE_BUILD)/reports/cts_$(mode)_$(corner).txt,REPORT_PROPAGATED=1 REPORT_CORNER=$(corner)) && )) true
	grep -H "wns\|tns" $(TILE_BUILD)/reports/cts_*.txt

# floorplan and scan targets of the placed layouts
ASAP7_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,L_1x_220121a.lef SL_1x_220121a.lef R_1x_220121a.lef)
check-floorplan: check-floorplan-tile check-floorplan-top
# the tile's utilization counts the routed cells, as the outline was sized by them
check-floorplan-tile:
	python3 scripts/check_floorplan.py rls_tile $(TILE_BUILD)/route.def flow/rls_tile/config.mk $(ASAP7_LEF)
check-floorplan-top:
	python3 scripts/check_floorplan.py rls_solver $(TOP_BUILD)/place.def flow/rls_solver/config.mk $(ASAP7_LEF) $(RLS_TILE_LEF)
