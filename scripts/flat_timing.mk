# Flat timing across the hierarchy

FLAT_MK := $(lastword $(MAKEFILE_LIST))
include tools/tools.mk

TILE_SIGNOFF_OUT ?= build/signoff/rfe_tile
TOP_SIGNOFF_OUT ?= build/signoff/rfe_top
FLAT_SDC ?= constraints/rfe_top_func.sdc
FLAT_TILE_INSTANCES ?= u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
FLAT_SLACK_THRESHOLD ?= 0
FLAT_THREADS ?= 4
# Paths of each path group that each query of the worst paths lists
FLAT_SORTED_PATHS ?= 200
FLAT_SLOW_SPEF ?= SS
FLAT_FAST_SPEF ?= FF
FLAT_BUILD ?= build/flat/run

.PHONY: flat-timing test-flat-timing

# Take each corner's cell Liberty from the layout flow's platform
FLAT_ENV = build/flat/libraries.env

$(FLAT_ENV): flow/rfe_tile/config.mk
	mkdir -p $(@D)
	$(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/rfe_tile/config.mk) \
	  print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES \
	  | sed -n "s/^\([A-Z_0-9]*\): *\(.*\)$$/export \1='\2'/p" > $@.new
	grep -q "^export WC_NLDM_LIB_FILES='.*lib" $@.new && grep -q "^export BC_NLDM_LIB_FILES='.*lib" $@.new
	mv $@.new $@

# Time one corner in a session of its own
# $(1) is the corner, $(2) the variable that holds its Liberty and $(3)
# sign-off's name of the corner, which names its parasitics.
flat_corner = { . $(FLAT_ENV) && \
  FLAT_CORNER=$(1) FLAT_LIB_FILES="$$$(2)" FLAT_SPEF_CORNER=$(3) FLAT_REPORT=$(FLAT_BUILD)/$(1).rpt \
  TILE_SIGNOFF_OUT=$(TILE_SIGNOFF_OUT) TOP_SIGNOFF_OUT=$(TOP_SIGNOFF_OUT) FLAT_SDC=$(FLAT_SDC) \
  FLAT_TILE_INSTANCES="$(FLAT_TILE_INSTANCES)" FLAT_SLACK_THRESHOLD=$(FLAT_SLACK_THRESHOLD) FLAT_SORTED_PATHS=$(FLAT_SORTED_PATHS) \
  $(LAYOUT_EXE) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl; \
  echo $$? > $(FLAT_BUILD)/$(1).status; } 2>&1 | tee $(FLAT_BUILD)/$(1).log \
  | grep -E '^(PASS|FAIL|FLAT|Flat|  |Reading|Timing|\[ERROR|Error)'; \
  test "$$(cat $(FLAT_BUILD)/$(1).status)" = 0

