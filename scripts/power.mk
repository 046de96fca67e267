# Power, idle share and drop at each tile placement

include tools/tools.mk
ifndef TILE_CONFIG
include flow/rfe_tile/flow.mk
endif

PYTHON ?= python3

# Inputs
# The defaults are the sign-off's outputs and the routed databases. PWR_TOP_NETLIST = rtl
# simulates the top's RTL with the tile's netlist, and then only the tiles' power is counted.
PWR_BUILD ?= $(abspath build)/pwr
PWR_TILE_SIGNOFF ?= build/signoff/rfe_tile
PWR_TOP_SIGNOFF ?= build/signoff/rfe_top
PWR_TILE_NETLIST ?= $(PWR_TILE_SIGNOFF)/layout/final.v
PWR_TOP_NETLIST ?= $(PWR_TOP_SIGNOFF)/layout/final.v
PWR_TILE_SPEF ?= $(PWR_TILE_SIGNOFF)/parasitics/TT.spef
PWR_TOP_SPEF ?= $(PWR_TOP_SIGNOFF)/parasitics/TT.spef
PWR_TILE_ODB ?= build/rfe_tile/orfs/results/asap7/rfe_tile/base/6_final.odb
PWR_TOP_ODB ?= build/rfe_top/orfs/results/asap7/rfe_top/base/6_final.odb
PWR_TILE_SDC ?= constraints/rfe_tile_func.sdc
PWR_TOP_SDC ?= constraints/rfe_top_func.sdc
PWR_BUMPS ?= signoff/rfe_top.bumps.toml
PWR_CELL_MODELS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
PWR_CLOCK_GATE_MODEL ?= ICGx1_ASAP7_75t_R
PWR_WINDOW_BENCH = tb/power/rfe_power_window.sv
PWR_RUNS = idle sustained peak
PWR_TILES = u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7

# Threads of each step
# A gate-level run of the whole array takes about 2 GB and a few minutes, so the three
# runs can go side by side (make -j3 power-sim).
PWR_THREADS ?= 4

PWR_SIM = $(PWR_BUILD)/sim
PWR_POWER = $(PWR_BUILD)/power
PWR_IR = $(PWR_BUILD)/ir

# Levels of the power analysis
# With the top's netlist, one session reads the whole hierarchy. With its RTL, each tile copy
# is read alone, under its own scope of the activity file.
ifeq ($(PWR_TOP_NETLIST),rtl)
PWR_PARTS = $(PWR_TILES)
PWR_TOP_COUNTED = no
PWR_SAIF_SCOPES = $(foreach tile,$(PWR_TILES),--scope rfe_tb/dut/$(tile)=rfe_tile)
PWR_VCD_SCOPES = $(foreach tile,$(PWR_TILES),--scope rfe_tb/dut/$(tile))
pwr_part_design = rfe_tile
pwr_part_netlists = $(abspath $(PWR_TILE_NETLIST))
pwr_part_sdc = $(abspath $(PWR_TILE_SDC))
pwr_part_scope = rfe_tb/dut/$(1)
pwr_part_spef = =$(abspath $(PWR_TILE_SPEF))
pwr_part_prefix = $(1)/
else
PWR_PARTS = top
PWR_TOP_COUNTED = yes
PWR_SIM_TOP_NETLIST = $(PWR_SIM)/rfe_top.v
PWR_SAIF_SCOPES = --scope rfe_tb/dut=rfe_top
PWR_VCD_SCOPES = --scope rfe_tb/dut $(foreach tile,$(PWR_TILES),--scope rfe_tb/dut/$(tile))
pwr_part_design = rfe_top
pwr_part_netlists = $(PWR_SIM)/rfe_top.v $(abspath $(PWR_TILE_NETLIST))
pwr_part_sdc = $(abspath $(PWR_TOP_SDC))
pwr_part_scope = rfe_tb/dut
pwr_part_spef = =$(abspath $(PWR_TOP_SPEF)) $(foreach tile,$(PWR_TILES),$(tile)=$(abspath $(PWR_TILE_SPEF)))
pwr_part_prefix =
endif

.PHONY: pwr-tile-placed power-sim power-check ir-check ir-maps power test-power-checks
.SECONDARY: $(foreach run,$(PWR_RUNS),$(PWR_SIM)/$(run).window $(PWR_SIM)/$(run).saif)

