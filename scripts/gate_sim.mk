# Gate-level scan and reset simulations

include tools/tools.mk

GATE_BUILD ?= $(abspath build)/gsim
GATE_THREADS ?= 4
GATE_TIMEOUT ?= 3600
GATE_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_CELLS = $(foreach vt,R L SL,$(GATE_BUILD)/cells/asap7_$(vt).v)

# Netlists and chain reports
# By default each netlist is written from the placed database of its level.
# Point these at the routed ones, for example
# GATE_TILE_NETLIST=build/rfe_tile/orfs/results/asap7/rfe_tile/base/6_final.v.
GATE_TILE_STAGE ?= 3_place
GATE_TOP_STAGE ?= 3_place
GATE_TILE_NETLIST ?= $(GATE_BUILD)/rfe_tile_$(GATE_TILE_STAGE)/rfe_tile.v
GATE_TOP_NETLIST ?= $(GATE_BUILD)/rfe_top_$(GATE_TOP_STAGE)/rfe_top.v
GATE_TILE_CHAINS ?= $(TILE_BUILD)/orfs/reports/asap7/rfe_tile/base/scan_chains.txt
GATE_TOP_CHAINS ?= $(TOP_REPORTS)/scan_chains.txt

GATE_ARGS = --cells $(GATE_CELLS) --sim "$(GATE_SIM_CMD)" --threads $(GATE_THREADS) --timeout $(GATE_TIMEOUT)
SCAN_SIM = python3 scripts/scan_sim.py --bench tb/gate/scan_tb.sv $(GATE_ARGS)
XSIM = python3 scripts/xsim.py --bench tb/gate/xsim_tb.sv $(GATE_ARGS)

.PHONY: scan-sim-tile scan-sim-top xsim-tile xsim-top test-gate-sim-checks

