# Team tools

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Executables
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Layout flow
# OpenROAD-flow-scripts runs every layout step in the router, which takes
# OpenROAD's command line and Tcl.
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_EXE := $(shell command -v $(LAYPNR))

# Synthesis into folder $(1)
# The script reads its inputs from the environment (see tools/README.rst).
synth_cmd = $(GATESYN) --run-record $(1)/run.json $(TOOLS_DIR)/synth.tcl

# Print the cell count and the estimated slack of synthesis in folder $(1)
synth_summary = grep -E 'FLOW-04[0-2]' $(1)/synth.log || true

# Equivalence
# The job script writes the reference of the RTL and the job file.
EQUIV_JOB_CMD = $(TOOLS_DIR)/eqcheck_job.sh
EQUIV_CMD = $(EQCHECK) --config

# Simulation
SIM_CMD = $(POPPY) sim

# Sources from list $(1), the top modules $(2), and at most $(3) threads
sim_sources = -f $(1) $(foreach top,$(2),--top $(top)) --threads $(3) --build-threads $(3)

# Netlists with the cell models of file $(1), timing off
sim_netlist = -v $(1) -nospecify

# Gate-level simulation of a bench and file list, in four states and untimed
# Arguments: bench module, file list, threads.
GATE_SIM_CMD = env POPPY=$(POPPY) $(TOOLS_DIR)/gate_sim.sh

endif