# Netlist and estimated parasitics of the placed tile, for work before routing
pwr-tile-placed:
	mkdir -p $(PWR_BUILD)/tile $(PWR_BUILD)/logs
	ODB_FILE=3_place.odb NETLIST_FILE=$(PWR_BUILD)/tile/rfe_tile.v REMOVE_PORTS="" \
	  $(call tile_run,write_netlist.tcl,pwr_netlist) LOG_DIR=$(PWR_BUILD)/logs
	ODB_FILE=3_place.odb SPEF_FILE=$(PWR_BUILD)/tile/rfe_tile.spef $(TILE_ORFS) run \
	  RUN_SCRIPT=$(abspath scripts/power_placed_spef.tcl) RUN_LOG_NAME_STEM=pwr_spef LOG_DIR=$(PWR_BUILD)/logs

# Typical-corner settings of the layout flow
$(PWR_BUILD)/flow.env:
	mkdir -p $(@D)
	$(TILE_ORFS) -s print-TC_NLDM_LIB_FILES print-TC_VOLTAGE print-TECH_LEF print-SC_LEF \
	  | sed -n "s/^\([A-Z_0-9]*\): *\(.*\)$$/export \1='\2'/p" > $@

# File lists and cell models
$(PWR_SIM)/gates.f: design.json $(PWR_WINDOW_BENCH) $(PWR_TILE_NETLIST) $(filter-out rtl,$(PWR_TOP_NETLIST))
	$(PYTHON) scripts/power_files.py --design design.json --tile-netlist $(PWR_TILE_NETLIST) \
	  --top-netlist $(PWR_TOP_NETLIST) --window $(PWR_WINDOW_BENCH) --out $(PWR_SIM)

$(PWR_SIM)/cells.v: $(PWR_SIM)/gates.f
	$(PYTHON) scripts/power_cells.py --models $(PWR_CELL_MODELS) --replaced $(PWR_CLOCK_GATE_MODEL) \
	  --netlists $(PWR_TILE_NETLIST) $(PWR_SIM_TOP_NETLIST) --out $@

# Window of each run
# The RTL run finds the window quickly, and the gate-level run checks that it opens at the
# same edge, so the two cannot part unseen.
$(PWR_SIM)/%.window: $(PWR_SIM)/gates.f
	$(SIM_CMD) $(call sim_sources,$(PWR_SIM)/rtl.f,rfe_tb rfe_power_window,$(PWR_THREADS)) +test=$* > $(PWR_SIM)/$*.rtl.log 2>&1; \
	  status=$$?; tail -3 $(PWR_SIM)/$*.rtl.log; \
	  [ $$status -eq 0 ] && ! grep -q '^ERROR' $(PWR_SIM)/$*.rtl.log || { echo "FAIL window $*: see $(PWR_SIM)/$*.rtl.log"; exit 1; }
	grep '^POWER WINDOW PASS $* ' $(PWR_SIM)/$*.rtl.log | awk '{print $$5, $$6}' > $@
	test -s $@ || { echo "FAIL window $*: the run printed no window"; rm -f $@; exit 1; }

