# Broadbill-RFE

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/rfe_tile/flow.mk
include flow/rfe_top/flow.mk
include scripts/check_floorplan.mk
include scripts/gate_sim.mk
include scripts/flat_timing.mk
include scripts/top_buffers.mk
include scripts/power.mk
include scripts/bench_probes.mk
include scripts/handoff_sdc.mk
-include model/model.mk

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff_ci

.PHONY: help test early early-tile early-top ci signoff signoff-dry handoff handoff-runs-named handoff-views handoff-check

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
	@echo "make signoff         empties build/, then both levels to GDS, their sign-off runs and the project's checks"
	@echo "make signoff-dry     the steps of make signoff listed, none run"
	@echo "                     (SIGNOFF_ALL_RELEASE=1: release runs; SIGNOFF_ALL_RECORD=1: figures to runs/signoff.csv)"
	@echo "make handoff         GDS, netlist, SPEF, SDC, LEF and Liberty of both levels in build/handoff"
	@echo "make handoff-views   the same views gathered from the builds as they stand, building nothing"
	@echo "                     (both need HANDOFF_TILE_RUN=tile-N HANDOFF_TOP_RUN=top-N, the runs that the SDC files name)"
	@echo "make handoff-sdc     the SDC of each level, mode and corner with its port delays resolved, into build/handoff"
	@echo "make handoff-check   the views read back: pins against the netlists, the top timed from the tile's views"
	@echo "make handoff-sdc-check  each resolved SDC timed from the hand-off folder alone, against sign-off's slack"
	@echo "make top-abstract    top: LEF and a Liberty view for each corner, for chip integration"
	@echo "make ir-maps         drop maps of each rail at both levels and the drop at each placement"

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

# Both levels from an empty build folder to GDS, sign-off of each and the project's own checks
# The script empties the build folder first, whatever earlier runs left there.
# The script runs independent steps side by side, logs each in build/signoff_all and ends
# with one verdict line. Its recipe must not name make's own variable, or make -n would
# start it.
signoff:
	SIGNOFF="$(SIGNOFF)" scripts/signoff_all.sh

# List the steps of make signoff without running them
signoff-dry:
	SIGNOFF_ALL_DRY=1 SIGNOFF="$(SIGNOFF)" scripts/signoff_all.sh

# Hand-off views of both levels for chip integration
HANDOFF ?= build/handoff
HANDOFF_TILE_SIGNOFF ?= build/signoff/rfe_tile
HANDOFF_TOP_SIGNOFF ?= build/signoff/rfe_top

handoff: handoff-runs-named tile-final tile-abstract top-final top-abstract
	$(MAKE) --no-print-directory handoff-views

# Refuse a hand-off without the layout runs that its SDC files name
handoff-runs-named:
	@test -n "$(HANDOFF_TILE_RUN)" -a -n "$(HANDOFF_TOP_RUN)" \
	  || { echo "FAIL handoff: name the layout runs, e.g. HANDOFF_TILE_RUN=tile-15 HANDOFF_TOP_RUN=top-48"; exit 1; }

