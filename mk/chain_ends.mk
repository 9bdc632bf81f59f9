.PHONY: chain-ends

# The first and last register of each tile scan chain in shift mode at SS, on the hand-off's
# netlist and sign-off's parasitics (make handoff first), in OpenSTA, OpenROAD's timer and the layout
# tool (flow/common/chain_ends.tcl), with sign-off's own slack lines for the scan ports beside them.
# CHAIN_SDC names other shift constraints, such as an earlier release's.
CHAIN_DIR ?= $(BUILD)/chain_ends
CHAIN_SDC ?= constraints/rls_tile_shift.sdc
CHAIN_THREADS ?= 4
chain-ends: THREADS := $(CHAIN_THREADS)
chain_timer_sta = sta -no_splash -threads $(CHAIN_THREADS) -exit
chain_timer_openroad = openroad -exit -no_init -no_splash -threads $(CHAIN_THREADS)
chain_session = CHAIN_LEVEL=rls_tile CHAIN_CORNER=SS CHAIN_SDC=$(abspath $(CHAIN_SDC)) \
  CHAIN_NETLIST=$(abspath $(HANDOFF_TILE)/rls_tile.v) CHAIN_SPEF=$(abspath $(HANDOFF_TILE)/rls_tile_slow.spef) \
  CHAIN_OUT=$(abspath $(CHAIN_DIR))/$(1).txt FLOW_HOME=$(FLOW_HOME) timeout 1800 $(2) \
  || { echo "chain ends in $(1): session failed, see $(CHAIN_DIR)/$(1).log"; failed=1; }

chain-ends:
	@rm -rf $(CHAIN_DIR) && mkdir -p $(CHAIN_DIR)
	@failed=0; \
	$(call chain_session,sta,$(chain_timer_sta) flow/common/chain_ends.tcl > $(CHAIN_DIR)/sta.log 2>&1); \
	$(call chain_session,openroad,$(chain_timer_openroad) flow/common/chain_ends.tcl > $(CHAIN_DIR)/openroad.log 2>&1); \
	$(call chain_session,layout,$(call layout_session,flow/common/chain_ends.tcl,$(CHAIN_DIR)/layout.log)); \
	grep -P '^slack\t.*\tscan_(in|out)\[' $(HANDOFF_SIGNOFF)/rls_tile/timing/shift/SS/sta.tsv > $(CHAIN_DIR)/signoff.tsv \
	  || { echo "no scan port slack in sign-off's shift SS facts"; failed=1; }; \
	for timer in sta openroad layout; do \
	  [ -f $(CHAIN_DIR)/$$timer.txt ] && [ "$$(tail -n 1 $(CHAIN_DIR)/$$timer.txt)" = end ] \
	    || { echo "chain ends in $$timer: cut short"; failed=1; }; done; \
	echo "chain ends in $(CHAIN_DIR) ($(CHAIN_SDC))"; [ $$failed -eq 0 ]