# Copy the cell models for each threshold voltage
# The kit's models name the regular cells only, and the low and super-low
# threshold cells behave the same, so each gets a copy under its own names.
$(GATE_BUILD)/cells/asap7_%.v: $(wildcard $(GATE_KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(GATE_KIT_MODELS)/empty.v
	@test -n "$(filter %_RVT_TT_220101.v,$^)" || { echo "No cell models in $(GATE_KIT_MODELS)" >&2; exit 1; }
	mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.new
	mv $@.new $@

# Write a netlist of a stage with every port, leaving out the physical cells
# The database is copied first, because the flow may rewrite its own folder.
$(GATE_BUILD)/rfe_tile_%/rfe_tile.v: $(TILE_RESULTS)/%.odb
	mkdir -p $(@D)
	cp $< $(@D)/$*.odb
	ODB_FILE=$*.odb NETLIST_FILE=$@ REMOVE_PORTS="" \
	  $(call tile_run,write_netlist.tcl,gate_netlist_$*) RESULTS_DIR=$(@D) LOG_DIR=$(GATE_BUILD)/logs

$(GATE_BUILD)/rfe_top_%/rfe_top.v: $(TOP_RESULTS)/%.odb
	mkdir -p $(@D)
	cp $< $(@D)/$*.odb
	ODB_FILE=$*.odb NETLIST_FILE=$@ REMOVE_PORTS="" \
	  $(call top_run,write_netlist.tcl,gate_netlist_$*) RESULTS_DIR=$(@D) LOG_DIR=$(GATE_BUILD)/logs

# Shift through every chain
scan-sim-tile: $(GATE_CELLS) $(GATE_TILE_NETLIST)
	$(SCAN_SIM) --level tile --tile-netlist $(GATE_TILE_NETLIST) --tile-chains $(GATE_TILE_CHAINS) \
	  --work $(GATE_BUILD)/scan_tile

scan-sim-top: $(GATE_CELLS) $(GATE_TILE_NETLIST) $(GATE_TOP_NETLIST)
	$(SCAN_SIM) --level top --tile-netlist $(GATE_TILE_NETLIST) --tile-chains $(GATE_TILE_CHAINS) \
	  --top-netlist $(GATE_TOP_NETLIST) --top-chains $(GATE_TOP_CHAINS) --work $(GATE_BUILD)/scan_top

# Reset from an unknown state
xsim-tile: $(GATE_CELLS) $(GATE_TILE_NETLIST)
	$(XSIM) --level tile --tile-netlist $(GATE_TILE_NETLIST) --work $(GATE_BUILD)/xsim_tile

xsim-top: $(GATE_CELLS) $(GATE_TILE_NETLIST) $(GATE_TOP_NETLIST)
	$(XSIM) --level top --tile-netlist $(GATE_TILE_NETLIST) --top-netlist $(GATE_TOP_NETLIST) \
	  --work $(GATE_BUILD)/xsim_top

# Show both checks passing on the small good cases and failing on the bad ones
# Each bad run must fail, and with the message that names its fault.
GATE_CASES = tests/cases
GATE_CASE_WORK = $(GATE_BUILD)/cases

# Arguments: name, command, expected message
gate_case_fails = $(2) --work $(GATE_CASE_WORK)/$(1) > $(GATE_CASE_WORK)/$(1).log 2>&1; \
  status=$$?; tail -3 $(GATE_CASE_WORK)/$(1).log; \
  if [ $$status -eq 0 ]; then echo "The $(1) case passed, but it must fail."; exit 1; fi; \
  grep -q "$(3)" $(GATE_CASE_WORK)/$(1).log || { echo "The $(1) case failed without '$(3)'."; exit 1; }

test-gate-sim-checks: $(GATE_CELLS)
	mkdir -p $(GATE_CASE_WORK)
	$(SCAN_SIM) --level tile --tile-netlist $(GATE_CASES)/gate_tile_good.v \
	  --tile-chains $(GATE_CASES)/gate_tile_good_chains.txt --work $(GATE_CASE_WORK)/scan_tile_good
	$(SCAN_SIM) --level top --tile-netlist $(GATE_CASES)/gate_tile_good.v \
	  --tile-chains $(GATE_CASES)/gate_tile_good_chains.txt --top-netlist $(GATE_CASES)/gate_top_good.v \
	  --top-chains $(GATE_CASES)/gate_top_good_chains.txt --work $(GATE_CASE_WORK)/scan_top_good
	$(call gate_case_fails,scan_tile_skip,$(SCAN_SIM) --level tile --tile-netlist $(GATE_CASES)/gate_tile_skip.v \
	  --tile-chains $(GATE_CASES)/gate_tile_good_chains.txt,scan_out\[2\]: .* it shifts as 4 stages)
	$(call gate_case_fails,scan_top_open,$(SCAN_SIM) --level top --tile-netlist $(GATE_CASES)/gate_tile_good.v \
	  --tile-chains $(GATE_CASES)/gate_tile_good_chains.txt --top-netlist $(GATE_CASES)/gate_top_open.v \
	  --top-chains $(GATE_CASES)/gate_top_good_chains.txt,scan_out\[19\]: FAIL)
	$(call gate_case_fails,scan_top_missing,$(SCAN_SIM) --level top --tile-netlist $(GATE_CASES)/gate_tile_good.v \
	  --tile-chains $(GATE_CASES)/gate_tile_good_chains.txt --top-netlist $(GATE_CASES)/gate_top_good.v \
	  --top-chains $(GATE_CASES)/gate_top_missing_chains.txt,scan_in\[61\] has no chain)
	@echo "The scan simulation failed on the skipped flop, the open tile chain and the missing chain, as it should."
	$(XSIM) --level tile --tile-netlist $(GATE_CASES)/gate_tile_good.v --work $(GATE_CASE_WORK)/xsim_tile_good
	$(XSIM) --level top --tile-netlist $(GATE_CASES)/gate_tile_good.v --top-netlist $(GATE_CASES)/gate_top_good.v \
	  --work $(GATE_CASE_WORK)/xsim_top_good
	$(call gate_case_fails,xsim_tile_noreset,$(XSIM) --level tile \
	  --tile-netlist $(GATE_CASES)/gate_tile_noreset.v,FAIL.*attr_valid unknown)
	$(call gate_case_fails,xsim_top_noreset,$(XSIM) --level top --tile-netlist $(GATE_CASES)/gate_tile_good.v \
	  --top-netlist $(GATE_CASES)/gate_top_noreset.v,FAIL.*pslverr unknown)
	@echo "The reset simulation failed on the unreset attr_valid and pslverr flops, as it should."
