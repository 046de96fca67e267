# Hand-off SDC with resolved port delays

HANDOFF_SDC_MK := $(lastword $(MAKEFILE_LIST))
include tools/tools.mk

HANDOFF ?= build/handoff
HANDOFF_SDC_WORK ?= build/handoff_sdc
HANDOFF_SDC_LEVELS ?= rfe_tile rfe_top
HANDOFF_SDC_MODES ?= func shift
HANDOFF_SDC_CONSTRAINTS ?= constraints
HANDOFF_SDC_JOBS ?= 2
HANDOFF_SDC_THREADS ?= 1
HANDOFF_SDC_OPENROAD ?= openroad
HANDOFF_SDC_STA ?= sta
HANDOFF_TILE_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_TILE_SIGNOFF ?= build/signoff/rfe_tile
HANDOFF_TOP_SIGNOFF ?= build/signoff/rfe_top
HANDOFF_SDC_MARGIN ?= 1.0

.PHONY: handoff-sdc handoff-sdc-files handoff-sdc-check handoff-sdc-check-files test-handoff-sdc

# Take each corner's cell Liberty and the cells' LEF from the layout flow's platform
HANDOFF_SDC_ENV = $(HANDOFF_SDC_WORK)/platform.env
HANDOFF_SDC_LIBERTY = $(HANDOFF_SDC_WORK)/liberty

# Drop the condition of the clock gates' falling CLK to GCLK arc
# The kit's ICG cells split that arc into one for an open gate, with the
# condition (ENA) + (!ENA * SE), and one for a closed gate. Once scan_en holds
# SE at 1 the timer passes no clock through either, so in shift mode the clock
# stops at every gate. Sign-off times with the open gate's condition removed,
# and the hand-off SDC is resolved and read back on copies without it as well.
# Each corner's list of Liberty files with those copies is
# <corner>_TIMING_LIB_FILES.
$(HANDOFF_SDC_ENV): flow/rfe_tile/config.mk
	mkdir -p $(@D) $(HANDOFF_SDC_LIBERTY)
	$(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/rfe_tile/config.mk) \
	  print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES \
	  | sed -n "s/^\([A-Z_0-9]*\): *\(.*\)$$/export \1='\2'/p" > $@.new
	grep -q "^export WC_NLDM_LIB_FILES='.*lib" $@.new && grep -q "^export BC_NLDM_LIB_FILES='.*lib" $@.new
	grep -q "^export TECH_LEF='.*lef" $@.new
	. ./$@.new && for corner in WC TC BC; do \
	  eval "files=\$$$${corner}_NLDM_LIB_FILES"; list=""; \
	  for file in $$files; do \
	    case $$file in \
	      *_SEQ_*) copy=$(HANDOFF_SDC_LIBERTY)/$$(basename $$file .gz); \
	        zcat -f $$file | sed '/timing_type : combinational_fall;/{n;s/^\([[:space:]]*\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' > $$copy; \
	        before=$$(zcat -f $$file | grep -c 'when : "(ENA) + (!ENA \* SE)";'); \
	        after=$$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $$copy); \
	        cells=$$(grep -c '^ *cell (ICG' $$copy); \
	        echo "$$copy: condition dropped from $$((before - after)) arcs of $$cells clock gates"; \
	        [ $$cells -gt 0 ] && [ $$((before - after)) -eq $$cells ] || exit 1; \
	        list="$$list $$copy";; \
	      *) list="$$list $$file";; \
	    esac; \
	  done; \
	  echo "export $${corner}_TIMING_LIB_FILES='$${list# }'" >> $@.new; \
	done
	mv $@.new $@

# Corners by sign-off's names: the platform's Liberty and the views' own name of each
handoff_corner_libs = $(if $(filter SS,$(1)),WC,$(if $(filter TT,$(1)),TC,BC))_TIMING_LIB_FILES
handoff_corner_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# Parasitics of level $(1) at corner $(2), or the flow's one extraction
handoff_spef = $(firstword $(wildcard $(HANDOFF)/$(1)/$(1)_$(2).spef) $(wildcard $(HANDOFF)/$(1)/$(1).spef))

