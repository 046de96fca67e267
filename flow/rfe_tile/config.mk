# Raster tile layout settings

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_BUILD ?= $(TILE_ROOT)/build/rfe_tile
TILE_SCRIPTS = $(TILE_ROOT)/flow/scripts

# Design
export PLATFORM = asap7
export DESIGN_NAME = rfe_tile
export DESIGN_NICKNAME = rfe_tile
export VERILOG_FILES = $(TILE_ROOT)/rtl/lib/rfe_pkg.sv \
                       $(filter-out %/rfe_pkg.sv,$(sort $(wildcard $(TILE_ROOT)/rtl/lib/*.sv))) \
                       $(sort $(wildcard $(TILE_ROOT)/rtl/tile/*.sv))
export SDC_FILE ?= $(TILE_ROOT)/constraints/rfe_tile_func.sdc

# Synthesis
# The netlist comes from the synthesis step of flow.mk, which reads the
# slow corner, so the flow only copies it.
export SYNTH_NETLIST_FILES = $(TILE_BUILD)/synth/rfe_tile.v
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
export TILE_UTILIZATION = 56
export TILE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_SCRIPTS)/tile_floorplan.tcl
export FOOTPRINT_TCL = $(TILE_SCRIPTS)/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(TILE_SCRIPTS)/tile_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export TILE_SCAN_CHAINS = 6
export TILE_SCAN_CHAIN_LIMIT = 1000
export SCAN_OWN_CHAINS = $(TILE_SCAN_CHAINS)
export SCAN_FIRST_CHAIN = 0
export SCAN_CHAIN_LIMIT = $(TILE_SCAN_CHAIN_LIMIT)
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(TILE_SCRIPTS)/scan_stitch.tcl

# Timing repair
# Repair keeps 5 ps of hold slack in hand, because detailed routing took up
# to 4.3 ps from register-to-register hold paths after the last repair on
# global routes (run tile-8). Flat timing of the top read the tile's worst
# hold path as the tile alone did (run top-32). Ends that meet the margin
# get no further hold buffers.
export HOLD_SLACK_MARGIN = 5
export HOLD_REPAIR_TCL = $(TILE_ROOT)/tools/hold_repair.tcl

# Clock tree
# The tree's own timing repair is skipped, and the hook reads the constraints
# again once the tree stands, so that port budgets follow its mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TILE_SCRIPTS)/tile_cts_pre.tcl
export POST_CTS_TCL = $(TILE_SCRIPTS)/cts_repair.tcl

# Build the tree of low-threshold buffers
# Their shorter insertion delay is a smaller share of the period lost to
# on-chip variation between the trees of the top and the tiles.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TILE_SCRIPTS)/tile_grt_pre.tcl
export SKIP_REPORT_METRICS = 1