# Gate-level run over the window
# The window bench dumps the nets of the top and of each tile from the window's first edge
# and ends the run at its last, and the dump is then read into net activity. The
# simulator's own activity recording slowed to a crawl as it grew, and took 3 h 37 min and
# 16 GB on the peak run of top-32, where the run with the dump takes about a minute.
$(PWR_SIM)/%.saif: $(PWR_SIM)/%.window $(PWR_SIM)/cells.v
	rm -f $(PWR_SIM)/$*.vcd
	start=$$(cut -d' ' -f1 $<); end=$$(cut -d' ' -f2 $<); \
	  /usr/bin/time -f "$* gate-level run: %e s, %M KB" \
	  $(SIM_CMD) $(call sim_sources,$(PWR_SIM)/gates.f,rfe_tb rfe_power_window rfe_power_hold,$(PWR_THREADS)) \
	  $(call sim_netlist,$(PWR_SIM)/cells.v) +test=$* +power_start_ps=$$start +power_vcd=$(PWR_SIM)/$*.vcd \
	  > $(PWR_SIM)/$*.gates.log 2>&1; \
	  status=$$?; tail -3 $(PWR_SIM)/$*.gates.log; \
	  [ $$status -eq 0 ] && ! grep -q '^ERROR' $(PWR_SIM)/$*.gates.log && grep -q '^POWER WINDOW PASS $* ' $(PWR_SIM)/$*.gates.log \
	  || { echo "FAIL activity $*: see $(PWR_SIM)/$*.gates.log"; exit 1; }; \
	  /usr/bin/time -f "$* dump read: %e s, %M KB" \
	  $(PYTHON) scripts/power_vcd.py --vcd $(PWR_SIM)/$*.vcd $(PWR_VCD_SCOPES) --from-ps $$start --to-ps $$end \
	  --out $(PWR_SIM)/$*.nets.saif || { echo "FAIL activity $*: the dump $(PWR_SIM)/$*.vcd could not be read"; exit 1; }
	rm -f $(PWR_SIM)/$*.vcd
	$(PYTHON) scripts/power_saif.py --saif $(PWR_SIM)/$*.nets.saif \
	  --netlists $(PWR_TILE_NETLIST) $(PWR_SIM_TOP_NETLIST) $(PWR_SAIF_SCOPES) --out $@

power-sim: $(foreach run,$(PWR_RUNS),$(PWR_SIM)/$(run).saif)

# Power of each run, alone
pwr_analysis = echo "power $(1): analysis of $(2)" && . $(PWR_BUILD)/flow.env && \
  POWER_RUN=$(1).$(2) POWER_OUT=$(PWR_POWER) POWER_DESIGN=$(pwr_part_design) POWER_LIBS="$$TC_NLDM_LIB_FILES" \
  POWER_NETLISTS="$(call pwr_part_netlists,$(2))" POWER_SDC="$(call pwr_part_sdc,$(2))" \
  POWER_SAIF=$(PWR_SIM)/$(1).saif POWER_SCOPE=$(call pwr_part_scope,$(2)) POWER_SPEF="$(call pwr_part_spef,$(2))" \
  $(LAYOUT_EXE) -exit -no_init -threads $(PWR_THREADS) scripts/power_analysis.tcl > $(PWR_POWER)/$(1).$(2).log 2>&1 \
  || { tail -20 $(PWR_POWER)/$(1).$(2).log; echo "FAIL power $(1) $(2): see $(PWR_POWER)/$(1).$(2).log"; exit 1; }

$(PWR_POWER)/%.done: $(PWR_SIM)/%.saif $(PWR_BUILD)/flow.env
	mkdir -p $(PWR_POWER)
	@$(foreach part,$(PWR_PARTS),($(call pwr_analysis,$*,$(part))) && ) touch $@

power-check: $(foreach run,$(PWR_RUNS),$(PWR_POWER)/$(run).done)
	$(PYTHON) scripts/power_check.py --reports $(PWR_POWER) --top-counted $(PWR_TOP_COUNTED) \
	  $(foreach run,$(PWR_RUNS),$(foreach part,$(PWR_PARTS),--part $(run):$(run).$(part):$(call pwr_part_prefix,$(part)))) \
	  --summary $(PWR_POWER)/summary.txt

# Each tile copy's peak-run power, for the drop analysis
$(PWR_POWER)/tile_power.txt: $(PWR_POWER)/peak.done
	$(PYTHON) scripts/power_check.py --reports $(PWR_POWER) --top-counted $(PWR_TOP_COUNTED) \
	  $(foreach part,$(PWR_PARTS),--part peak:peak.$(part):$(call pwr_part_prefix,$(part))) \
	  --summary $(PWR_POWER)/peak_summary.txt --tile-power $@ > /dev/null || { cat $(PWR_POWER)/peak_summary.txt; exit 1; }
	cat $@

# Drop of each tile copy at its own peak-run power, fed at its pins
PWR_LAYER_RC ?= M8 8.4e-3 M9 8.9e-3
PWR_TILE_LIB ?= build/rfe_tile/abstract/rfe_tile_typical.lib
PWR_TOP_CONFIG ?= flow/rfe_top/config.mk