# Corners of level $(1): SS and FF always, TT where its parasitics and,
# at the top, the tile's typical view were handed off
handoff_corners = $(or $(HANDOFF_SDC_CORNERS),SS FF $(if $(and $(call handoff_spef,$(1),TT),$(or $(filter rfe_tile,$(1)),$(wildcard $(HANDOFF)/rfe_tile/rfe_tile_typical.lib))),TT))

handoff_run = $(if $(filter rfe_tile,$(1)),$(HANDOFF_TILE_RUN),$(HANDOFF_TOP_RUN))
handoff_signoff = $(if $(filter rfe_tile,$(1)),$(HANDOFF_TILE_SIGNOFF),$(HANDOFF_TOP_SIGNOFF))
handoff_tile_view = $(if $(filter rfe_top,$(1)),$(HANDOFF)/rfe_tile/rfe_tile_$(call handoff_corner_view,$(2)).lib)
handoff_tile_lef = $(if $(filter rfe_top,$(1)),$(HANDOFF)/rfe_tile/rfe_tile.lef)

# Resolve one level, mode and corner in a session of its own
# $(1) is the level, $(2) the mode and $(3) the corner.
define handoff_sdc_rule
HANDOFF_SDC_FILES += $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
HANDOFF_SDC_CHECKS += $(HANDOFF_SDC_WORK)/check/$(1)_$(2)_$(3).rpt

$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_SDC_ENV)
	@echo "handoff-sdc: $(1), $(2) mode, $(3) corner"
	@. $(HANDOFF_SDC_ENV) && HANDOFF_SDC_LEVEL=$(1) HANDOFF_SDC_MODE=$(2) HANDOFF_SDC_CORNER=$(3) \
	  HANDOFF_SDC_COMMITTED=$(HANDOFF_SDC_CONSTRAINTS)/$(1)_$(2).sdc HANDOFF_SDC_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  HANDOFF_SDC_SPEF="$(call handoff_spef,$(1),$(3))" \
	  HANDOFF_SDC_LIBS="$$$$$(call handoff_corner_libs,$(3)) $(call handoff_tile_view,$(1),$(3))" \
	  HANDOFF_SDC_LEFS="$$$$TECH_LEF $$$$SC_LEF $$$$ADDITIONAL_LEFS $(call handoff_tile_lef,$(1))" \
	  HANDOFF_SDC_OUT=$$@ HANDOFF_SDC_SLACKS=$(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3).ports.tsv \
	  HANDOFF_SDC_MANIFEST=$(HANDOFF)/$(1)/MANIFEST.tsv HANDOFF_SDC_RUN="$(call handoff_run,$(1))" \
	  $(HANDOFF_SDC_OPENROAD) -no_splash -no_init -threads $(HANDOFF_SDC_THREADS) -exit scripts/handoff_sdc.tcl \
	  > $(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3).log 2>&1; \
	  code=$$$$?; grep -E '^(FAIL|HANDOFF SDC|handoff-sdc)' $(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3).log; \
	  [ $$$$code -eq 0 ] || { echo "FAIL handoff-sdc $(1) $(2) $(3): exit $$$$code, see $(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3).log"; exit 1; }