# Time the top with every tile as gates, setup and hold at the slow corner and hold at the fast one
flat-timing: $(FLAT_ENV)
	@test -n "$(LAYOUT_EXE)" || { echo "The router is not installed, so flat timing can't run."; exit 1; }
	mkdir -p $(FLAT_BUILD)
	rm -f $(FLAT_BUILD)/*.rpt $(FLAT_BUILD)/*.status
	@status=0; \
	$(call flat_corner,slow,WC_NLDM_LIB_FILES,$(FLAT_SLOW_SPEF)) || status=1; \
	$(call flat_corner,fast,BC_NLDM_LIB_FILES,$(FLAT_FAST_SPEF)) || status=1; \
	exit $$status

# Show the flat timing passing on a small two-level case and failing on bad inputs
FLAT_TEST = build/flat/test
FLAT_CASE = $(MAKE) --no-print-directory -f $(FLAT_MK) flat-timing \
  TILE_SIGNOFF_OUT=tests/cases/flat_tile TOP_SIGNOFF_OUT=tests/cases/flat_top \
  FLAT_SDC=tests/cases/flat_top_func.sdc FLAT_TILE_INSTANCES="u_tile0 u_tile1"

# Expect case $(1), run with $(3), to fail with a line that matches $(2)
flat_expect_failure = $(FLAT_CASE) FLAT_BUILD=$(FLAT_TEST)/$(1) $(3) > $(FLAT_TEST)/$(1).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL)' $(FLAT_TEST)/$(1).log; \
  if [ $$status -eq 0 ]; then echo "Case $(1) passed, but it should fail."; exit 1; fi; \
  grep -qE "$(2)" $(FLAT_TEST)/$(1).log || { echo "Case $(1) failed without the line '$(2)'."; exit 1; }; \
  echo "Case $(1) failed, as it should."

test-flat-timing: $(FLAT_ENV)
	mkdir -p $(FLAT_TEST)
	@echo "Case good: the complete two-level case"
	$(FLAT_CASE) FLAT_BUILD=$(FLAT_TEST)/good
	grep -q "^PASS parasitics: 17 of 17 drivers annotated" $(FLAT_TEST)/good/slow.rpt
	grep -q "^PASS setup: WNS 67.9 ps" $(FLAT_TEST)/good/slow.rpt
	grep -q "^  clk    tiles' mean minus the top's mean: -2.9 ps" $(FLAT_TEST)/good/fast.rpt
	@echo "Case crowded: lists of two paths, which the tiles' paths into the top fill at the fast corner"
	$(FLAT_CASE) FLAT_BUILD=$(FLAT_TEST)/crowded FLAT_SORTED_PATHS=2
	grep -qE "^  top only +[0-9]+ +[0-9]+ +35\.8$$" $(FLAT_TEST)/crowded/fast.rpt
	grep -qE "^  top to tile +[0-9]+ +[0-9]+ +24\.0$$" $(FLAT_TEST)/crowded/fast.rpt
	@echo "Case no_copy_spef: no parasitics read for u_tile1"
	$(call flat_expect_failure,no_copy_spef,^FAIL parasitics: .* [1-9][0-9]* without parasitics,FLAT_TILE_INSTANCES=u_tile0)
	@echo "Case no_fast_spef: the tile's fast parasitics are missing"
	rm -rf $(FLAT_TEST)/tile_no_fast && mkdir -p $(FLAT_TEST)/tile_no_fast/parasitics
	cp -r tests/cases/flat_tile/layout $(FLAT_TEST)/tile_no_fast/
	cp tests/cases/flat_tile/parasitics/SS.spef $(FLAT_TEST)/tile_no_fast/parasitics/
	$(call flat_expect_failure,no_fast_spef,^FAIL inputs: .*tile_no_fast/parasitics/FF.spef is missing,TILE_SIGNOFF_OUT=$(FLAT_TEST)/tile_no_fast)
	@echo "Case unknown_cell: a tile cell that no Liberty file holds"
	rm -rf $(FLAT_TEST)/tile_unknown && cp -r tests/cases/flat_tile $(FLAT_TEST)/tile_unknown
	sed -i 's/INVx1_ASAP7_75t_R invert (/INVx1_ASAP7_75t_UNKNOWN invert (/' $(FLAT_TEST)/tile_unknown/layout/final.v
	$(call flat_expect_failure,unknown_cell,^FAIL link: 2 cells have no timing model,TILE_SIGNOFF_OUT=$(FLAT_TEST)/tile_unknown)
	@echo "Case open_output: the outputs have no delay"
	$(call flat_expect_failure,open_output,^FAIL constraints: 2 unconstrained endpoints,FLAT_SDC=tests/cases/flat_top_open_output.sdc)
	@echo "Case fast_clock: setup fails by more than the threshold"
	$(call flat_expect_failure,fast_clock,^FAIL setup: WNS -,FLAT_SDC=tests/cases/flat_top_fast_clock.sdc)
	@echo "Case fast_clock_allowed: the same paths within a threshold of 200 ps"
	$(FLAT_CASE) FLAT_BUILD=$(FLAT_TEST)/fast_clock_allowed FLAT_SDC=tests/cases/flat_top_fast_clock.sdc FLAT_SLACK_THRESHOLD=200
	@echo "Flat timing passed on the good case and failed on each bad one, as it should."