# A cell that has power but draws no current (PSM-9092) is unplaced or cut off, and the
# drop would then be read too low, so the step fails on it.
pwr_ir = echo "ir: $(2) of the $(1)" && . $(PWR_BUILD)/flow.env && \
  IR_LEVEL=$(1) IR_NAME=$(2) IR_OUT=$(PWR_IR) IR_VOLTAGE=$$TC_VOLTAGE IR_SAIF=$(PWR_SIM)/peak.saif $(3) \
  $(LAYOUT_EXE) -exit -no_init -threads $(PWR_THREADS) scripts/ir_analysis.tcl > $(PWR_IR)/$(2).log 2>&1 \
  && ! grep -q 'PSM-9092' $(PWR_IR)/$(2).log \
  || { grep -E 'ERROR|PSM-9092' $(PWR_IR)/$(2).log | head -5; echo "FAIL ir $(2): see $(PWR_IR)/$(2).log"; exit 1; }

$(PWR_IR)/tiles.done: $(PWR_SIM)/peak.saif $(PWR_BUILD)/flow.env
	mkdir -p $(PWR_IR)
	@$(foreach tile,$(PWR_TILES),($(call pwr_ir,tile,$(tile),IR_ODB=$(abspath $(PWR_TILE_ODB)) \
	  IR_LIBS="$$TC_NLDM_LIB_FILES" IR_SDC=$(abspath $(PWR_TILE_SDC)) IR_SPEF=$(abspath $(PWR_TILE_SPEF)) \
	  IR_SCOPE=rfe_tb/dut/$(tile) IR_LAYER_RC="")) && ) touch $@

# Drop of the top from the bumps, with each tile copy drawing its peak-run power
$(PWR_IR)/top.done: $(PWR_SIM)/peak.saif $(PWR_POWER)/tile_power.txt $(PWR_BUILD)/flow.env
	mkdir -p $(PWR_IR)
	. $(PWR_BUILD)/flow.env && $(PYTHON) scripts/ir_bumps.py --bumps $(PWR_BUMPS) --config $(PWR_TOP_CONFIG) \
	  --supply $$TC_VOLTAGE --out $(PWR_IR)
	@$(call pwr_ir,top,top,IR_ODB=$(abspath $(PWR_TOP_ODB)) IR_LIBS="$$TC_NLDM_LIB_FILES $(abspath $(PWR_TILE_LIB))" \
	  IR_SDC=$(abspath $(PWR_TOP_SDC)) IR_SPEF=$(abspath $(PWR_TOP_SPEF)) IR_SCOPE=rfe_tb/dut \
	  IR_LAYER_RC="$(PWR_LAYER_RC)" IR_TILE_POWER=$(PWR_POWER)/tile_power.txt \
	  IR_VSRC_VDD=$(PWR_IR)/VDD.vsrc IR_VSRC_VSS=$(PWR_IR)/VSS.vsrc) && touch $@

# Sum the drops at each placement
# PWR_IR_TOP = no leaves the top out while it has no layout, and the check then fails.
PWR_IR_TOP ?= yes

ir-check: $(PWR_IR)/tiles.done $(if $(filter yes,$(PWR_IR_TOP)),$(PWR_IR)/top.done)
	. $(PWR_BUILD)/flow.env && $(PYTHON) scripts/ir_check.py --voltages $(PWR_IR) --supply $$TC_VOLTAGE \
	  --top $(PWR_IR_TOP) --summary $(PWR_IR)/summary.txt

power: power-check ir-check

# Show each check failing on a bad input
# A step passes here only when the check fails, and fails for the stated reason.
PWR_TEST = $(PWR_BUILD)/test

pwr_expect_fail = echo "test $(1): $(2)"; ($(3)) > $(PWR_TEST)/$(1).log 2>&1; status=$$?; \
  grep -E 'FAIL|fatal' $(PWR_TEST)/$(1).log | head -3; \
  if [ $$status -eq 0 ]; then echo "FAIL test $(1): the check passed on a bad input"; exit 1; fi; \
  grep -qF "$(strip $(4))" $(PWR_TEST)/$(1).log || { tail -3 $(PWR_TEST)/$(1).log; \
    echo "FAIL test $(1): the check failed for another reason"; exit 1; }; \
  echo "PASS test $(1): the check failed, as it should"