# Time the level from the hand-off folder alone with the resolved SDC
$(HANDOFF_SDC_WORK)/check/$(1)_$(2)_$(3).rpt: $(HANDOFF_SDC_ENV)
	@mkdir -p $$(@D)
	@echo "handoff-sdc-check: $(1), $(2) mode, $(3) corner"
	@. $(HANDOFF_SDC_ENV) && HANDOFF_STEP=resolved HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_VIEWS=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_SDC_WORK)/check \
	  HANDOFF_SPEF="$(call handoff_spef,$(1),$(3))" \
	  HANDOFF_LIB_FILES="$$$$$(call handoff_corner_libs,$(3)) $(call handoff_tile_view,$(1),$(3))" \
	  HANDOFF_SLACKS=$(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3).ports.tsv \
	  HANDOFF_SIGNOFF_REPORT=$(call handoff_signoff,$(1))/report.json HANDOFF_SLACK_MARGIN=$(HANDOFF_SDC_MARGIN) \
	  $(HANDOFF_SDC_STA) -no_splash -threads $(HANDOFF_SDC_THREADS) -exit scripts/handoff_check.tcl \
	  > $(HANDOFF_SDC_WORK)/check/$(1)_$(2)_$(3).log 2>&1; \
	  code=$$$$?; grep -E '^(PASS|FAIL|HANDOFF|  )' $(HANDOFF_SDC_WORK)/check/$(1)_$(2)_$(3).log; \
	  [ $$$$code -eq 0 ] || { echo "FAIL handoff-sdc-check $(1) $(2) $(3): exit $$$$code, see $(HANDOFF_SDC_WORK)/check/$(1)_$(2)_$(3).log"; exit 1; }
endef

$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(call handoff_corners,$(level)),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

handoff-sdc-files: $(HANDOFF_SDC_FILES)

handoff-sdc-check-files: $(HANDOFF_SDC_CHECKS)

