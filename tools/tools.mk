GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

# a layout script in a session of its own, for make fragments outside this folder
PNR_RUN = $(LAYPNR) -exit -no_splash -threads $(THREADS)
# repair and reroute of a routed database, sourced by the layout's ECO script
ECO_REPAIR := tools/eco_repair.tcl
# layers of the tile clock trunk at the top, before global routing
TRUNK_ROUTING := tools/trunk_routing.tcl
# the tile's clock tree within 20 ps, which its interface registers need against the top's (skew across levels)
TILE_TREE ?= CTS_ARGS="-max_skew 20"
# effort of every layout step, high took the placed tile from -57 to +19 ps
LAYPNR_EFFORT ?= high

# synthesis: $(call synthesize,top,file list,constraints,folder,macro libraries)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) $(5) > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; false; }

# layout by the stock flow from a finished netlist:
# $(call layout,config,work folder,design,netlist,constraints,target,variables)
# The netlist and constraints are put in place by hand and named to make with -o, so that the
# flow does not synthesize again. Since -o also hides a new netlist, its database goes with it.
# The flow's check for the layout viewer is a target without a file, which would merge the GDS again
# on every call, with new dates inside it, so it is named with -o too.
layout_results = $(abspath $(2))/results/asap7/$(3)/base
layout = mkdir -p $(layout_results) \
  && { cmp -s $(4) $(layout_results)/1_2_yosys.v || { cp $(4) $(layout_results)/1_2_yosys.v; rm -f $(layout_results)/1_synth.odb; }; } \
  && { cmp -s $(5) $(layout_results)/1_2_yosys.sdc || { cp $(5) $(layout_results)/1_2_yosys.sdc; rm -f $(layout_results)/1_synth.odb; }; } \
  && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
    OPENROAD_EXE=$(LAYPNR) PNR_EFFORT=$(LAYPNR_EFFORT) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(4)) $(7) \
    -o $(layout_results)/1_2_yosys.v -o $(layout_results)/1_2_yosys.sdc -o check-klayout $(6)

# a stage's database as DEF, unless the DEF is newer: $(call layout_def,work folder,design,stage)
layout_def = [ $(abspath $(1))/def/$(3).def -nt $(abspath $(1))/results/asap7/$(2)/base/$(3).odb ] \
  || DEF_DATABASE=$(abspath $(1))/results/asap7/$(2)/base/$(3).odb DEF_FILE=$(abspath $(1))/def/$(3).def \
  $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) flow/common/write_def.tcl > /dev/null

# timing and size of a stage in one mode: $(call layout_report,work folder,design,stage,constraints,report,variables)
layout_report = $(6) REPORT_DATABASE=$(abspath $(1))/results/asap7/$(2)/base/$(3).odb REPORT_SDC=$(abspath $(4)) \
  REPORT_FILE=$(abspath $(5)) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) flow/common/report_stage.tcl \
  > $(abspath $(5)).log 2>&1 || { tail -20 $(abspath $(5)).log; false; }

# equivalence of a netlist to the RTL: $(call equivalence,top,file list,netlist,synthesis stages,folder,clocks,black boxes)
equivalence = bash tools/equiv.sh $(1) $(abspath $(2)) $(abspath $(3)) $(abspath $(4)) $(5) "$(6)" "$(7)"

# a stage's netlist: $(call layout_netlist,work folder,design,stage,netlist)
layout_netlist = NETLIST_DATABASE=$(abspath $(1))/results/asap7/$(2)/base/$(3).odb NETLIST_FILE=$(abspath $(4)) \
  $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) flow/common/write_netlist.tcl > /dev/null

# a block's timing view at one corner, in a session of its own, and with LEF the abstract:
# $(call layout_view,work folder,design,constraints,corner,suffix,liberty,lef)
layout_view = RLS_SCAN_EN_FREE=1 VIEW_DATABASE=$(abspath $(1))/results/asap7/$(2)/base/6_final.odb VIEW_SDC=$(abspath $(3)) \
  VIEW_CORNER=$(4) VIEW_NAME=$(2) VIEW_SUFFIX=$(5) VIEW_LIB=$(abspath $(6)) $(if $(7),VIEW_LEF=$(abspath $(7))) \
  $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) flow/common/write_views.tcl > $(abspath $(6)).log 2>&1 \
  || { tail -20 $(abspath $(6)).log; false; }

# settings that leave the layout tool's timer with the Liberty table delays alone, for the timer comparison
LAYOUT_TIMER_TABLES := tools/timer_tables.tcl

# a session of the layout tool on a timing script, with its settings in the environment and its
# exit status left to the caller: $(call layout_session,script,log)
layout_session = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) $(abspath $(1)) > $(abspath $(2)) 2>&1
