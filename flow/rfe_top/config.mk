# Raster front end top layout settings

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/rfe_top
TOP_SCRIPTS = $(TOP_ROOT)/flow/scripts

# Design
export PLATFORM = asap7
export DESIGN_NAME = rfe_top
export DESIGN_NICKNAME = rfe_top
export SDC_FILE ?= $(TOP_ROOT)/constraints/rfe_top_func.sdc

# Synthesis
# The netlist comes from the synthesis step of flow.mk, which reads the
# slow corner, so the flow only copies it.
export SYNTH_NETLIST_FILES ?= $(TOP_BUILD)/synth/rfe_top.v
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Tile abstract
# The eight tiles are one hardened block, read as the abstract that the tile
# flow writes. Its Liberty views carry the tile's clock insertion.
export TILE_ABSTRACT ?= $(TOP_ROOT)/build/rfe_tile/abstract
export ADDITIONAL_LEFS = $(TILE_ABSTRACT)/rfe_tile.lef
export ADDITIONAL_LIBS = $(TILE_ABSTRACT)/rfe_tile_slow.lib
# The GDS of the routed tile is merged into the top's
export TILE_GDS ?= $(TOP_ROOT)/build/rfe_tile/orfs/results/asap7/rfe_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/rfe_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/rfe_tile_fast.lib

# Floorplan
# The outline starts from the plan's figures. The floorplan script replaces
# them with a 3:2 die whose width is four tiles of the abstract and five
# channels. Crossings of the strip over the bound are reported, and the die
# is not grown for them.
export DIE_AREA = 0 0 350 233.28
export CORE_AREA = 0.432 0.54 349.568 232.74
# Channels near the 12 um limit give the strip above the tiles more height:
# each micron of channel adds 2.3 um to the strip at 3:2.
export TOP_CHANNEL = 11.0
# The channel between the rows and the margin below the south row hold only
# pins, port buffers and the jogs to the south row's inputs, so they are kept
# narrow and give their height to the strip.
export TOP_ROW_CHANNEL = 8.0
export TOP_SOUTH_MARGIN = 6
export TOP_CROSSING_BOUND = 0.60
export TOP_WEST_LOGIC = 24
export TOP_PORT_BAND = 4
# The centre guide holds the crossbars' control and the distribution stages.
# At 70 um wide its wires overflowed the strip's horizontal layers in global
# routing (run top-20), so it spreads over 110 um.
export TOP_CENTER_WIDTH = 110
# A taller guide left the hold repair of the cluster bands no room (run top-51).
export TOP_CENTER_HEIGHT = 24
export TILE_SCAN_CHAINS = 6
export TOP_SCAN_CHAINS = 14
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export TOP_PINS_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export TOP_BISECTION_TCL = $(TOP_SCRIPTS)/strip_bisection.tcl

# Tiles
# The tiles are placed by the floorplan script. This hook only checks them,
# so the macro placer finds no tile left to move.
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_tiles_check.tcl

# Rows stop 12 um east and west of a tile, so the channels between the
# columns get none, and 2 um north and south of it.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 12
export MACRO_ROWS_HALO_Y = 2
export TOP_TILE_HALO = 2

# Power grid
# VDD and VSS bumps sit on a 50 um grid from (25, 25) um and alternate by
# column. The landing pad is the package's 16 um square.
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
# The strip's rails of each net are tied together by an M3 strap beside each
# M7 strap, 0.33 um east of its centre and clear of the stacks' M3 pads, and
# keep the stacks up to M7 at one strap in four of each rail, staggered from
# rail to rail, and at each net's first and last strap. With stacks at one
# strap in two and no M3 straps (run top-32), sign-off read 2.16% of drop on
# VDD and 2.02% on VSS at peak-load power, and global routing overflowed by
# 409 tracks. An M3 strap centred under the M7 strap broke the rule that M3
# shapes be rectangles wherever a stack's pad met it (run top-33).
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_pdn_post.tcl
export TOP_STRIP_M3_WIDTH = 0.09
export TOP_STRIP_M3_OFFSET = 0.33
export TOP_STRIP_VIA_STEP = 4

