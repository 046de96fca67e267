# Probe bench on the mutants that its probes target

include tools/tools.mk

PROBE_BUILD ?= $(abspath build)/bench_probes
PROBE_THREADS ?= 4
PROBE_CASES = tests/cases
PROBE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PROBE_BENCH = tb/cells/ICGx1_ASAP7_75t_R.sv tb/rfe_model.sv tb/rfe_stimulus.sv tb/rfe_tb.sv tb/rfe_probe_tb.sv

.PHONY: test-bench-probes

# Copy the RTL into folder $(1), apply patch $(2) if one is given, and list the sources
probe_sources = rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/rtl && \
  $(if $(2),patch -s -d $(1) -p1 < $(PROBE_CASES)/$(2) &&) \
  printf '%s\n' $(addprefix $(1)/,$(PROBE_RTL)) $(PROBE_BENCH) > $(1)/sources.f

probe_run = $(SIM_CMD) $(call sim_sources,$(1)/sources.f,rfe_probe_tb,$(PROBE_THREADS)) +test=$(2) > $(1)/$(2).log 2>&1

# Arguments: case, patch, run, expected message
probe_case_fails = $(call probe_sources,$(PROBE_BUILD)/$(1),$(2)) && \
  { $(call probe_run,$(PROBE_BUILD)/$(1),$(3)); status=$$?; }; grep -E 'ERROR|BENCH' $(PROBE_BUILD)/$(1)/$(3).log | head -3; \
  if [ $$status -eq 0 ]; then echo "The $(1) case passed, but it must fail."; exit 1; fi; \
  grep -q "$(4)" $(PROBE_BUILD)/$(1)/$(3).log || { echo "The $(1) case failed without '$(4)'."; exit 1; }

# Pass on the RTL as it stands, then fail on each mutant
test-bench-probes:
	$(call probe_sources,$(PROBE_BUILD)/good,)
	$(foreach run,idle sustained,$(call probe_run,$(PROBE_BUILD)/good,$(run)) || \
	  { tail -5 $(PROBE_BUILD)/good/$(run).log; echo "The probe bench failed run $(run) of the RTL."; exit 1; }; \
	  tail -1 $(PROBE_BUILD)/good/$(run).log;)
	$(call probe_case_fails,occupied_held,bench_probe_occupied_held.patch,idle,tile 5 passed)
	$(call probe_case_fails,root_gate_held,bench_probe_root_gate_held.patch,idle,tile 6 passed)
	$(call probe_case_fails,fifo_count_cleared,bench_probe_fifo_count_cleared.patch,sustained,request FIFO 5 counts 0)
	$(call probe_case_fails,fetch_gate_held,bench_probe_fetch_gate_held.patch,idle,gates passed an edge in the idle stretch: .*u_fetch_gate)
	@echo "The probe bench failed on the held queue flag, the held tile gate enable, the cleared FIFO count and the held fetch gate, as it should."
