# Classes of the routed top's hold and repair buffers

BUFFERS_MK := $(lastword $(MAKEFILE_LIST))
include tools/tools.mk

# The run to read: its top build, its sign-off outputs and the tile's views
BUFFER_RUN ?= current
BUFFER_BUILD ?= build/rfe_top
BUFFER_SIGNOFF ?= build/signoff/rfe_top
BUFFER_TILE_VIEWS ?= build/rfe_tile/abstract
BUFFER_SDC ?= constraints/rfe_top_func.sdc
BUFFER_OUT ?= build/buffers/$(BUFFER_RUN)
BUFFER_THREADS ?= 4
# Margins of the routed repair: its own hold margin, and the flat timing
# margins that it adds on the record inputs and the other clk inputs
BUFFER_ROUTED_MARGIN ?= 10
BUFFER_RECORD_MARGIN ?= $(shell sed -n 's/^export TOP_FLAT_HOLD_MARGIN = //p' flow/rfe_top/config.mk)
BUFFER_PORT_MARGIN ?= $(shell sed -n 's/^export TOP_FLAT_PORT_HOLD_MARGIN = //p' flow/rfe_top/config.mk)
# Another run's output folder, to compare class by class
BUFFER_BASE ?=
BUFFER_BASE_RUN ?= base
BUFFER_DB ?=
BUFFER_LAST_STAGE ?= routed

# The stages' DEFs tell when each buffer came in
BUFFER_RESULTS = $(BUFFER_BUILD)/orfs/results/asap7/rfe_top/base
BUFFER_GRT_DEF ?= $(BUFFER_OUT)/5_1_grt.def
BUFFER_STAGES ?= global_place=$(BUFFER_BUILD)/def/3_3_place_gp.def place=$(BUFFER_BUILD)/def/3_place.def \
  tree=$(BUFFER_BUILD)/def/4_cts.def global_route=$(BUFFER_GRT_DEF)

.PHONY: top-buffer-classes top-buffer-tree test-top-buffer-classes

# Write the global route's DEF, which the flow keeps only as a database
$(BUFFER_OUT)/5_1_grt.def: $(BUFFER_RESULTS)/5_1_grt.odb
	mkdir -p $(@D)
	RESULTS_DIR=$(BUFFER_RESULTS) ODB_FILE=5_1_grt.odb DEF_FILE=$(abspath $@) \
	  $(LAYOUT_EXE) -threads $(BUFFER_THREADS) -exit flow/scripts/write_def.tcl > $(@D)/def_grt.log 2>&1 \
	  || { tail -5 $(@D)/def_grt.log; exit 1; }

# Classify at one corner in a session of its own
# $(1) is the corner, $(2) the variable that holds its Liberty and $(3)
# sign-off's name of the corner.
buffer_corner = { . $(FLAT_ENV) && \
  BUFFER_CORNER=$(1) BUFFER_LIB_FILES="$$$(2)" BUFFER_TILE_LIB=$(BUFFER_TILE_VIEWS)/rfe_tile_$(1).lib \
  BUFFER_NETLIST=$(BUFFER_SIGNOFF)/layout/final.v BUFFER_SPEF=$(BUFFER_SIGNOFF)/parasitics/$(3).spef \
  BUFFER_SDC=$(BUFFER_SDC) BUFFER_OUT=$(BUFFER_OUT) BUFFER_STAGE_DEFS="$(BUFFER_STAGES)" \
  BUFFER_DB=$(BUFFER_DB) BUFFER_RC_TCL=$(BUFFER_RC_TCL) BUFFER_LAST_STAGE=$(BUFFER_LAST_STAGE) \
  $(LAYOUT_EXE) -threads $(BUFFER_THREADS) -exit scripts/top_buffer_classes.tcl; \
  echo $$? > $(BUFFER_OUT)/$(1).status; } 2>&1 | tee $(BUFFER_OUT)/$(1).log \
  | grep -E '^(PASS|FAIL|BUFFER|Buffers|  )'; \
  test "$$(cat $(BUFFER_OUT)/$(1).status)" = 0

