# Raster front end top flow

include tools/tools.mk

TOP_CONFIG := $(abspath flow/rfe_top/config.mk)
TOP_BUILD ?= $(abspath build)/rfe_top
TOP_SDC ?= $(abspath constraints/rfe_top_func.sdc)
TOP_THREADS ?= 4
TILE_ABSTRACT ?= $(abspath build)/rfe_tile/abstract
OPENROAD ?= openroad

TOP_RTL := rtl/lib/rfe_pkg.sv \
           $(filter-out %/rfe_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
           $(sort $(wildcard rtl/top/*.sv))
TOP_NETLIST = $(TOP_BUILD)/synth/rfe_top.v
TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/rfe_top/base
TOP_REPORTS = $(TOP_BUILD)/orfs/reports/asap7/rfe_top/base
TOP_DEF = $(TOP_BUILD)/def
TOP_TILE_VIEWS = $(TILE_ABSTRACT)/rfe_tile.lef $(TILE_ABSTRACT)/rfe_tile_slow.lib $(TILE_ABSTRACT)/rfe_tile_fast.lib

# Cells that neither synthesis nor repair may use
# The platform's list, plus the flops with a true output, which have no scan twin.
TOP_DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
TOP_DONT_USE_LAYOUT = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*

# Call the layout flow
# The platform sets DONT_USE_CELLS itself, so it goes on the command line. The
# netlist and its SDC are copied in by top-synth and marked old, or each call
# would synthesize again.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/orfs TOP_BUILD=$(TOP_BUILD) \
  TILE_ABSTRACT=$(TILE_ABSTRACT) SDC_FILE=$(TOP_SDC) LAYOUT_SDC=$(TOP_SDC) NUM_CORES=$(TOP_THREADS) \
  OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS="$(TOP_DONT_USE_LAYOUT)" \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Run one project script in the flow's environment
top_run = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/$(1)) RUN_LOG_NAME_STEM=$(2)

TOP_SYNTH_VARS = WC_NLDM_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS PLATFORM_DIR \
                 TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT

.PHONY: top-synth top-floorplan top-bumps top-place-global top-place top-cts top-global-route top-route top-final top-abstract top-image

# Record the content of the synthesis inputs
# The stamp changes only when a file's content does, so a fresh checkout or a
# touched file redoes nothing. The tile's views are among the inputs, because
# a new view changes the top's timing and repair from synthesis on.
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(TOP_TILE_VIEWS)

$(TOP_BUILD)/synth/inputs.sha256: $(TOP_TILE_VIEWS) FORCE
	mkdir -p $(@D)
	sha256sum $(TOP_SYNTH_INPUTS) > $@.new
	$(TOP_ORFS) -s $(addprefix print-,$(TOP_SYNTH_VARS) CORNER ASAP7_USE_VT) >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

# Synthesize at the slow corner, with the tile as its slow view
$(TOP_NETLIST): $(TOP_BUILD)/synth/inputs.sha256
	mkdir -p $(TOP_BUILD)/synth
	rm -rf $(TOP_BUILD)/synth/stages $(TOP_BUILD)/synth/hints $(TOP_BUILD)/synth/run.json
	$(TOP_ORFS) -s $(addprefix print-,$(TOP_SYNTH_VARS)) \
	  | sed -n "s/^\([A-Z_0-9]*\): *\(.*\)$$/export \1='\2'/p" > $(TOP_BUILD)/synth/flow.env
	. $(TOP_BUILD)/synth/flow.env && \
	  DESIGN_NAME=rfe_top SYNTH_DIR=$(TOP_BUILD)/synth NUM_CORES=$(TOP_THREADS) \
	  SYNTH_LIB_FILES="$$WC_NLDM_LIB_FILES $(TILE_ABSTRACT)/rfe_tile_slow.lib" \
	  SYNTH_DONT_USE="$(TOP_DONT_USE_SYNTH)" \
	  SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_RTL_FILES="$(abspath $(TOP_RTL))" SYNTH_RTL_ARGS="" \
	  $(call synth_cmd,$(TOP_BUILD)/synth) > $(TOP_BUILD)/synth/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/synth/synth.log; exit 1; }
	$(call synth_summary,$(TOP_BUILD)/synth)

# Hand the netlist to the layout flow
# The flow takes its own netlist copy as old, so every later stage of an
# earlier netlist is removed first.
$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST)
	rm -rf $(TOP_RESULTS) $(TOP_BUILD)/orfs/logs $(TOP_BUILD)/orfs/reports $(TOP_DEF)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) synth

top-synth: $(TOP_RESULTS)/1_synth.odb

# Settings and scripts that each layout stage reads
# A change in their content removes that stage's results and the later ones.
TOP_STAGE_SETTINGS_2 = DIE_AREA CORE_AREA TOP_CHANNEL TOP_ROW_CHANNEL TOP_SOUTH_MARGIN TOP_CROSSING_BOUND TOP_WEST_LOGIC TOP_CENTER_WIDTH TOP_CENTER_HEIGHT \
  TOP_PORT_BAND TILE_SCAN_CHAINS TOP_SCAN_CHAINS MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
  TOP_TILE_HALO TOP_STRIP_M3_WIDTH TOP_STRIP_M3_OFFSET TOP_BUMP_PITCH TOP_BUMP_ORIGIN TOP_BUMP_PAD TOP_BUMP_VOLTAGE MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DONT_USE_CELLS FOOTPRINT_TCL TOP_PINS_TCL TOP_BISECTION_TCL \
  MACRO_PLACEMENT_TCL PDN_TCL POST_PDN_TCL TOP_STRIP_VIA_STEP POST_FLOORPLAN_TCL TOP_BUMPS_TCL ADDITIONAL_LEFS
TOP_STAGE_FILES_2 = top_floorplan.tcl top_pins.tcl strip_bisection.tcl top_tiles_check.tcl top_pdn.tcl \
  top_pdn_post.tcl bumps.tcl scan_swap.tcl scan_cells.tcl
TOP_STAGE_SETTINGS_3 = GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN PLACE_DENSITY POST_GLOBAL_PLACE_TCL \
  CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
  SCAN_OWN_CHAINS SCAN_FIRST_CHAIN SCAN_TILE_CHAINS SCAN_CHAIN_LIMIT SCAN_PORT_BUFFER HOLD_SLACK_MARGIN
TOP_STAGE_FILES_3 = top_global_place_post.tcl scan_stitch.tcl strip_bisection.tcl ../../tools/layout_settings.tcl
TOP_STAGE_SETTINGS_4 = SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL CTS_ARGS CTS_BUF_LIST CLOCK_TREE_SPREAD_ROWS TOP_STRONG_GATE_SINKS LAYOUT_SETTINGS_TCL HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
  TOP_TILE_CLOCK_SPREAD HOLD_REPAIR_TCL
TOP_STAGE_FILES_4 = top_cts_pre.tcl cts_repair.tcl clock_tree_spread.tcl tile_clock_balance.tcl ../../tools/hold_repair.tcl
TOP_STAGE_SETTINGS_5 = ROUTING_LAYER_ADJUSTMENT PRE_GLOBAL_ROUTE_TCL LAYOUT_SETTINGS_TCL POST_GLOBAL_ROUTE_TCL \
  SKIP_INCREMENTAL_REPAIR POST_DETAIL_ROUTE_TCL ROUTED_REPAIR_TCL TOP_RESET_DELAY_STAGES TOP_FLAT_HOLD_MARGIN TOP_FLAT_SETUP_MARGIN \
  TOP_FLAT_PORT_HOLD_MARGIN TOP_FLAT_INPUT_SETUP_MARGIN HOLD_REPAIR_TCL
TOP_STAGE_FILES_5 = top_grt_pre.tcl top_route_post.tcl ../../tools/layout_settings.tcl ../../tools/eco_route.tcl ../../tools/hold_repair.tcl
TOP_STAGE_SETTINGS_6 = FILL_CELLS PRE_FINAL_REPORT_TCL ADDITIONAL_GDS
TOP_STAGE_FILES_6 = top_final_pre.tcl

top_stamp = $(TOP_ORFS) -s $(addprefix print-,$(TOP_STAGE_SETTINGS_$(1))) | \
  flow/stage_stamp.sh $(TOP_RESULTS) $(TOP_BUILD)/stamps $(1) $(addprefix flow/scripts/,$(TOP_STAGE_FILES_$(1)))

# Outline, tiles, pins, guides, strip crossings, taps, power grid and bumps
top-floorplan: top-synth
	$(call top_stamp,2)
	$(TOP_ORFS) floorplan
	mkdir -p $(TOP_DEF)
	ODB_FILE=2_floorplan.odb DEF_FILE=$(TOP_DEF)/2_floorplan.def $(call top_run,write_def.tcl,def_floorplan)

# Copy the bumps' feed points of the current die into the sign-off configuration
# The power grid step writes them for the die that the floorplan sized, and
# the copy is rewritten only when they change. Placement does not call this
# target, so that a trial build in another folder leaves sign-off's file alone.
TOP_BUMPS = signoff/rfe_top.bumps.toml

top-bumps: top-floorplan
	cmp -s $(TOP_RESULTS)/bumps/power_sources.toml $(TOP_BUMPS) || cp $(TOP_RESULTS)/bumps/power_sources.toml $(TOP_BUMPS)
	@head -3 $(TOP_BUMPS)

# Global placement, with the strip crossings counted again from placed cells
top-place-global: top-floorplan
	$(call top_stamp,3)
	$(TOP_ORFS) 3_3_place_gp
	ODB_FILE=3_3_place_gp.odb DEF_FILE=$(TOP_DEF)/3_3_place_gp.def $(call top_run,write_def.tcl,def_place_gp)

# Repair and detailed placement
top-place: top-place-global
	$(call top_stamp,3)
	$(TOP_ORFS) place
	ODB_FILE=3_place.odb DEF_FILE=$(TOP_DEF)/3_place.def $(call top_run,write_def.tcl,def_place)

# Clock trees of clk and pclk, and repair
top-cts: top-place
	$(call top_stamp,4)
	$(TOP_ORFS) cts
	ODB_FILE=4_cts.odb DEF_FILE=$(TOP_DEF)/4_cts.def $(call top_run,write_def.tcl,def_cts)

# Global routing and its repair, where routes and timing are judged
top-global-route: top-cts
	$(call top_stamp,5)
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb

# Detailed routing
top-route: top-global-route
	$(TOP_ORFS) route
	ODB_FILE=5_route.odb DEF_FILE=$(TOP_DEF)/5_route.def $(call top_run,write_def.tcl,def_route)

# Fill, final reports and the GDS
top-final: top-route
	$(call top_stamp,6)
	$(TOP_ORFS) finish
	ODB_FILE=6_final.odb DEF_FILE=$(TOP_DEF)/6_final.def $(call top_run,write_def.tcl,def_final)

# Abstract and timing views of the routed top for chip integration
# Each corner's view is written in a session of its own, and the abstract with
# the slow one.
TOP_VIEW_DIR ?= $(TOP_BUILD)/abstract
TOP_VIEW_CORNERS = slow fast typical
TOP_VIEWS = $(TOP_VIEW_DIR)/rfe_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_DIR)/rfe_top_$(corner).lib)
TOP_VIEW_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_SDC) $(abspath flow/scripts/top_abstract.tcl)

top_view = ODB_FILE=6_final.odb VIEW_CORNER=$(1) VIEW_SDC=$(TOP_SDC) VIEW_DIR=$(TOP_VIEW_DIR) \
  $(call top_run,top_abstract.tcl,abstract_$(1))

$(TOP_VIEW_DIR)/rfe_top_slow.lib $(TOP_VIEW_DIR)/rfe_top.lef &: $(TOP_VIEW_INPUTS)
	$(call top_view,slow)

$(TOP_VIEW_DIR)/rfe_top_fast.lib: $(TOP_VIEW_INPUTS)
	$(call top_view,fast)

$(TOP_VIEW_DIR)/rfe_top_typical.lib: $(TOP_VIEW_INPUTS)
	$(call top_view,typical)

top-abstract: $(TOP_VIEWS)
	@ls -l $(TOP_VIEWS)

# Draw the top at a stage, then shrink the picture for the documents
TOP_IMAGE_STAGE ?= 6_final

top-image:
	mkdir -p runs/img $(TOP_BUILD)/img
	DEF_FILE=$(TOP_DEF)/$(TOP_IMAGE_STAGE).def IMAGE_FILE=$(TOP_BUILD)/img/rfe_top_$(TOP_IMAGE_STAGE)_full.png \
	  QT_QPA_PLATFORM=offscreen $(TOP_ORFS) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run \
	  RUN_SCRIPT=$(abspath flow/scripts/top_image.tcl) RUN_LOG_NAME_STEM=image
	magick $(TOP_BUILD)/img/rfe_top_$(TOP_IMAGE_STAGE)_full.png -resize 55% -colors 32 runs/img/rfe_top_$(TOP_IMAGE_STAGE).png
