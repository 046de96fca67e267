# Raster tile flow

include tools/tools.mk

TILE_CONFIG := $(abspath flow/rfe_tile/config.mk)
TILE_BUILD ?= $(abspath build)/rfe_tile
TILE_SDC ?= $(abspath constraints/rfe_tile_func.sdc)
TILE_THREADS ?= 4
OPENROAD ?= openroad
TILE_IMAGE_STAGE ?= 6_final
TILE_IMAGE ?= $(abspath runs/img/rfe_tile_$(TILE_IMAGE_STAGE).png)

TILE_RTL := rtl/lib/rfe_pkg.sv \
            $(filter-out %/rfe_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
            $(sort $(wildcard rtl/tile/*.sv))
TILE_NETLIST = $(TILE_BUILD)/synth/rfe_tile.v
TILE_RTL_COPY = $(addprefix $(TILE_BUILD)/synth/rtl/,$(notdir $(TILE_RTL)))
TILE_RESULTS = $(TILE_BUILD)/orfs/results/asap7/rfe_tile/base
TILE_DEF = $(TILE_BUILD)/def

# Cells that neither synthesis nor repair may use
# The platform's list, plus the flops with a true output, which have no scan twin.
# The layout flow keeps SDFH free so that repair can size the scan flops.
TILE_DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
TILE_DONT_USE_LAYOUT = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*

# Call the layout flow
# The platform sets DONT_USE_CELLS itself, so it goes on the command line. The
# netlist and its SDC are copied in by tile-synth and marked old, or each call
# would synthesize again.
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD)/orfs TILE_BUILD=$(TILE_BUILD) \
  SDC_FILE=$(TILE_SDC) LAYOUT_SDC=$(TILE_SDC) NUM_CORES=$(TILE_THREADS) OPENROAD_EXE=$(LAYOUT_EXE) \
  DONT_USE_CELLS="$(TILE_DONT_USE_LAYOUT)" \
  -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# Run one project script in the flow's environment
tile_run = $(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/$(1)) RUN_LOG_NAME_STEM=$(2)

# Write the DEF of a stage when its database is newer
tile_def = mkdir -p $(TILE_DEF) && [ $(TILE_DEF)/$(1).def -nt $(TILE_RESULTS)/$(1).odb ] || \
  ODB_FILE=$(1).odb DEF_FILE=$(TILE_DEF)/$(1).def $(call tile_run,write_def.tcl,def_$(1))

TILE_SYNTH_VARS = WC_NLDM_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS PLATFORM_DIR \
                  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT

.PHONY: tile-synth tile-floorplan tile-place-global tile-place tile-cts tile-route tile-final tile-abstract tile-check tile-equiv tile-image tile-ci

# Record the content of the synthesis inputs
# The stamp changes only when a file's content does, so a fresh checkout or a
# touched file redoes nothing.
TILE_SYNTH_INPUTS = $(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synth.tcl

$(TILE_BUILD)/synth/inputs.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(TILE_SYNTH_INPUTS) > $@.new
	$(TILE_ORFS) -s $(addprefix print-,$(TILE_SYNTH_VARS) CORNER ASAP7_USE_VT) >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

# Synthesize at the slow corner
# Synthesis reads a copy of the sources, and the equivalence check later reads
# the same copy, so that an edit in between cannot part them.
$(TILE_NETLIST): $(TILE_BUILD)/synth/inputs.sha256
	rm -rf $(TILE_BUILD)/synth/stages $(TILE_BUILD)/synth/hints $(TILE_BUILD)/synth/run.json $(TILE_BUILD)/synth/rtl
	mkdir -p $(TILE_BUILD)/synth/rtl
	cp $(TILE_RTL) $(TILE_BUILD)/synth/rtl/
	$(TILE_ORFS) -s $(addprefix print-,$(TILE_SYNTH_VARS)) \
	  | sed -n "s/^\([A-Z_0-9]*\): *\(.*\)$$/export \1='\2'/p" > $(TILE_BUILD)/synth/flow.env
	. $(TILE_BUILD)/synth/flow.env && \
	  DESIGN_NAME=rfe_tile SYNTH_DIR=$(TILE_BUILD)/synth NUM_CORES=$(TILE_THREADS) \
	  SYNTH_LIB_FILES="$$WC_NLDM_LIB_FILES" SYNTH_DONT_USE="$(TILE_DONT_USE_SYNTH)" \
	  SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R SYNTH_SDC=$(TILE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_RTL_FILES="$(TILE_RTL_COPY)" \
	  $(call synth_cmd,$(TILE_BUILD)/synth) > $(TILE_BUILD)/synth/synth.log 2>&1 || { tail -30 $(TILE_BUILD)/synth/synth.log; exit 1; }
	$(call synth_summary,$(TILE_BUILD)/synth)

# Hand the netlist to the layout flow
# The flow takes its own netlist copy as old, so every later stage of an
# earlier netlist is removed first.
$(TILE_RESULTS)/1_synth.odb: $(TILE_NETLIST)
	rm -rf $(TILE_RESULTS) $(TILE_BUILD)/orfs/logs $(TILE_BUILD)/orfs/reports $(TILE_DEF)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) synth

tile-synth: $(TILE_RESULTS)/1_synth.odb

# Settings and scripts that each layout stage reads
# A change in their content removes that stage's results and the later ones.
TILE_STAGE_SETTINGS_2 = TILE_UTILIZATION TILE_CORE_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLK_ROUTING_LAYER DONT_USE_CELLS PRE_FLOORPLAN_TCL FOOTPRINT_TCL POST_FLOORPLAN_TCL PDN_TCL
TILE_STAGE_FILES_2 = tile_floorplan.tcl tile_pins.tcl scan_swap.tcl scan_cells.tcl tile_pdn.tcl
TILE_STAGE_SETTINGS_3 = GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN PLACE_DENSITY_LB_ADDON POST_GLOBAL_PLACE_TCL \
  SCAN_OWN_CHAINS SCAN_FIRST_CHAIN SCAN_CHAIN_LIMIT SCAN_PORT_BUFFER HOLD_SLACK_MARGIN
TILE_STAGE_FILES_3 = scan_stitch.tcl
TILE_STAGE_SETTINGS_4 = SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL CTS_ARGS CTS_BUF_LIST HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
  HOLD_REPAIR_TCL
TILE_STAGE_FILES_4 = tile_cts_pre.tcl cts_repair.tcl ../../tools/hold_repair.tcl
TILE_STAGE_SETTINGS_5 = ROUTING_LAYER_ADJUSTMENT PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL SKIP_INCREMENTAL_REPAIR \
  HOLD_SLACK_MARGIN HOLD_REPAIR_TCL
TILE_STAGE_FILES_5 = tile_grt_pre.tcl ../../tools/hold_repair.tcl
TILE_STAGE_SETTINGS_6 = FILL_CELLS
TILE_STAGE_FILES_6 =

tile_stamp = $(TILE_ORFS) -s $(addprefix print-,$(TILE_STAGE_SETTINGS_$(1))) | \
  flow/stage_stamp.sh $(TILE_RESULTS) $(TILE_BUILD)/stamps $(1) $(addprefix flow/scripts/,$(TILE_STAGE_FILES_$(1)))

# Floorplan, pins, scan flops, taps and power grid
tile-floorplan: tile-synth
	$(call tile_stamp,2)
	$(TILE_ORFS) floorplan
	$(call tile_def,2_floorplan)

# Global placement, scan chains stitched by location
tile-place-global: tile-floorplan
	$(call tile_stamp,3)
	$(TILE_ORFS) 3_3_place_gp
	$(call tile_def,3_3_place_gp)

# Repair and detailed placement
tile-place: tile-place-global
	$(call tile_stamp,3)
	$(TILE_ORFS) place
	$(call tile_def,3_place)

# Clock tree, with the root gate next to the clock pin, and repair
tile-cts: tile-place
	$(call tile_stamp,4)
	$(TILE_ORFS) cts
	$(call tile_def,4_cts)

# Global and detailed routing
tile-route: tile-cts
	$(call tile_stamp,5)
	$(TILE_ORFS) route
	$(call tile_def,5_route)

# Fill, final reports and the GDS
tile-final: tile-route
	$(call tile_stamp,6)
	$(TILE_ORFS) finish
	$(call tile_def,6_final)

# Abstract and timing views for the top
# The views come from the placed tile until the routed one exists, so the
# source stage is a setting. Each corner's view is written in a session of its
# own, and the abstract with the slow one.
TILE_ABSTRACT_STAGE ?= 6_final
TILE_ABSTRACT ?= $(TILE_BUILD)/abstract
TILE_VIEW_CORNERS = slow fast typical
TILE_VIEWS = $(TILE_ABSTRACT)/rfe_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_ABSTRACT)/rfe_tile_$(corner).lib)
TILE_VIEW_INPUTS = $(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).odb $(TILE_SDC) $(abspath flow/scripts/tile_abstract.tcl)

tile_view = ODB_FILE=$(TILE_ABSTRACT_STAGE).odb VIEW_CORNER=$(1) VIEW_SDC=$(TILE_SDC) VIEW_DIR=$(TILE_ABSTRACT) \
  $(call tile_run,tile_abstract.tcl,abstract_$(1))

$(TILE_ABSTRACT)/rfe_tile_slow.lib $(TILE_ABSTRACT)/rfe_tile.lef &: $(TILE_VIEW_INPUTS)
	$(call tile_view,slow)

$(TILE_ABSTRACT)/rfe_tile_fast.lib: $(TILE_VIEW_INPUTS)
	$(call tile_view,fast)

$(TILE_ABSTRACT)/rfe_tile_typical.lib: $(TILE_VIEW_INPUTS)
	$(call tile_view,typical)

tile-abstract: $(TILE_VIEWS)
	@ls -l $(TILE_VIEWS)

# Hold the placed tile to its constraints, placement and supplies
tile-check: tile-place
	ODB_FILE=3_place.odb SDC_CHECK=$(TILE_SDC) REPORT_FILE=$(TILE_BUILD)/check.rpt \
	  $(call tile_run,tile_check.tcl,check_place)

# Prove the placed netlist equal to the RTL
tile-equiv: tile-place
	mkdir -p $(TILE_BUILD)/equiv/in
	ODB_FILE=3_place.odb NETLIST_FILE=$(TILE_BUILD)/equiv/in/rfe_tile_placed.v REMOVE_PORTS="scan_out" \
	  $(call tile_run,write_netlist.tcl,netlist_place)
	. $(TILE_BUILD)/synth/flow.env && \
	  $(EQUIV_JOB_CMD) rfe_tile $(TILE_BUILD)/equiv "$$WC_NLDM_LIB_FILES" $(TILE_BUILD)/synth \
	    $(TILE_THREADS) $(TILE_RTL_COPY)
	cd $$(realpath $(TILE_BUILD)/equiv) && $(EQUIV_CMD) job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; exit $$status

# Draw the tile at a stage
tile-image:
	mkdir -p $(dir $(TILE_IMAGE))
	DEF_FILE=$(TILE_DEF)/$(TILE_IMAGE_STAGE).def IMAGE_FILE=$(TILE_IMAGE) QT_QPA_PLATFORM=offscreen \
	  $(TILE_ORFS) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run \
	  RUN_SCRIPT=$(abspath flow/scripts/tile_image.tcl) RUN_LOG_NAME_STEM=image

# Report insertion, skew and the root gate's gating check of the routed tile
tile-clock-report:
	ODB_FILE=6_final.odb SDC_NAME=6_final.sdc ROOT_GATES=u_clock_gate.u_icg REPORT_FILE=$(TILE_BUILD)/clock.rpt \
	  $(call tile_run,clock_report.tcl,clock_report)
	head -3 $(TILE_BUILD)/clock.rpt

# Run what CI holds the tile to
tile-ci: tile-check tile-equiv