# Gather the views of the builds as they stand, and resolve their SDC
# This target builds nothing, so a finished build can be handed off without
# its layout stages being judged again.
handoff-views: handoff-runs-named
	python3 scripts/handoff_views.py --level rfe_tile --out $(HANDOFF)/rfe_tile \
	  --gds $(TILE_RESULTS)/6_final.gds --netlist $(TILE_RESULTS)/6_final.v --lef $(TILE_ABSTRACT)/rfe_tile.lef \
	  --lib $(foreach corner,slow typical fast,$(corner)=$(TILE_ABSTRACT)/rfe_tile_$(corner).lib) \
	  --sdc func=constraints/rfe_tile_func.sdc shift=constraints/rfe_tile_shift.sdc \
	  --def $(TILE_DEF)/6_final.def --signoff $(HANDOFF_TILE_SIGNOFF) --flow-spef $(TILE_RESULTS)/6_final.spef
	python3 scripts/handoff_views.py --level rfe_top --out $(HANDOFF)/rfe_top \
	  --gds $(TOP_RESULTS)/6_final.gds --netlist $(TOP_RESULTS)/6_final.v --lef $(TOP_VIEW_DIR)/rfe_top.lef \
	  --lib $(foreach corner,slow typical fast,$(corner)=$(TOP_VIEW_DIR)/rfe_top_$(corner).lib) \
	  --sdc func=constraints/rfe_top_func.sdc shift=constraints/rfe_top_shift.sdc \
	  --def $(TOP_DEF)/6_final.def --signoff $(HANDOFF_TOP_SIGNOFF) --flow-spef $(TOP_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory handoff-sdc

# Read the hand-off views back
# The check reads only the gathered files and flat timing's reports, so it
# never starts a build. Each step runs in a session of its own.
HANDOFF_CHECK ?= build/handoff_check
HANDOFF_FLAT ?= $(FLAT_BUILD)
HANDOFF_SLACK_MARGIN ?= 10
HANDOFF_THREADS ?= 4
HANDOFF_ENV = $(HANDOFF_CHECK)/flow.env

$(HANDOFF_ENV): flow/rfe_tile/config.mk
	mkdir -p $(@D)
	$(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/rfe_tile/config.mk) \
	  print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES \
	  | sed -n "s/^\([A-Z_0-9]*\): *\(.*\)$$/export \1='\2'/p" > $@.new
	grep -q "^export WC_NLDM_LIB_FILES='.*lib" $@.new && grep -q "^export TECH_LEF='.*lef" $@.new
	mv $@.new $@

# Arguments: step, level, tool, more settings, suffix of the log
handoff_step = echo "handoff-check: $(1) of $(2)"; . $(HANDOFF_ENV) && \
  HANDOFF_STEP=$(1) HANDOFF_LEVEL=$(2) HANDOFF_VIEWS=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_CHECK) \
  HANDOFF_TILE_VIEWS=$(HANDOFF)/rfe_tile HANDOFF_FLAT=$(HANDOFF_FLAT) HANDOFF_SLACK_MARGIN=$(HANDOFF_SLACK_MARGIN) $(4) \
  $(3) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_check.tcl > $(HANDOFF_CHECK)/$(2)_$(1)$(5).log 2>&1; \
  code=$$?; grep -E '^(PASS|FAIL|  )' $(HANDOFF_CHECK)/$(2)_$(1)$(5).log; \
  [ $$code -eq 0 ] || { status=1; echo "FAIL $(1) of $(2): exit $$code, see $(HANDOFF_CHECK)/$(2)_$(1)$(5).log"; }

handoff-check: $(HANDOFF_ENV)
	@for level in rfe_tile rfe_top; do test -s $(HANDOFF)/$$level/MANIFEST.tsv \
	  || { echo "FAIL handoff-check: no hand-off views in $(HANDOFF)/$$level (make handoff-views)"; exit 1; }; done
	rm -f $(HANDOFF_CHECK)/*.rpt $(HANDOFF_CHECK)/*.ports
	@status=0; \
	$(call handoff_step,netlist,rfe_tile,openroad,HANDOFF_LIB_FILES="$$WC_NLDM_LIB_FILES"); \
	$(call handoff_step,view,rfe_tile,openroad); \
	$(call handoff_step,netlist,rfe_top,openroad,HANDOFF_LIB_FILES="$$WC_NLDM_LIB_FILES"); \
	$(call handoff_step,view,rfe_top,openroad); \
	$(call handoff_step,timing,rfe_top,sta,HANDOFF_CORNER=slow HANDOFF_LIB_FILES="$$WC_NLDM_LIB_FILES",_slow); \
	$(call handoff_step,timing,rfe_top,sta,HANDOFF_CORNER=fast HANDOFF_LIB_FILES="$$BC_NLDM_LIB_FILES",_fast); \
	if [ $$status -eq 0 ]; then echo "HANDOFF CHECK PASS"; else echo "HANDOFF CHECK FAIL"; fi; \
	exit $$status