top-buffer-classes: $(FLAT_ENV) $(BUFFER_GRT_DEF)
	@test -n "$(LAYOUT_EXE)" || { echo "The router is not installed, so the buffers can't be classified."; exit 1; }
	mkdir -p $(BUFFER_OUT)
	rm -f $(BUFFER_OUT)/*.tsv $(BUFFER_OUT)/*.rpt $(BUFFER_OUT)/*.status $(BUFFER_OUT)/summary.txt
	$(call buffer_corner,fast,BC_NLDM_LIB_FILES,FF)
	$(call buffer_corner,slow,WC_NLDM_LIB_FILES,SS)
	python3 scripts/top_buffer_summary.py --run $(BUFFER_RUN)=$(BUFFER_OUT) --routed-margin $(BUFFER_ROUTED_MARGIN) \
	  --record-margin $(BUFFER_RECORD_MARGIN) --port-margin $(BUFFER_PORT_MARGIN) \
	  $(if $(BUFFER_BASE),--base $(BUFFER_BASE_RUN)=$(BUFFER_BASE)) > $(BUFFER_OUT)/summary.txt \
	  || { cat $(BUFFER_OUT)/summary.txt; exit 1; }
	cat $(BUFFER_OUT)/summary.txt

# Classify the clock tree stage's database as its repair saw it, with wires
# estimated from placement
BUFFER_RC_TCL ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl

top-buffer-tree: $(FLAT_ENV)
	$(MAKE) --no-print-directory -f $(BUFFERS_MK) top-buffer-classes FLAT_ENV=$(FLAT_ENV) \
	  BUFFER_RUN=$(BUFFER_RUN)-tree BUFFER_OUT=$(BUFFER_OUT)/tree BUFFER_GRT_DEF= \
	  BUFFER_STAGES="global_place=$(BUFFER_BUILD)/def/3_3_place_gp.def place=$(BUFFER_BUILD)/def/3_place.def" \
	  BUFFER_DB=$(abspath $(BUFFER_RESULTS))/4_cts.odb BUFFER_RC_TCL=$(BUFFER_RC_TCL) BUFFER_LAST_STAGE=tree \
	  $(if $(BUFFER_BASE),BUFFER_BASE=$(BUFFER_BASE)/tree BUFFER_BASE_RUN=$(BUFFER_BASE_RUN)-tree)

# Show the classes on a small case, and the failure on a netlist without hold buffers
BUFFER_TEST = build/buffers/test
BUFFER_CASE = tests/cases/buffer_top
buffer_case = $(MAKE) --no-print-directory -f $(BUFFERS_MK) $(1) BUFFER_RUN=$(2) BUFFER_OUT=$(BUFFER_TEST)/$(2) \
  BUFFER_SIGNOFF=$(BUFFER_CASE)/$(3) BUFFER_TILE_VIEWS=$(BUFFER_CASE)/views BUFFER_SDC=$(BUFFER_CASE)/top_func.sdc \
  BUFFER_STAGES="tree=$(BUFFER_CASE)/tree.def" BUFFER_GRT_DEF= FLAT_ENV=$(FLAT_ENV)

test-top-buffer-classes: $(FLAT_ENV)
	@echo "Case good: two record inputs, a tile path and a shift path padded"
	$(call buffer_case,top-buffer-classes,good,good) > /dev/null
	grep -qE "^  record +3 +2 " $(BUFFER_TEST)/good/fast.rpt
	grep -qE "^  tile to top +1 +1 " $(BUFFER_TEST)/good/fast.rpt
	grep -qE "^  scan +1 +1 " $(BUFFER_TEST)/good/fast.rpt
	grep -q "^record	3	" $(BUFFER_TEST)/good/summary.txt
	@echo "Case no_hold: the same netlist with no hold buffer"
	$(call buffer_case,top-buffer-classes,no_hold,no_hold) > $(BUFFER_TEST)/no_hold.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|BUFFER)' $(BUFFER_TEST)/no_hold.log; \
	  if [ $$status -eq 0 ]; then echo "Case no_hold passed, but it should fail."; exit 1; fi; \
	  grep -q "^FAIL hold: no hold buffers" $(BUFFER_TEST)/no_hold.log || { echo "Case no_hold failed for another reason."; exit 1; }
	@echo "Case no_hold failed, as it should."
