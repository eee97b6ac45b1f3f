# Scampi-RAIM build

include tools/tools.mk

THREADS ?= 8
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

.PHONY: all synth-slice synth-top equiv-slice floorplan-slice pdn-slice place-slice views-slice \
        floorplan-top pdn-top place-top tool-versions clean-slice clean-top model

all: place-slice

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
	  $(EQCHECK_RUN) raim_slice rtl/slice.f $(SLICE_EQ_NETLIST) $(SLICE_DIR)/stages $(SLICE_EQ_DIR) \
	  core_clk "rx_clk[0]" "rx_clk[1]" "rx_clk[2]" "rx_clk[3]" "rx_clk[4]" tx_clk scan_clk)

# Slice layout stages
SLICE_STAGE_ENV = DESIGN=raim_slice BUILD_DIR=$(SLICE_DIR) NETLIST=$(SLICE_DIR)/synth.v \
  SDC_FILE=constraints/raim_slice.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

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

# Slice views for the top, one corner a session
views-slice: place-slice
	$(call stage,$(SLICE_DIR)/views.stamp,flow/common/views.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE_DIR)/placed.odb,\
	  $(SLICE_VIEW_LIB) $(SLICE_VIEW_LEF),\
	  for corner in SS TT FF; do \
	    $(SLICE_STAGE_ENV) CORNER=$$corner $(PNR_RUN) flow/common/views.tcl > $(SLICE_DIR)/views_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/views_$$corner.log; exit 1; }; \
	  done)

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
	$(call stage,$(TOP_DIR)/place.stamp,flow/top/place.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_DIR)/pdn.odb $(SLICE_VIEW_LIB),\
	  $(TOP_DIR)/placed.odb,\
	  $(TOP_STAGE_ENV) $(PNR_RUN) flow/top/place.tcl > $(TOP_DIR)/place.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/place.log; false; })

# Protocol models, outside CI
model:
	$(MAKE) -C model model variants

tool-versions:
	@$(TOOL_VERSIONS)

clean-slice:
	rm -rf $(SLICE_DIR)

clean-top:
	rm -rf $(TOP_DIR)
