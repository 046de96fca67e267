# Broadbill-RFE

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/rfe_tile/flow.mk
include flow/rfe_top/flow.mk
include scripts/check_floorplan.mk
include scripts/gate_sim.mk
include scripts/flat_timing.mk
include scripts/power.mk
-include model/model.mk

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff_ci

.PHONY: help test early early-tile early-top ci signoff handoff

help:
	@echo "make test            bench of the top on the RTL, as sign-off runs it (lock, design, bench, mutants)"
	@echo "make tile-place      tile: synthesis, floorplan, scan swap, power grid, placement"
	@echo "make tile-abstract   tile: abstract LEF and a Liberty view for each corner, for the top"
	@echo "make top-place       top: the same, with the tile's views"
	@echo "make top-bumps       top: the bumps' feed points of the current die, for sign-off"
	@echo "make tile-ci         placed tile held to its constraints, placement and supplies; equivalence"
	@echo "make early           sign-off's early checks of both levels"
	@echo "make model           Murphi models of the record distribution (outside CI)"
	@echo "make ci              everything that CI runs"
	@echo "make signoff         every level to GDS and the whole sign-off run"
	@echo "make handoff         GDS, netlist, SPEF, SDC, LEF and Liberty of both levels in build/handoff"
	@echo "make top-abstract    top: LEF and a Liberty view for each corner, for chip integration"

# Bench, mutants and the sign-off configuration
test:
	$(SIGNOFF) run signoff/rfe_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/test

# Sign-off's early checks: the tile on its placed DEF, the top on its netlist
early-tile: tile-place
	$(SIGNOFF) run signoff/rfe_tile.toml --early build/rfe_tile/def/3_place.def --out $(SIGNOFF_OUT)/tile_early

early-top: top-synth tile-abstract
	$(SIGNOFF) run signoff/rfe_top.toml --early build/rfe_top/synth/rfe_top.v --out $(SIGNOFF_OUT)/top_early

early: early-tile early-top

ci: test tile-ci test-floorplan-check check-floorplan-tile early

# Both levels to GDS, then the whole sign-off run of each, the tile first
signoff: tile-final tile-abstract top-final
	$(SIGNOFF) run signoff/rfe_tile.toml
	$(SIGNOFF) run signoff/rfe_top.toml

# Hand-off views of both levels for chip integration
HANDOFF ?= build/handoff

handoff: tile-final tile-abstract top-final top-abstract
	mkdir -p $(HANDOFF)/rfe_tile $(HANDOFF)/rfe_top
	cp $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef \
	  $(TILE_RESULTS)/6_final.sdc $(TILE_VIEWS) $(HANDOFF)/rfe_tile/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
	  $(TOP_RESULTS)/6_final.sdc $(TOP_VIEWS) $(HANDOFF)/rfe_top/
	ls -l $(HANDOFF)/rfe_tile $(HANDOFF)/rfe_top
