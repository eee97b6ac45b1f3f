# Scampi-RAIM build

include tools/tools.mk

THREADS := 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build
SLICE_DIR := $(BUILD)/raim_slice
TOP_DIR := $(BUILD)/raim_top
SHELL := /bin/bash

# Sources named by the file lists
list_files = $(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*//' -e '^[[:space:]]*\#' -e '^+' $(1) 2>/dev/null)
SLICE_RTL = $(call list_files,rtl/slice.f)
TOP_RTL = $(call list_files,rtl/top.f)
SLICE_SDC = constraints/raim_slice.func.sdc constraints/raim_slice.shift.sdc constraints/raim_slice.common.sdc
TOP_SDC = constraints/raim_top.func.sdc constraints/raim_top.shift.sdc constraints/raim_top.common.sdc
FLOW_COMMON = $(wildcard flow/common/*.tcl flow/scan/*.tcl)

# Slice views for the top, once they are written
SLICE_VIEW_LIB = $(SLICE_DIR)/raim_slice_SS.lib
SLICE_VIEW_LEF = $(SLICE_DIR)/raim_slice.lef
SLICE_VIEWS = $(wildcard $(SLICE_VIEW_LIB) $(SLICE_VIEW_LEF))

# Run a stage unless its command and the content of its inputs are unchanged
# $(1) stamp file, $(2) input files, $(3) output files, $(4) command
define stage
	@mkdir -p $(dir $(1))
	@sums=$$(echo '$(4)' | sha256sum; sha256sum $(2)) || { echo "$(1): an input is missing"; exit 1; }; \
	sum=$$(echo "$$sums" | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ] && ls $(3) > /dev/null 2>&1; then \
	  echo "$(notdir $(1)): inputs unchanged, stage skipped"; \
	else \
	  rm -f $(1); \
	  echo "$(notdir $(1)): running"; \
	  $(4) && echo "$$sum" > $(1); \
	fi
endef

.PHONY: all synth-slice synth-top equiv-slice floorplan-slice pdn-slice place-slice cts-slice route-slice gds-slice views-slice \
        floorplan-top pdn-top place-top cts-top route-top eco-top test-nets-top eco-setup-top gds-top signoff doc-images tool-versions clean-slice clean-top model \
        place-slice-ci check-ci-cases early-slice early-top check-floorplan synth-slice-depths

all: place-slice

# Draw a layout picture from a DEF, without the supply grid
# $(1) DEF, $(2) picture, $(3) um a pixel, $(4) block LEFs, $(5) 0 to leave out the signal wires, $(6) more settings
define picture
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_RESOLUTION=$(3) EXTRA_LEFS="$(4)" PICTURE_WIRES=$(or $(5),1) $(6) \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init flow/finish/picture.tcl > $(basename $(2))_picture.log 2>&1 \
	  && echo "picture: $(2)" || { tail -5 $(basename $(2))_picture.log; false; }
endef

# Synthesis
synth-slice:
	$(call stage,$(SLICE_DIR)/synth.stamp,$(SYNTH_SCRIPT) tools/tools.mk rtl/slice.f $(SLICE_RTL) $(SLICE_SDC),\
	  $(SLICE_DIR)/synth.v,\
	  DESIGN=raim_slice FILE_LIST=rtl/slice.f SDC_FILE=constraints/raim_slice.func.sdc OUT_DIR=$(SLICE_DIR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(SYNTH_RUN) > $(SLICE_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/synth.log; false; })
	@grep -E '^(cells|registers|area|worst slack)' $(SLICE_DIR)/synth_results.txt

synth-top:
	$(call stage,$(TOP_DIR)/synth.stamp,$(SYNTH_SCRIPT) tools/tools.mk rtl/top.f $(TOP_RTL) $(TOP_SDC) $(SLICE_VIEWS),\
	  $(TOP_DIR)/synth.v,\
	  DESIGN=raim_top FILE_LIST=rtl/top.f SDC_FILE=constraints/raim_top.func.sdc OUT_DIR=$(TOP_DIR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) BLACKBOXES=raim_slice \
	  BLOCK_LIBS="$(wildcard $(SLICE_VIEW_LIB))" BLOCK_LEFS="$(wildcard $(SLICE_VIEW_LEF))" \
	  $(SYNTH_RUN) > $(TOP_DIR)/synth.log 2>&1 || { tail -20 $(TOP_DIR)/synth.log; false; })
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_DIR)/synth_results.txt

# Equivalence of the synthesized slice, with scan held off
SLICE_EQ_CONSTANTS := scan_en: 0, scan_mode: 0
SLICE_EQ_NETLIST ?= $(SLICE_DIR)/synth.v
SLICE_EQ_DIR ?= $(SLICE_DIR)/equiv

equiv-slice: synth-slice
	$(call stage,$(SLICE_EQ_DIR)/equiv.stamp,$(EQUIV_SCRIPT) rtl/slice.f $(SLICE_RTL) $(SLICE_EQ_NETLIST),\
	  $(SLICE_EQ_DIR)/report.json,\
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CONSTANTS="$(SLICE_EQ_CONSTANTS)" \
	  $(EQUIV_RUN) raim_slice rtl/slice.f $(SLICE_EQ_NETLIST) $(SLICE_DIR)/stages $(SLICE_EQ_DIR) \
	  core_clk "rx_clk[0]" "rx_clk[1]" "rx_clk[2]" "rx_clk[3]" "rx_clk[4]" tx_clk scan_clk)

# Slice layout stages
SLICE_STAGE_ENV = DESIGN=raim_slice BUILD_DIR=$(SLICE_DIR) NETLIST=$(SLICE_DIR)/synth.v \
  SDC_FILE=constraints/raim_slice.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

# Stream the final layout with the kit's cell layouts
GDS_MERGE = PLATFORM_DIR=$(PLATFORM_DIR) $(or $(PYTHON_EXE),python3) flow/common/merge_gds.py

floorplan-slice: synth-slice
	$(call stage,$(SLICE_DIR)/floorplan.stamp,flow/slice/floorplan.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE_DIR)/synth.v,\
	  $(SLICE_DIR)/floorplan.odb,\
	  $(SLICE_STAGE_ENV) $(PNR_RUN) flow/slice/floorplan.tcl > $(SLICE_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/floorplan.log; false; })

pdn-slice: floorplan-slice
	$(call stage,$(SLICE_DIR)/pdn.stamp,flow/slice/pdn.tcl $(FLOW_COMMON) $(SLICE_DIR)/floorplan.odb,\
	  $(SLICE_DIR)/pdn.odb,\
	  $(SLICE_STAGE_ENV) $(PNR_RUN) flow/slice/pdn.tcl > $(SLICE_DIR)/pdn.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/pdn.log; false; })

place-slice: pdn-slice
	$(call stage,$(SLICE_DIR)/place.stamp,flow/slice/place.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE_DIR)/pdn.odb,\
	  $(SLICE_DIR)/placed.odb,\
	  $(SLICE_STAGE_ENV) $(PNR_RUN) flow/slice/place.tcl > $(SLICE_DIR)/place.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/place.log; false; })
	@grep -A12 -E '^clock +wns_ps' $(SLICE_DIR)/place.log
	$(call picture,$(SLICE_DIR)/placed.def,$(SLICE_DIR)/placed.png,0.05,)

# Slice clock trees, routing and GDS
cts-slice: place-slice
	$(call stage,$(SLICE_DIR)/cts.stamp,flow/slice/cts.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE_DIR)/placed.odb,\
	  $(SLICE_DIR)/cts.odb,\
	  $(SLICE_STAGE_ENV) $(PNR_RUN) flow/slice/cts.tcl > $(SLICE_DIR)/cts.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/cts.log; false; })
	@for report in setup hold shift_hold_SS shift_hold_FF cells; do cat $(SLICE_DIR)/reports/cts_$$report.txt; done

route-slice: cts-slice
	$(call stage,$(SLICE_DIR)/route.stamp,flow/slice/route.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE_DIR)/cts.odb,\
	  $(SLICE_DIR)/routed.odb,\
	  $(SLICE_STAGE_ENV) $(PNR_RUN) flow/slice/route.tcl > $(SLICE_DIR)/route.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/route.log; false; })
	@for report in setup hold shift_hold_SS shift_hold_FF; do cat $(SLICE_DIR)/reports/route_$$report.txt; done
	@grep -E '^Total +[0-9]+ +[0-9]+ |^(antenna|drc) ' $(SLICE_DIR)/route.log

gds-slice: route-slice
	$(call stage,$(SLICE_DIR)/finish.stamp,flow/slice/finish.tcl flow/finish/port_nets.tcl flow/common/merge_gds.py $(FLOW_COMMON) $(SLICE_SDC) $(SLICE_DIR)/routed.odb,\
	  $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.gds,\
	  { $(SLICE_STAGE_ENV) $(PNR_RUN) flow/slice/finish.tcl > $(SLICE_DIR)/finish.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/finish.log; false; }; } && \
	  { $(GDS_MERGE) $(SLICE_DIR)/final.def $(SLICE_DIR)/final.gds > $(SLICE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/gds.log; false; }; } && \
	  for mode in func shift; do for corner in SS FF; do \
	    $(SLICE_STAGE_ENV) MODE=$$mode CORNER=$$corner $(PNR_RUN) flow/common/timing.tcl \
	      > $(SLICE_DIR)/final_timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/final_timing_$${mode}_$$corner.log; exit 1; }; \
	  done; done)
	@for report in func_SS_setup func_FF_hold shift_SS_hold shift_FF_hold; do \
	  echo "$$report"; cat $(SLICE_DIR)/reports/final_$$report.txt; done
	@cat $(SLICE_DIR)/reports/final_cells.txt
	@tail -1 $(SLICE_DIR)/gds.log
	$(call picture,$(SLICE_DIR)/final.def,$(SLICE_DIR)/final.png,0.05,)

# Slice views for the top, LEF once, Liberty one mode and corner a session
# The flow extracts at SS and FF only. ASAP7 has one set of extraction rules, so both hold the same values, and
# the typical view reads the SS file.
views-slice: gds-slice
	$(call stage,$(SLICE_DIR)/views.stamp,flow/views/abstract.tcl flow/views/liberty.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE_DIR)/final.odb $(foreach mode,func shift,$(SLICE_DIR)/final_$(mode)_SS.spef $(SLICE_DIR)/final_$(mode)_FF.spef),\
	  $(SLICE_VIEW_LEF) $(foreach corner,SS TT FF,$(SLICE_DIR)/raim_slice_$(corner).lib $(SLICE_DIR)/raim_slice_shift_$(corner).lib),\
	  { $(SLICE_STAGE_ENV) VIEW_STAGE=final $(PNR_RUN) flow/views/abstract.tcl > $(SLICE_DIR)/views_lef.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/views_lef.log; false; }; } && \
	  for mode in func shift; do for corner in SS TT FF; do \
	    spef=$(SLICE_DIR)/final_$${mode}_$$([ $$corner = FF ] && echo FF || echo SS).spef; \
	    $(SLICE_STAGE_ENV) MODE=$$mode CORNER=$$corner VIEW_STAGE=final VIEW_SPEF=$$spef \
	      $(PNR_RUN) flow/views/liberty.tcl > $(SLICE_DIR)/views_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/views_$${mode}_$$corner.log; exit 1; }; \
	  done; done)

# Top layout stages
TOP_STAGE_ENV = DESIGN=raim_top BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_DIR)/synth.v SLICE_DIR=$(SLICE_DIR) \
  SDC_FILE=constraints/raim_top.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

floorplan-top: views-slice synth-top
	$(call stage,$(TOP_DIR)/floorplan.stamp,flow/top/floorplan.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_DIR)/synth.v $(SLICE_VIEW_LIB) $(SLICE_VIEW_LEF),\
	  $(TOP_DIR)/floorplan.odb,\
	  $(TOP_STAGE_ENV) $(PNR_RUN) flow/top/floorplan.tcl > $(TOP_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/floorplan.log; false; })

pdn-top: floorplan-top
	$(call stage,$(TOP_DIR)/pdn.stamp,flow/top/pdn.tcl $(FLOW_COMMON) $(TOP_DIR)/floorplan.odb,\
	  $(TOP_DIR)/pdn.odb,\
	  $(TOP_STAGE_ENV) $(PNR_RUN) flow/top/pdn.tcl > $(TOP_DIR)/pdn.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/pdn.log; false; })

place-top: pdn-top
	$(call stage,$(TOP_DIR)/place.stamp,flow/top/place.tcl $(PNR_STEPS_SCRIPT) $(FLOW_COMMON) $(TOP_SDC) $(TOP_DIR)/pdn.odb $(SLICE_VIEW_LIB),\
	  $(TOP_DIR)/placed.odb,\
	  $(TOP_STAGE_ENV) $(PNR_RUN) flow/top/place.tcl > $(TOP_DIR)/place.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/place.log; false; })
	@grep -E '^(core_clk|fabric_clk) |^(worst slack|tns) ' $(TOP_DIR)/place.log
	$(call picture,$(TOP_DIR)/placed.def,$(TOP_DIR)/placed.png,0.25,$(SLICE_VIEW_LEF))

# Top clock trees, routing and GDS
TOP_LATE_ENV = $(TOP_STAGE_ENV) BLOCK_LIBS=$(SLICE_DIR)/raim_slice_CORNER.lib BLOCK_LIBS_shift=$(SLICE_DIR)/raim_slice_shift_CORNER.lib
TOP_VIEWS = $(foreach corner,SS FF,$(SLICE_DIR)/raim_slice_$(corner).lib $(SLICE_DIR)/raim_slice_shift_$(corner).lib) $(SLICE_VIEW_LEF)

cts-top: place-top
	$(call stage,$(TOP_DIR)/cts.stamp,flow/top/cts.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_DIR)/placed.odb $(TOP_VIEWS),\
	  $(TOP_DIR)/cts.odb,\
	  $(TOP_LATE_ENV) $(PNR_RUN) flow/top/cts.tcl > $(TOP_DIR)/cts.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/cts.log; false; })
	@for report in setup hold shift_hold_SS shift_hold_FF cells; do cat $(TOP_DIR)/reports/cts_$$report.txt; done

route-top: cts-top
	$(call stage,$(TOP_DIR)/route.stamp,flow/top/route.tcl flow/top/scan_en_tree.tcl $(PNR_STEPS_SCRIPT) $(FLOW_COMMON) $(TOP_SDC) $(TOP_DIR)/cts.odb $(TOP_VIEWS),\
	  $(TOP_DIR)/routed.odb,\
	  $(TOP_LATE_ENV) $(PNR_RUN) flow/top/route.tcl > $(TOP_DIR)/route.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/route.log; false; })
	@for report in setup hold shift_hold_SS shift_hold_FF; do cat $(TOP_DIR)/reports/route_$$report.txt; done
	@grep -E '^Total +[0-9]+ +[0-9]+ |^(antenna|drc) ' $(TOP_DIR)/route.log

eco-top: route-top
	$(call stage,$(TOP_DIR)/eco.stamp,flow/top/eco.tcl flow/top/eco_shift.tcl flow/top/scan_en_slew.tcl flow/top/scan_en_tree.tcl flow/top/flat_reference.tcl flow/top/slice_clock_means.tcl $(PNR_STEPS_SCRIPT) $(FLOW_COMMON) $(TOP_SDC) $(SLICE_SDC) $(TOP_DIR)/routed.odb $(TOP_VIEWS) $(SLICE_DIR)/final.odb $(foreach mode,func shift,$(SLICE_DIR)/final_$(mode)_SS.spef $(SLICE_DIR)/final_$(mode)_FF.spef),\
	  $(TOP_DIR)/eco.odb,\
	  for mode in func shift; do for corner in SS FF; do \
	    $(SLICE_STAGE_ENV) MODE=$$mode CORNER=$$corner MEANS_FILE=$(TOP_DIR)/clock_means_$${mode}_$$corner.txt \
	      $(PNR_RUN) flow/top/slice_clock_means.tcl > $(TOP_DIR)/clock_means_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/clock_means_$${mode}_$$corner.log; exit 1; }; \
	  done; done && \
	  { $(TOP_LATE_ENV) $(PNR_RUN) flow/top/eco.tcl > $(TOP_DIR)/eco.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco.log; false; }; } && \
	  { $(TOP_LATE_ENV) $(PNR_RUN) flow/top/eco_shift.tcl > $(TOP_DIR)/eco_shift.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco_shift.log; false; }; } && \
	  { $(TOP_LATE_ENV) $(PNR_RUN) flow/top/scan_en_slew.tcl > $(TOP_DIR)/scan_en_slew.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/scan_en_slew.log; false; }; })
	@for report in setup hold shift_hold_SS shift_hold_FF; do cat $(TOP_DIR)/reports/eco_all_$$report.txt; done
	@cat $(TOP_DIR)/reports/eco_shift_hold_FF.txt
	@grep -E '^drc ' $(TOP_DIR)/eco.log $(TOP_DIR)/eco_shift.log
	@grep -E '^scan enable' $(TOP_DIR)/scan_en_slew.log

test-nets-top: eco-top
	$(call stage,$(TOP_DIR)/test_nets.stamp,flow/top/eco_test_nets.tcl $(PNR_STEPS_SCRIPT) $(FLOW_COMMON) $(TOP_SDC) $(TOP_DIR)/eco.odb $(TOP_VIEWS),\
	  $(TOP_DIR)/eco_test.odb,\
	  $(TOP_LATE_ENV) $(PNR_RUN) flow/top/eco_test_nets.tcl > $(TOP_DIR)/eco_test_nets.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco_test_nets.log; false; })
	@grep -E '^test control' $(TOP_DIR)/eco_test_nets.log

# Setup ECO on the routed top, then the shift hold session again on its result
# The router's last setup round lies beside its other steps.
PNR_CLOSING_SCRIPT = $(dir $(PNR_STEPS_SCRIPT))pnr_closing.tcl

eco-setup-top: test-nets-top
	$(call stage,$(TOP_DIR)/eco_setup.stamp,flow/top/eco_setup.tcl flow/top/eco_shift.tcl flow/top/flat_reference.tcl $(PNR_STEPS_SCRIPT) $(PNR_CLOSING_SCRIPT) $(FLOW_COMMON) $(TOP_SDC) $(TOP_DIR)/eco_test.odb $(TOP_VIEWS) $(foreach mode,func shift,$(TOP_DIR)/clock_means_$(mode)_SS.txt $(TOP_DIR)/clock_means_$(mode)_FF.txt),\
	  $(TOP_DIR)/eco_setup.odb,\
	  { $(TOP_LATE_ENV) $(PNR_RUN) flow/top/eco_setup.tcl > $(TOP_DIR)/eco_setup.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco_setup.log; false; }; } && \
	  { $(TOP_LATE_ENV) ECO_SHIFT_FROM=eco_setup_func ECO_SHIFT_TO=eco_setup $(PNR_RUN) flow/top/eco_shift.tcl \
	    > $(TOP_DIR)/eco_setup_shift.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco_setup_shift.log; false; }; })
	@for report in setup hold; do cat $(TOP_DIR)/reports/eco_setup_$$report.txt; done
	@cat $(TOP_DIR)/reports/eco_setup_shift_hold_FF.txt
	@grep -E '^drc ' $(TOP_DIR)/eco_setup.log $(TOP_DIR)/eco_setup_shift.log

gds-top: eco-setup-top
	$(call stage,$(TOP_DIR)/finish.stamp,flow/top/finish.tcl flow/finish/port_nets.tcl flow/common/merge_gds.py $(FLOW_COMMON) $(TOP_SDC) $(TOP_DIR)/eco_setup.odb $(TOP_VIEWS) $(SLICE_DIR)/final.gds,\
	  $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.gds,\
	  { $(TOP_LATE_ENV) FINISH_FROM=eco_setup $(PNR_RUN) flow/top/finish.tcl > $(TOP_DIR)/finish.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/finish.log; false; }; } && \
	  { EXTRA_GDS=$(SLICE_DIR)/final.gds EXTRA_LEFS="$(SLICE_VIEW_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef" \
	    ALLOW_EMPTY='fakeregfile_128x64' $(GDS_MERGE) $(TOP_DIR)/final.def $(TOP_DIR)/final.gds > $(TOP_DIR)/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/gds.log; false; }; } && \
	  for mode in func shift; do for corner in SS FF; do \
	    $(TOP_LATE_ENV) TOP_LAYER=M7 MODE=$$mode CORNER=$$corner $(PNR_RUN) flow/common/timing.tcl \
	      > $(TOP_DIR)/final_timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/final_timing_$${mode}_$$corner.log; exit 1; }; \
	  done; done)
	@for report in func_SS_setup func_FF_hold shift_SS_hold shift_FF_hold; do \
	  echo "$$report"; cat $(TOP_DIR)/reports/final_$$report.txt; done
	@cat $(TOP_DIR)/reports/final_cells.txt
	@tail -1 $(TOP_DIR)/gds.log
	$(call picture,$(TOP_DIR)/final.def,$(TOP_DIR)/final.png,0.25,$(SLICE_VIEW_LEF))

# Slice flow through global placement, for CI
# The stage stops on a query that matches nothing, an illegal macro, an open supply or an unconstrained endpoint.
place-slice-ci: pdn-slice
	@echo "place-slice-ci: placing raim_slice through global placement with the stage checks"
	@$(SLICE_STAGE_ENV) PLACE_STOP=global $(PNR_RUN) flow/slice/place.tcl > $(SLICE_DIR)/place_ci.log 2>&1 \
	  || { grep -E '^ERROR' $(SLICE_DIR)/place_ci.log || tail -20 $(SLICE_DIR)/place_ci.log; echo "place-slice-ci: FAIL"; false; }
	@grep -E '^(constraints|macros|supplies|endpoints):' $(SLICE_DIR)/place_ci.log
	@test $$(grep -c -E '^(constraints|macros|supplies|endpoints):' $(SLICE_DIR)/place_ci.log) -eq 4 \
	  || { echo "place-slice-ci: FAIL, a stage check did not report"; false; }
	@echo "place-slice-ci: PASS"

# Bad constraints that the stage checks of place-slice-ci must stop, each with the message expected
CI_CASES := ci_unmatched_query ci_missing_output_delay
CI_EXPECT_ci_unmatched_query := ^ERROR: constraint matches nothing: get_ports cfg_retired
CI_EXPECT_ci_missing_output_delay := ^ERROR: [0-9]+ unconstrained endpoints
CI_CASE_DIR := $(BUILD)/ci_cases

check-ci-cases: pdn-slice
	@for name in $(CI_CASES); do \
	  dir=$(CI_CASE_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  cp $(SLICE_SDC) $$dir/; ln -s $(CURDIR)/$(SLICE_DIR)/pdn.odb $$dir/pdn.odb; \
	  sed -i -f tests/cases/$$name.sed $$dir/raim_slice.func.sdc; \
	  if cmp -s constraints/raim_slice.func.sdc $$dir/raim_slice.func.sdc; then \
	    echo "check-ci-cases: $$name: FAIL, the case changed nothing"; exit 1; \
	  fi; \
	  echo "check-ci-cases: $$name: running the stage checks"; \
	  if DESIGN=raim_slice BUILD_DIR=$$dir SDC_FILE=$$dir/raim_slice.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    PLACE_STOP=global $(PNR_RUN) flow/slice/place.tcl > $$dir/place_ci.log 2>&1; then \
	    echo "check-ci-cases: $$name: FAIL, the checks passed a bad input"; exit 1; \
	  fi; \
	  case $$name in \
	    ci_unmatched_query) expect='$(CI_EXPECT_ci_unmatched_query)' ;; \
	    ci_missing_output_delay) expect='$(CI_EXPECT_ci_missing_output_delay)' ;; \
	  esac; \
	  if ! grep -E "$$expect" $$dir/place_ci.log; then \
	    echo "check-ci-cases: $$name: FAIL, stopped without '$$expect'"; tail -5 $$dir/place_ci.log; exit 1; \
	  fi; \
	  echo "check-ci-cases: $$name: stopped as expected"; \
	done
	@echo "check-ci-cases: PASS"

# Constraints and taps before routing
SIGNOFF_JOBS ?= 8
TOP_EARLY_INPUT = $(if $(wildcard $(TOP_DIR)/placed.def),$(TOP_DIR)/placed.def,$(TOP_DIR)/synth.v)

early-slice: place-slice
	@echo "early-slice: constraints and taps of raim_slice on $(SLICE_DIR)/placed.def"
	signoff run signoff/raim_slice.toml --early $(SLICE_DIR)/placed.def -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/raim_slice.early > $(SLICE_DIR)/early.log 2>&1 || { tail -20 $(SLICE_DIR)/early.log; false; }
	@python3 flow/common/early_verdict.py $(BUILD)/signoff/raim_slice.early/report.json

early-top: synth-top
	@echo "early-top: constraints and taps of raim_top on $(TOP_EARLY_INPUT)"
	signoff run signoff/raim_top.toml --early $(TOP_EARLY_INPUT) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/raim_top.early > $(TOP_DIR)/early.log 2>&1 || { tail -20 $(TOP_DIR)/early.log; false; }
	@python3 flow/common/early_verdict.py $(BUILD)/signoff/raim_top.early/report.json \
	  $(if $(wildcard $(TOP_DIR)/placed.def),,--netlist)

# Floorplan and scan of the placed levels
check-floorplan: place-slice
	@echo "check-floorplan: raim_slice from $(SLICE_DIR)/placed.def"
	@DESIGN=raim_slice BUILD_DIR=$(SLICE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(SLICE_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|ERROR|chain|check_floorplan)' $(SLICE_DIR)/check_floorplan.log; \
	  grep -q '^check_floorplan: raim_slice passed' $(SLICE_DIR)/check_floorplan.log && [ $$status -eq 0 ]
	@if [ -f $(TOP_DIR)/placed.def ]; then \
	  echo "check-floorplan: raim_top from $(TOP_DIR)/placed.def"; \
	  DESIGN=raim_top BUILD_DIR=$(TOP_DIR) SLICE_DIR=$(SLICE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(TOP_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|ERROR|chain|check_floorplan)' $(TOP_DIR)/check_floorplan.log; \
	  grep -q '^check_floorplan: raim_top passed' $(TOP_DIR)/check_floorplan.log && [ $$status -eq 0 ]; \
	else \
	  echo "check-floorplan: raim_top is not placed, not checked"; \
	fi

# Slice cell count at each accepted elastic buffer depth, from copies of the RTL
DEPTHS := 12 16 20 24
DEPTH_DIR := $(BUILD)/depths

synth-slice-depths:
	@for depth in $(DEPTHS); do \
	  dir=$(DEPTH_DIR)/depth_$$depth; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  for file in $(SLICE_RTL); do cp $$file $$dir/rtl/; done; \
	  sed -i -E "s/(SLICE_ELASTIC_DEPTH = )[0-9]+;/\1$$depth;/" $$dir/rtl/raim_code_pkg.sv; \
	  grep -q "SLICE_ELASTIC_DEPTH = $$depth;" $$dir/rtl/raim_code_pkg.sv || { echo "depth $$depth: package not changed"; exit 1; }; \
	  for file in $(SLICE_RTL); do echo rtl/$$(basename $$file); done > $$dir/slice.f; \
	  ( cd $$dir && DESIGN=raim_slice FILE_LIST=slice.f SDC_FILE=$(CURDIR)/constraints/raim_slice.func.sdc OUT_DIR=. \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(SYNTH) $(CURDIR)/$(SYNTH_SCRIPT) > synth.log 2>&1 ) \
	    || { tail -20 $$dir/synth.log; exit 1; }; \
	  echo "depth $$depth: $$(grep -E '^(cells|registers|area|worst slack)' $$dir/synth_results.txt | tr '\n' ' ')"; \
	done

# Checks of the project's own
include $(sort $(wildcard mk/*.mk))

# Layout pictures of the final levels for the documents
doc-images:
	$(call picture,$(TOP_DIR)/final.def,doc/images/raim_top_floorplan.png,0.2,$(SLICE_VIEW_LEF),0)
	$(call picture,$(TOP_DIR)/final.def,doc/images/raim_top_routed.png,0.4,$(SLICE_VIEW_LEF))
	$(call picture,$(SLICE_DIR)/final.def,doc/images/raim_slice_routed.png,0.2,)
	$(call picture,$(TOP_DIR)/final.def,doc/images/raim_top_clock_tree.png,0.4,$(SLICE_VIEW_LEF),1,PICTURE_CLOCKS=1)
	$(call picture,$(TOP_DIR)/final.def,doc/images/raim_top_congestion.png,0.25,$(SLICE_VIEW_LEF),0,PICTURE_CONGESTION=$(TOP_DIR)/reports/route_congestion.rpt)
	@rm -f doc/images/*_picture.log

# Every level to GDS, sign-off of each, then the project's own checks
# Each step runs whatever failed before it, and the summary lists the steps that failed. The slice's sign-off
# runs beside the top's layout, on cores of its own. The top's sign-off waits for it: its levels check needs the
# slice's finished run on the same GDS, and its power counts each slice copy with that run's power. Run beside
# the top's sign-off, the slice's run left levels failed and the top's power at 113.1 mW rather than about 257.
SIGNOFF_SLICE_JOBS ?= 6
OWN_CHECKS := check-physical-slice check-physical check-scan-slice check-scan-top check-reset-x \
  check-reset-x-slice-netlist check-reset-x-top-netlist \
  check-physical-cases check-sim-cases check-bench-seeds check-unit-cmd-framing check-unit-sram-wrapper

signoff:
	@failed=""; \
	step() { echo "=== $$*"; "$$@" || failed="$$failed [$$*]"; }; \
	step $(MAKE) gds-slice views-slice; \
	echo "=== signoff run signoff/raim_slice.toml -j $(SIGNOFF_SLICE_JOBS), beside the top's layout (log $(BUILD)/signoff_slice.log)"; \
	signoff run signoff/raim_slice.toml -j $(SIGNOFF_SLICE_JOBS) > $(BUILD)/signoff_slice.log 2>&1 & slice=$$!; \
	step $(MAKE) gds-top; \
	wait $$slice || failed="$$failed [signoff run signoff/raim_slice.toml]"; \
	echo "=== signoff run signoff/raim_slice.toml (its last lines)"; tail -30 $(BUILD)/signoff_slice.log; \
	step signoff run signoff/raim_top.toml -j $(SIGNOFF_JOBS); \
	for check in $(OWN_CHECKS); do step $(MAKE) $$check; done; \
	echo "failed steps:$${failed:- none}"; \
	[ -z "$$failed" ]

# Protocol models, outside CI
model:
	$(MAKE) -C model model variants

tool-versions:
	@$(TOOL_VERSIONS)

clean-slice:
	rm -rf $(SLICE_DIR)

clean-top:
	rm -rf $(TOP_DIR)
