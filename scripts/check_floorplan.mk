# Floorplan and scan checks

FLOORPLAN_CHECK = openroad -exit -no_init scripts/check_floorplan.tcl
TILE_PLACED_DEF ?= build/rfe_tile/def/3_place.def
TOP_PLACED_DEF ?= build/rfe_top/def/3_place.def
TILE_FINAL_DEF ?= build/rfe_tile/def/6_final.def
TOP_FINAL_DEF ?= build/rfe_top/def/6_final.def
TILE_ABSTRACT_LEF ?= build/rfe_tile/abstract/rfe_tile.lef
FLOORPLAN_LOGS ?= build/chk

.PHONY: check-floorplan-tile check-floorplan-top check-floorplan-tile-final check-floorplan-top-final test-floorplan-check

# Hold the placed tile to its floorplan and scan targets
check-floorplan-tile:
	LEVEL=tile DEF_FILE=$(TILE_PLACED_DEF) FLOW_CONFIG=flow/rfe_tile/config.mk $(FLOORPLAN_CHECK)

# Hold the placed top to its floorplan and scan targets
check-floorplan-top:
	LEVEL=top DEF_FILE=$(TOP_PLACED_DEF) FLOW_CONFIG=flow/rfe_top/config.mk TILE_LEF=$(TILE_ABSTRACT_LEF) \
	  $(FLOORPLAN_CHECK)

# Hold the routed tile to the same targets, its utilization judged as placed
check-floorplan-tile-final:
	LEVEL=tile CHECKS=utilization DEF_FILE=$(TILE_PLACED_DEF) FLOW_CONFIG=flow/rfe_tile/config.mk $(FLOORPLAN_CHECK)
	UTILIZATION_ROUTED=1 LEVEL=tile DEF_FILE=$(TILE_FINAL_DEF) FLOW_CONFIG=flow/rfe_tile/config.mk $(FLOORPLAN_CHECK)

# Hold the routed top to the same targets
check-floorplan-top-final:
	LEVEL=top DEF_FILE=$(TOP_FINAL_DEF) FLOW_CONFIG=flow/rfe_top/config.mk TILE_LEF=$(TILE_ABSTRACT_LEF) \
	  $(FLOORPLAN_CHECK)

# Show the pin check passing on a good case and failing on a pin on the wrong edge,
# the strip check passing on a light strip and failing on a crowded one,
# and the SLVT check passing at 30% and failing at 40%
STRIP_CASE = LEVEL=top CHECKS=bisection FLOW_CONFIG=flow/rfe_top/config.mk TILE_LEF=tests/cases/top_strip_tile.lef

test-floorplan-check:
	mkdir -p $(FLOORPLAN_LOGS)
	LEVEL=tile CHECKS=pins DEF_FILE=tests/cases/tile_pins_good.def FLOW_CONFIG=flow/rfe_tile/config.mk \
	  $(FLOORPLAN_CHECK)
	LEVEL=tile CHECKS=pins DEF_FILE=tests/cases/tile_pins_wrong_side.def FLOW_CONFIG=flow/rfe_tile/config.mk \
	  $(FLOORPLAN_CHECK) > $(FLOORPLAN_LOGS)/floorplan_wrong_side.log 2>&1; \
	  status=$$?; cat $(FLOORPLAN_LOGS)/floorplan_wrong_side.log; \
	  if [ $$status -eq 0 ]; then echo "The pin on the wrong edge was not found."; exit 1; fi; \
	  grep -q "FAIL pins: attr_ready is on the north edge, expected south" $(FLOORPLAN_LOGS)/floorplan_wrong_side.log
	@echo "The floorplan check failed on the pin on the wrong edge, as it should."
	$(STRIP_CASE) DEF_FILE=tests/cases/top_strip_good.def $(FLOORPLAN_CHECK) > $(FLOORPLAN_LOGS)/floorplan_strip_good.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(FLOORPLAN_LOGS)/floorplan_strip_good.log; \
	  if [ $$status -ne 0 ]; then echo "The light strip failed."; exit 1; fi; \
	  grep -q "PASS bisection: cut between columns 0 and 1 at x = 35.0 um: 150 nets" $(FLOORPLAN_LOGS)/floorplan_strip_good.log
	$(STRIP_CASE) DEF_FILE=tests/cases/top_strip_crowded.def $(FLOORPLAN_CHECK) > $(FLOORPLAN_LOGS)/floorplan_strip_crowded.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(FLOORPLAN_LOGS)/floorplan_strip_crowded.log; \
	  if [ $$status -eq 0 ]; then echo "The crowded strip was not found."; exit 1; fi; \
	  test $$(grep -c "^FAIL bisection: cut between columns .*: 300 nets" $(FLOORPLAN_LOGS)/floorplan_strip_crowded.log) -eq 3
	@echo "The strip check failed on the crowded strip at each of the three cuts, as it should."
	LEVEL=tile CHECKS=slvt DEF_FILE=tests/cases/tile_slvt_good.def FLOW_CONFIG=flow/rfe_tile/config.mk \
	  $(FLOORPLAN_CHECK) > $(FLOORPLAN_LOGS)/floorplan_slvt_good.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(FLOORPLAN_LOGS)/floorplan_slvt_good.log; \
	  if [ $$status -ne 0 ]; then echo "The SLVT share of 30% failed."; exit 1; fi; \
	  grep -q "^PASS slvt: 3 of 10 cells are SLVT, 30.0%" $(FLOORPLAN_LOGS)/floorplan_slvt_good.log
	LEVEL=tile CHECKS=slvt DEF_FILE=tests/cases/tile_slvt_heavy.def FLOW_CONFIG=flow/rfe_tile/config.mk \
	  $(FLOORPLAN_CHECK) > $(FLOORPLAN_LOGS)/floorplan_slvt_heavy.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(FLOORPLAN_LOGS)/floorplan_slvt_heavy.log; \
	  if [ $$status -eq 0 ]; then echo "The SLVT share of 40% was not found."; exit 1; fi; \
	  grep -q "^FAIL slvt: 4 of 10 cells are SLVT, 40.0%" $(FLOORPLAN_LOGS)/floorplan_slvt_heavy.log
	@echo "The SLVT check failed on a share of 40%, with fill, decap and taps left out, as it should."