# Write the resolved SDC of every level, mode and corner into the hand-off folder
# Each file names the layout run that it was resolved on, so the runs must be named.
handoff-sdc:
	@test -n "$(HANDOFF_TILE_RUN)" -a -n "$(HANDOFF_TOP_RUN)" \
	  || { echo "FAIL handoff-sdc: name the layout runs, e.g. HANDOFF_TILE_RUN=tile-15 HANDOFF_TOP_RUN=top-48"; exit 1; }
	@for level in $(HANDOFF_SDC_LEVELS); do test -s $(HANDOFF)/$$level/MANIFEST.tsv \
	  || { echo "FAIL handoff-sdc: no hand-off views in $(HANDOFF)/$$level (make handoff-views)"; exit 1; }; done
	mkdir -p $(HANDOFF_SDC_WORK)
	rm -f $(HANDOFF_SDC_FILES) $(HANDOFF_SDC_WORK)/*.ports.tsv
	$(MAKE) --no-print-directory -f $(HANDOFF_SDC_MK) -j $(HANDOFF_SDC_JOBS) handoff-sdc-files
	$(foreach level,$(HANDOFF_SDC_LEVELS),python3 scripts/handoff_views.py --level $(level) --out $(HANDOFF)/$(level) \
	  --resolved-sdc $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(call handoff_corners,$(level)),\
	  $(level)_$(mode)_$(corner).sdc=$(HANDOFF_SDC_CONSTRAINTS)/$(level)_$(mode).sdc)) &&) true

# Read the resolved SDC back against the committed one and sign-off's figures
handoff-sdc-check:
	@for file in $(HANDOFF_SDC_FILES); do test -s $$file \
	  || { echo "FAIL handoff-sdc-check: $$file is missing (make handoff-sdc)"; exit 1; }; done
	rm -f $(HANDOFF_SDC_CHECKS)
	@$(MAKE) --no-print-directory -k -f $(HANDOFF_SDC_MK) -j $(HANDOFF_SDC_JOBS) handoff-sdc-check-files; \
	  status=$$?; echo; echo "Worst slack (ps) of the resolved SDC against sign-off's"; \
	  grep -h '^TABLE' $(HANDOFF_SDC_CHECKS) 2>/dev/null | cut -f2-; \
	  if [ $$status -eq 0 ]; then echo "HANDOFF SDC CHECK PASS"; else echo "HANDOFF SDC CHECK FAIL"; fi; exit $$status

# Show the generator and the read-back passing on a small tile and failing on bad inputs
# Each case gets a views folder of the small tile and its SDC under the
# committed name, and runs the same rules as the hand-off.
HANDOFF_SDC_TEST = build/handoff_sdc/test
handoff_sdc_case = $(MAKE) --no-print-directory -f $(HANDOFF_SDC_MK) HANDOFF=$(HANDOFF_SDC_TEST)/$(1)/views \
  HANDOFF_SDC_WORK=$(HANDOFF_SDC_TEST)/$(1) HANDOFF_SDC_CONSTRAINTS=$(HANDOFF_SDC_TEST)/$(1)/constraints \
  HANDOFF_SDC_LEVELS=rfe_tile HANDOFF_SDC_MODES=func HANDOFF_SDC_CORNERS=SS HANDOFF_TILE_RUN=case-$(1) \
  HANDOFF_SDC_ENV=$(abspath $(HANDOFF_SDC_ENV))

# Lay out case $(1) with SDC file $(2)
handoff_sdc_layout = rm -rf $(HANDOFF_SDC_TEST)/$(1) && mkdir -p $(HANDOFF_SDC_TEST)/$(1)/views/rfe_tile $(HANDOFF_SDC_TEST)/$(1)/constraints \
  && cp tests/cases/flat_tile/layout/final.v $(HANDOFF_SDC_TEST)/$(1)/views/rfe_tile/rfe_tile.v \
  && cp tests/cases/flat_tile/parasitics/SS.spef $(HANDOFF_SDC_TEST)/$(1)/views/rfe_tile/rfe_tile_SS.spef \
  && cp $(2) $(HANDOFF_SDC_TEST)/$(1)/constraints/rfe_tile_func.sdc \
  && printf 'file\tsha256\tbytes\tview\tsource\tsource_time\tcommit_before_source\tcommit\ttree\nrfe_tile.v\t-\t-\tnetlist\t%s\t-\tcase\tcase\tclean\n' \
  tests/cases/flat_tile/layout/final.v > $(HANDOFF_SDC_TEST)/$(1)/views/rfe_tile/MANIFEST.tsv

# Expect case $(1), made by target $(2) of its own folder, to fail with a line that matches $(3)
handoff_sdc_expect_failure = $(call handoff_sdc_case,$(1)) $(2) > $(HANDOFF_SDC_TEST)/$(1).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL)' $(HANDOFF_SDC_TEST)/$(1).log; \
  if [ $$status -eq 0 ]; then echo "Case $(1) passed, but it should fail."; exit 1; fi; \
  grep -qE "$(3)" $(HANDOFF_SDC_TEST)/$(1).log || { echo "Case $(1) failed without the line '$(3)'."; exit 1; }; \
  echo "Case $(1) failed, as it should."

test-handoff-sdc: $(HANDOFF_SDC_ENV)
	mkdir -p $(HANDOFF_SDC_TEST)
	@echo "Case good: every port delay resolved, read back against the committed SDC and the case's report"
	$(call handoff_sdc_layout,good,tests/cases/handoff_sdc_good.sdc)
	$(call handoff_sdc_case,good) $(HANDOFF_SDC_TEST)/good/views/rfe_tile/rfe_tile_func_SS.sdc
	grep -qE '^set_input_delay -clock clk -max [0-9]+\.[0-9]{3} \$$record_in$$' $(HANDOFF_SDC_TEST)/good/views/rfe_tile/rfe_tile_func_SS.sdc
	grep -qE '^set_output_delay -clock clk -min -[0-9]+\.[0-9]{3} \$$link_out$$' $(HANDOFF_SDC_TEST)/good/views/rfe_tile/rfe_tile_func_SS.sdc
	! grep -vE '^#' $(HANDOFF_SDC_TEST)/good/views/rfe_tile/rfe_tile_func_SS.sdc | grep -nE 'at_mean_arrival|sdc\.tcl|outside|earliest'
	grep -qx '# Drop the hold check of the spare input, because it feeds no register' $(HANDOFF_SDC_TEST)/good/views/rfe_tile/rfe_tile_func_SS.sdc
	python3 scripts/handoff_views.py --level rfe_tile --out $(HANDOFF_SDC_TEST)/good/views/rfe_tile \
	  --resolved-sdc rfe_tile_func_SS.sdc=$(HANDOFF_SDC_TEST)/good/constraints/rfe_tile_func.sdc
	grep -qP '^rfe_tile_func_SS\.sdc\t[0-9a-f]{64}\t[0-9]+\tSDC, func mode, SS corner, port delays resolved\t' \
	  $(HANDOFF_SDC_TEST)/good/views/rfe_tile/MANIFEST.tsv
	$(call handoff_sdc_case,good) HANDOFF_TILE_SIGNOFF=tests/cases/handoff_sdc_report $(HANDOFF_SDC_TEST)/good/check/rfe_tile_func_SS.rpt
	@echo "Case no_reason: an exception under a heading alone"
	$(call handoff_sdc_layout,no_reason,tests/cases/handoff_sdc_no_reason.sdc)
	$(call handoff_sdc_expect_failure,no_reason,$(HANDOFF_SDC_TEST)/no_reason/views/rfe_tile/rfe_tile_func_SS.sdc,^FAIL handoff-sdc: .*:36: set_false_path has no written reason)
	@echo "Case open_port: the block output has no delay"
	$(call handoff_sdc_layout,open_port,tests/cases/handoff_sdc_open_port.sdc)
	$(call handoff_sdc_expect_failure,open_port,$(HANDOFF_SDC_TEST)/open_port/views/rfe_tile/rfe_tile_func_SS.sdc,^FAIL handoff-sdc: output blk_valid has no -max delay)
	@echo "Case unresolved: at_mean_arrival used in place"
	$(call handoff_sdc_layout,unresolved,tests/cases/handoff_sdc_unresolved.sdc)
	$(call handoff_sdc_expect_failure,unresolved,$(HANDOFF_SDC_TEST)/unresolved/views/rfe_tile/rfe_tile_func_SS.sdc,^FAIL handoff-sdc: line [0-9]+ of the hand-off SDC still holds 'at_mean_arrival')
	test ! -e $(HANDOFF_SDC_TEST)/unresolved/views/rfe_tile/rfe_tile_func_SS.sdc
	@echo "Case committed_read_back: the committed SDC handed off in place of the resolved one"
	$(call handoff_sdc_layout,committed_read_back,tests/cases/handoff_sdc_good.sdc)
	cp $(HANDOFF_SDC_TEST)/good/rfe_tile_func_SS.ports.tsv $(HANDOFF_SDC_TEST)/committed_read_back/
	cp tests/cases/handoff_sdc_good.sdc $(HANDOFF_SDC_TEST)/committed_read_back/views/rfe_tile/rfe_tile_func_SS.sdc
	$(call handoff_sdc_expect_failure,committed_read_back,HANDOFF_TILE_SIGNOFF=tests/cases/handoff_sdc_report $(HANDOFF_SDC_TEST)/committed_read_back/check/rfe_tile_func_SS.rpt,^FAIL plain: [0-9]+ lines of rfe_tile_func_SS.sdc source a file or call at_mean_arrival)
	@echo "Case signoff_apart: sign-off's figures 5 ps away from the resolved SDC's"
	$(call handoff_sdc_layout,signoff_apart,tests/cases/handoff_sdc_good.sdc)
	cp -r $(HANDOFF_SDC_TEST)/good/views $(HANDOFF_SDC_TEST)/good/rfe_tile_func_SS.ports.tsv $(HANDOFF_SDC_TEST)/signoff_apart/
	$(call handoff_sdc_expect_failure,signoff_apart,HANDOFF_TILE_SIGNOFF=tests/cases/handoff_sdc_report_apart $(HANDOFF_SDC_TEST)/signoff_apart/check/rfe_tile_func_SS.rpt,^FAIL setup: .*; the two part)
	@echo "The hand-off SDC passed on the good case and failed on each bad one, as it should."
