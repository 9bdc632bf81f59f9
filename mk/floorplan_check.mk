.PHONY: check-floorplan-bad-inputs

# The top's floorplan check on copies of its placed DEF that must fail it, each for its own
# reason, and on the unmodified copy, which must pass. The copy is checked against the tile
# abstract that the top was built on.
FLOORPLAN_CASES := $(BUILD)/floorplan_check/cases
FLOORPLAN_CHECK_DEF ?= $(BUILD)/rls_solver/place.def
FLOORPLAN_CHECK_TILE_LEF ?= $(RLS_TILE_LEF)
floorplan_check = python3 scripts/check_floorplan.py rls_solver $(FLOORPLAN_CASES)/$(strip $(2)).def \
  flow/rls_solver/config.mk $(ASAP7_LEF) $(3) > $(FLOORPLAN_CASES)/$(strip $(1)).txt 2>&1
floorplan_expect_fail = { ! $(call floorplan_check,$(1),$(2),$(3)) && grep -E '$(strip $(4))' $(FLOORPLAN_CASES)/$(strip $(1)).txt; } \
  || { echo "the floorplan check did not fail on $(strip $(1))"; false; }

# lane bits a lane by bus, for the swap of lanes 2 and 3
FLOORPLAN_LANE_BITS := lane_cap_data 64 lane_cap_valid 1 lane_tap_value 18 lane_tap_valid 1 lane_tap_index 5

check-floorplan-bad-inputs:
	@rm -rf $(FLOORPLAN_CASES) && mkdir -p $(FLOORPLAN_CASES)
	@cp $(FLOORPLAN_CHECK_DEF) $(FLOORPLAN_CASES)/good.def
	@echo "good input: $(FLOORPLAN_CHECK_DEF) unmodified"
	@$(call floorplan_check,good,good,$(FLOORPLAN_CHECK_TILE_LEF)) || { cat $(FLOORPLAN_CASES)/good.txt; echo "the floorplan check failed on the good input"; false; }
	@grep -E '^[0-9]+ passed' $(FLOORPLAN_CASES)/good.txt

	@echo "bad input: clk on the west edge"
	@awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" { moved = ($$2 == "clk") } \
	  moved && $$2 == "LAYER" { $$0 = "        + LAYER M4 ( -100 -12 ) ( 100 12 )" } \
	  moved && $$2 == "FIXED" { $$0 = "        + FIXED ( 100 5004 ) N ;" } { print }' \
	  $(FLOORPLAN_CASES)/good.def > $(FLOORPLAN_CASES)/clock_west.def
	@grep -A3 -- '- clk + NET clk ' $(FLOORPLAN_CASES)/clock_west.def | grep -q 'FIXED ( 100 5004 )'
	@$(call floorplan_expect_fail,clock_west,clock_west,$(FLOORPLAN_CHECK_TILE_LEF),^FAIL clock pins: clk at x 0.100 y 5.004 M4 west)

	@echo "bad input: the pins of lanes 2 and 3 swapped"
	@awk 'BEGIN { count = split("$(FLOORPLAN_LANE_BITS)", field, " "); \
	    for (i = 1; i < count; i += 2) bits[field[i]] = field[i + 1] } \
	  /^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" && $$2 ~ /^lane_/ { split($$2, part, /[][]/); width = bits[part[1]]; lane = int(part[2] / width); \
	    if (lane == 2 || lane == 3) { name = part[1] "[" part[2] + (lane == 2 ? width : -width) "]"; $$2 = name; $$5 = name } } \
	  { print }' $(FLOORPLAN_CASES)/good.def > $(FLOORPLAN_CASES)/lanes_swapped.def
	@! cmp -s $(FLOORPLAN_CASES)/good.def $(FLOORPLAN_CASES)/lanes_swapped.def
	@$(call floorplan_expect_fail,lanes_swapped,lanes_swapped,$(FLOORPLAN_CHECK_TILE_LEF),^FAIL lane pins: [1-9][0-9]* of [0-9]+ lane pins off .*lane_)

	@echo "bad input: s_axi_awvalid on the south edge"
	@awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" { moved = ($$2 == "s_axi_awvalid") } \
	  moved && $$2 == "LAYER" { $$0 = "        + LAYER M5 ( -12 -100 ) ( 12 100 )" } \
	  moved && $$2 == "FIXED" { $$0 = "        + FIXED ( 588 100 ) N ;" } { print }' \
	  $(FLOORPLAN_CASES)/good.def > $(FLOORPLAN_CASES)/axi_south.def
	@grep -A3 -- '- s_axi_awvalid + NET' $(FLOORPLAN_CASES)/axi_south.def | grep -q 'FIXED ( 588 100 )'
	@$(call floorplan_expect_fail,axi_south,axi_south,$(FLOORPLAN_CHECK_TILE_LEF),^FAIL west pins: 1 of [0-9]+ pins off .*: s_axi_awvalid)

	@echo "bad input: the unmodified DEF without the tile abstract"
	@$(call floorplan_expect_fail,no_abstract,good,,^FAIL tiles: 0 of 8 tiles placed .*no rls_tile among the LEFs)
	@echo "the floorplan check failed on every bad input and passed the good one"