pwr_expect_pass = echo "test $(1): $(2)"; ($(3)) > $(PWR_TEST)/$(1).log 2>&1 \
  || { tail -5 $(PWR_TEST)/$(1).log; echo "FAIL test $(1): the check failed on a good input"; exit 1; }; \
  echo "PASS test $(1): the check passed"

pwr_stub_analysis = . $(PWR_BUILD)/flow.env && POWER_RUN=$(1).u_tile0 POWER_OUT=$(PWR_TEST) POWER_DESIGN=rfe_tile \
  POWER_LIBS="$$TC_NLDM_LIB_FILES" POWER_NETLISTS=tests/cases/power_tile_stub.v POWER_SDC=tests/cases/power_tile_stub.sdc \
  POWER_SAIF=$(2) POWER_SCOPE=rfe_tb/dut/u_tile0 POWER_SPEF="" \
  $(LAYOUT_EXE) -exit -no_init -threads 1 scripts/power_analysis.tcl && \
  $(PYTHON) scripts/power_check.py --reports $(PWR_TEST) --top-counted no --part $(1):$(1).u_tile0:u_tile0/ \
  --summary $(PWR_TEST)/$(1).summary.txt

test-power-checks: $(PWR_BUILD)/flow.env
	mkdir -p $(PWR_TEST)
	@$(call pwr_expect_fail,window,a run with no power window,\
	  $(PYTHON) scripts/power_files.py --design design.json --tile-netlist tests/cases/power_tile_stub.v \
	  --top-netlist rtl --window $(PWR_WINDOW_BENCH) --out $(PWR_TEST) && \
	  $(SIM_CMD) $(call sim_sources,$(PWR_TEST)/rtl.f,rfe_tb rfe_power_window,$(PWR_THREADS)) +test=order,\
	  no activity window is defined for test order)
	@$(call pwr_expect_fail,saif_scope,pin activity from a file of the wrong scope,\
	  $(PYTHON) scripts/power_saif.py --saif tests/cases/power_wrong_scope.saif \
	  --netlists tests/cases/power_tile_stub.v --scope rfe_tb/dut/u_tile0=rfe_tile --out $(PWR_TEST)/wrong.saif,\
	  no scope rfe_tb/dut/u_tile0)
	@$(call pwr_expect_pass,annotation_good,annotation from a file of the right scope,\
	  $(PYTHON) scripts/power_saif.py --saif tests/cases/power_stub_good.saif \
	  --netlists tests/cases/power_tile_stub.v --scope rfe_tb/dut/u_tile0=rfe_tile --out $(PWR_TEST)/good.saif && \
	  $(call pwr_stub_analysis,good,$(PWR_TEST)/good.saif))
	@$(call pwr_expect_fail,annotation_scope,power from a file of the wrong scope,\
	  $(call pwr_stub_analysis,wrong,tests/cases/power_wrong_scope.saif),\
	  the file has no instance rfe_tb/dut/u_tile0)
	@$(call pwr_expect_fail,annotation_nets,power from activity of nets alone,\
	  $(call pwr_stub_analysis,nets,tests/cases/power_stub_good.saif),\
	  FAIL annotation nets: 0.00% of 2 cells)
	@$(call pwr_expect_pass,idle_good,idle power at 9% of sustained power,\
	  $(PYTHON) scripts/power_check.py --reports tests/cases/power_idle_good --top-counted yes \
	  --part idle:idle.top: --part sustained:sustained.top: --summary $(PWR_TEST)/idle_good.txt)
	@$(call pwr_expect_fail,idle_high,idle power at 20% of sustained power,\
	  $(PYTHON) scripts/power_check.py --reports tests/cases/power_idle_high --top-counted yes \
	  --part idle:idle.top: --part sustained:sustained.top: --summary $(PWR_TEST)/idle_high.txt,\
	  FAIL idle: 1.800 mW idle against 9.000 mW sustained is 20.0%)
	@$(call pwr_expect_fail,power_missing,a run without reports,\
	  $(PYTHON) scripts/power_check.py --reports tests/cases/power_idle_good --top-counted yes \
	  --part peak:peak.top: --summary $(PWR_TEST)/power_missing.txt,\
	  FAIL power peak: missing report)
	@$(call pwr_expect_fail,ir_high,a placement over the drop limit,\
	  $(PYTHON) scripts/ir_check.py --voltages tests/cases/power_ir_high --supply 0.70 --top yes \
	  --summary $(PWR_TEST)/ir_high.txt,\
	  FAIL u_tile5 VDD: 2.600% at peak-load power)
	@$(call pwr_expect_fail,ir_maps_high,drop maps with a placement over the drop limit,\
	  $(PYTHON) scripts/ir_maps.py --check tests/cases/power_ir_high --supply 0.70 \
	  --top-def tests/cases/ir_maps_top.def --tile-lef tests/cases/ir_maps_tile.lef --bumps $(PWR_BUMPS) \
	  --config $(PWR_TOP_CONFIG) --out $(PWR_TEST)/ir_maps_high,\
	  FAIL u_tile5 VDD: 2.600% at peak-load power)
	@$(call pwr_expect_fail,ir_missing,a level without voltages,\
	  $(PYTHON) scripts/ir_check.py --voltages tests/cases/power_idle_good --supply 0.70 --top yes \
	  --summary $(PWR_TEST)/ir_missing.txt,\
	  FAIL top VDD: missing voltage file)
	@printf '%s\n' '$$timescale 1 ps $$end' '$$scope module rfe_tb $$end' '$$scope module dut $$end' \
	  '$$var wire 1 ! clk $$end' '$$var wire 2 " data [1:0] $$end' '$$upscope $$end' '$$upscope $$end' \
	  '$$enddefinitions $$end' '#100' '$$dumpvars' '0!' 'b01 "' '$$end' '#150' '1!' '#200' '0!' 'b10 "' '#300' \
	  > $(PWR_TEST)/dump.vcd
	@$(call pwr_expect_pass,dump_good,net activity read from a dump of the window,\
	  $(PYTHON) scripts/power_vcd.py --vcd $(PWR_TEST)/dump.vcd --scope rfe_tb/dut --from-ps 100 --to-ps 300 \
	  --out $(PWR_TEST)/dump.saif && grep -qF '(clk (T0 150) (T1 50) (TX 0) (TC 2))' $(PWR_TEST)/dump.saif && \
	  grep -qF '(data\[1\] (T0 100) (T1 100) (TX 0) (TC 1))' $(PWR_TEST)/dump.saif)
	@$(call pwr_expect_fail,dump_scope,a dump without the scope of a tile,\
	  $(PYTHON) scripts/power_vcd.py --vcd $(PWR_TEST)/dump.vcd --scope rfe_tb/dut --scope rfe_tb/dut/u_tile0 \
	  --from-ps 100 --to-ps 300 --out $(PWR_TEST)/dump_scope.saif,\
	  has no nets in rfe_tb/dut/u_tile0)
	@$(call pwr_expect_fail,dump_late,a dump that starts after the window,\
	  $(PYTHON) scripts/power_vcd.py --vcd $(PWR_TEST)/dump.vcd --scope rfe_tb/dut --from-ps 50 --to-ps 300 \
	  --out $(PWR_TEST)/dump_late.saif,\
	  the dump starts at 100 ps)
	@echo "Every power and drop check failed on its bad input, as it should."

# Drop maps of both levels and the table of each placement, from the drop check's analyses
IR_MAPS_OUT ?= build/ir_maps
IR_MAPS_CHECK ?= $(PWR_IR)
IR_MAPS_NAME ?=
IR_MAPS_TOP_DEF ?= build/rfe_top/def/6_final.def
IR_MAPS_TILE_LEF ?= build/rfe_tile/abstract/rfe_tile.lef

ir-maps: $(PWR_BUILD)/flow.env
	. $(PWR_BUILD)/flow.env && $(PYTHON) scripts/ir_maps.py --check $(IR_MAPS_CHECK) \
	  $(if $(IR_MAPS_NAME),--name "$(IR_MAPS_NAME)") --supply $$TC_VOLTAGE \
	  --top-def $(IR_MAPS_TOP_DEF) --tile-lef $(IR_MAPS_TILE_LEF) --bumps $(PWR_BUMPS) \
	  --config $(PWR_TOP_CONFIG) --out $(IR_MAPS_OUT)