# Scan flops
# The top's flops are swapped to their scan twins after the floorplan, as the tile's are,
# and each twin joins its flop's placement guide.
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/scan_swap.tcl
export TOP_BUMPS_TCL = $(TOP_SCRIPTS)/bumps.tcl
export TOP_BUMP_PITCH = 50
export TOP_BUMP_ORIGIN = 25 25
export TOP_BUMP_PAD = 16
# The bumps hold the typical corner's supply in the drop analysis.
export TOP_BUMP_VOLTAGE = $(TC_VOLTAGE)

# Routing layers
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
# Placement is timing-driven. With the crossbars' control in the centre guide
# it took the worst slack from -1.41 ns to -107 ps, where the guides alone had
# left the select trees spread over the strip.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55
# Each cell keeps a site free on each side, which leaves the strip's M2
# room for pin access, where detailed routing stopped (run top-23).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_global_place_post.tcl

# Scan chains
# The top's own flops form chains 48 to 61, thirteen on clk and the last on pclk,
# and each tile's six chains come out on bits 6t to 6t+5.
export SCAN_OWN_CHAINS = $(TOP_SCAN_CHAINS)
export SCAN_FIRST_CHAIN = 48
export SCAN_TILE_CHAINS = $(TILE_SCAN_CHAINS)
export SCAN_CHAIN_LIMIT = 1000
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Clock tree
# The tree's own timing repair is skipped, and the hook reads the constraints
# again once the tree stands, so that port budgets follow its mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/cts_repair.tcl

# Build the tree of low-threshold buffers
# Their shorter insertion delay is a smaller share of the period lost to
# on-chip variation between the trees of the top and the tiles.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Strengthen the clock gates before the tree
# One ICGx1 in run top-28 drove its branch 70 ps late (flow/scripts/top_cts_pre.tcl).
# In run top-47 a gate of 17 record-link box registers, under the old bound of
# 64, reached them 75.6 ps after the mean at the slow corner, over the 45.5 ps
# that port registers may stray: gates of 16 registers or more now get ICGx3.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_cts_pre.tcl
export TOP_STRONG_GATE_SINKS = 16

# Spread the tree's cells over up to 16 rows each way
# One row held 311 of the tree's cells in run top-28, at the edge of a
# placement guide, and its rails dropped 6.8% of the supply
# (flow/scripts/clock_tree_spread.tcl).
export CLOCK_TREE_SPREAD_ROWS = 16

# Delay each tile's clock pin to within this many ps of the latest tile's at
# the slow corner (run top-43: 118 ps apart; flow/scripts/tile_clock_balance.tcl)
export TOP_TILE_CLOCK_SPREAD = 15
export SKIP_REPORT_METRICS = 1

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_grt_pre.tcl

# Repair after detailed routing
# The hook delays the APB reset ahead of its synchronizer and buffers the
# scan enable's tree, then the router's own command repairs setup, hold and
# slew on extracted wires (runs top-26 and top-27).
export POST_DETAIL_ROUTE_TCL = $(TOP_SCRIPTS)/top_route_post.tcl
export ROUTED_REPAIR_TCL = $(TOP_ROOT)/tools/eco_route.tcl
export TOP_RESET_DELAY_STAGES = 6
# The routed repair times the record inputs' hold, and the scan and release
# outputs' setup, this much harder (ps), for flat timing's mean arrival (runs
# top-36 and top-45)
export TOP_FLAT_HOLD_MARGIN = 24
# and the other clk inputs' hold this much harder (ps), for flat timing's mean
# arrival 10.9 ps before the top's own at the fast corner (top-40)
export TOP_FLAT_PORT_HOLD_MARGIN = 12
export TOP_FLAT_SETUP_MARGIN = 32
# and the clk inputs' setup this much harder (ps), for flat timing's mean 14.2 ps
# after the top's own at the slow corner (top-56)
export TOP_FLAT_INPUT_SETUP_MARGIN = 20

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final_pre.tcl

# Settings of the router itself, which every repairing stage applies
export LAYOUT_SETTINGS_TCL = $(TOP_ROOT)/tools/layout_settings.tcl
export HOLD_REPAIR_TCL = $(TOP_ROOT)/tools/hold_repair.tcl
