# Physical checks of the routed levels

.PHONY: check-gray-slice check-gray check-clocks-slice check-clocks check-slvt-slice check-slvt \
        check-utilization-slice check-utilization check-scan-gates check-flat-timing check-flat-stand-in \
        check-physical-slice check-physical check-physical-cases

PHYS_DIR := $(BUILD)/phys_checks
PHYS_THREADS := 4
PHYS_SLICE_DIR ?= $(SLICE_DIR)
PHYS_TOP_DIR ?= $(TOP_DIR)
PHYS_PYTHON = $(or $(PYTHON_EXE),python3)
PHYS_ENV = SLICE_DIR=$(PHYS_SLICE_DIR) TOP_DIR=$(PHYS_TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PHYS_THREADS) BLOCK_LIBS=

# Run one check script in the layout tool and pass only on its PASS line
# $(1) script, $(2) design, $(3) log, $(4) more settings
phys_check_command = mkdir -p $(dir $(3)); \
	echo "$(notdir $(basename $(1))): $(2), log in $(3)"; \
	$(PHYS_ENV) DESIGN=$(2) CHECK_DIR=$(patsubst %/,%,$(dir $(3))) $(4) $(PNR_RUN) $(1) > $(3) 2>&1; status=$$?; \
	grep -v -E '^(read |generated-by|wrote |\[INFO|\[WARNING| )' $(3); \
	grep -q -E '^check_[a-z_]+: $(2)( [A-Za-z]+)* PASS$$' $(3) && [ $$status -eq 0 ]

define phys_check
	@$(call phys_check_command,$(1),$(2),$(3),$(4))
endef

# Gray pointer buses
check-gray-slice:
	$(call phys_check,scripts/check_gray_buses.tcl,raim_slice,$(PHYS_DIR)/raim_slice/gray_buses.log,)

check-gray:
	$(call phys_check,scripts/check_gray_buses.tcl,raim_top,$(PHYS_DIR)/raim_top/gray_buses.log,)

# Clock insertion and skew
check-clocks-slice:
	$(call phys_check,scripts/check_clock_trees.tcl,raim_slice,$(PHYS_DIR)/raim_slice/clock_trees.log,)

check-clocks:
	$(call phys_check,scripts/check_clock_trees.tcl,raim_top,$(PHYS_DIR)/raim_top/clock_trees.log,)

# Threshold mix, utilization and channels
check-slvt-slice:
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PHYS_PYTHON) scripts/check_cells.py slvt --slice-def $(PHYS_SLICE_DIR)/final.def

check-slvt:
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PHYS_PYTHON) scripts/check_cells.py slvt --slice-def $(PHYS_SLICE_DIR)/final.def \
	  --top-def $(PHYS_TOP_DIR)/final.def

check-utilization-slice:
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PHYS_PYTHON) scripts/check_cells.py utilization --slice-def $(PHYS_SLICE_DIR)/final.def

check-utilization:
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PHYS_PYTHON) scripts/check_cells.py utilization --slice-def $(PHYS_SLICE_DIR)/final.def \
	  --top-def $(PHYS_TOP_DIR)/final.def

# Flat timing of the top with every slice's netlist and parasitics, both modes
check-flat-timing:
	@failed=0; \
	for mode in func shift; do for corner in SS FF; do \
	  { $(call phys_check_command,scripts/check_flat_timing.tcl,raim_top,$(PHYS_DIR)/raim_top/flat_timing_$${mode}_$$corner.log,MODE=$$mode CORNER=$$corner); } \
	    || failed=1; \
	done; done; \
	[ $$failed -eq 0 ] || { echo "check-flat-timing: FAIL"; exit 1; }

# Flat loader on a stand-in top that holds one slice, under the slice's constraints
# The stand-in has no parasitics of its own, so the figures of port paths are not the slice's.
STAND_IN_DIR := $(PHYS_DIR)/stand_in
STAND_IN_ENV = TOP_NETLIST=$(STAND_IN_DIR)/stand_in.v TOP_MODULE=raim_stand_in TOP_SPEF=none SLICE_INSTANCES=u_slice_0 \
  CHECK_SDC_func=constraints/raim_slice.func.sdc CHECK_SDC_shift=constraints/raim_slice.shift.sdc FLAT_SDC_func=none

$(STAND_IN_DIR)/stand_in.v: $(PHYS_SLICE_DIR)/final.v scripts/slice_stand_in.py
	@mkdir -p $(dir $@)
	@$(PHYS_PYTHON) scripts/slice_stand_in.py $< $@

check-flat-stand-in: $(STAND_IN_DIR)/stand_in.v
	@failed=0; \
	for mode in func shift; do for corner in SS FF; do \
	  { $(call phys_check_command,scripts/check_flat_timing.tcl,raim_top,$(STAND_IN_DIR)/flat_timing_$${mode}_$$corner.log,MODE=$$mode CORNER=$$corner $(STAND_IN_ENV)); } \
	    || failed=1; \
	done; done; \
	[ $$failed -eq 0 ] || { echo "check-flat-stand-in: FAIL"; exit 1; }

# Slice scan clock gates against the slices' core clock pins, in shift mode at both corners
check-scan-gates:
	@failed=0; \
	for corner in SS FF; do \
	  { $(call phys_check_command,scripts/check_scan_gates.tcl,raim_top,$(PHYS_DIR)/raim_top/scan_gates_$$corner.log,CORNER=$$corner); } \
	    || failed=1; \
	done; \
	[ $$failed -eq 0 ] || { echo "check-scan-gates: FAIL"; exit 1; }

check-physical-slice: check-gray-slice check-clocks-slice check-slvt-slice check-utilization-slice

check-physical: check-gray check-clocks check-scan-gates check-slvt check-utilization check-flat-timing

# Bad inputs that each check must fail on, with the message expected
PHYS_CASE_DIR := $(PHYS_DIR)/cases
phys_comma := ,

# Run one check on a bad input and pass only when it fails with the message
# $(1) case name, $(2) expected line, $(3) command
define phys_case
	@mkdir -p $(PHYS_CASE_DIR)/$(1)
	@echo "check-physical-cases: $(1)"
	@if $(3) > $(PHYS_CASE_DIR)/$(1)/check.log 2>&1; then \
	  echo "check-physical-cases: $(1): FAIL, the check passed a bad input"; exit 1; \
	fi; \
	if ! grep -E '$(2)' $(PHYS_CASE_DIR)/$(1)/check.log; then \
	  echo "check-physical-cases: $(1): FAIL, failed without '$(2)'"; tail -5 $(PHYS_CASE_DIR)/$(1)/check.log; exit 1; \
	fi; \
	echo "check-physical-cases: $(1): failed as expected"
endef

phys_script = $(PHYS_ENV) DESIGN=$(2) CHECK_DIR=$(PHYS_CASE_DIR)/$(1) CHECK_CASE=tests/cases/$(1).tcl $(3) $(PNR_RUN)

# Copy the slice DEF through a sed case, and fail when the case changes nothing
define phys_def_copy
	@mkdir -p $(PHYS_CASE_DIR)/$(1)
	@sed -f tests/cases/$(1).sed $(PHYS_SLICE_DIR)/final.def > $(PHYS_CASE_DIR)/$(1)/final.def
	@! cmp -s $(PHYS_SLICE_DIR)/final.def $(PHYS_CASE_DIR)/$(1)/final.def \
	  || { echo "check-physical-cases: $(1): FAIL, the case changed nothing"; exit 1; }
endef

check-physical-cases: $(STAND_IN_DIR)/stand_in.v
	$(call phys_case,phys_gray_skewed_bit,^FAIL: 1 Gray buses out of bounds,\
	  $(call phys_script,phys_gray_skewed_bit,raim_slice,) scripts/check_gray_buses.tcl)
	$(call phys_case,phys_gray_lost_bus,^FAIL: 19 Gray buses found$(phys_comma) not 20,\
	  $(call phys_script,phys_gray_lost_bus,raim_slice,) scripts/check_gray_buses.tcl)
	$(call phys_case,phys_gray_missing_top,^ERROR: missing input $(PHYS_CASE_DIR)/phys_gray_missing_top/none/final.v,\
	  $(PHYS_ENV) DESIGN=raim_top TOP_DIR=$(PHYS_CASE_DIR)/phys_gray_missing_top/none CHECK_DIR=$(PHYS_CASE_DIR)/phys_gray_missing_top \
	  $(PNR_RUN) scripts/check_gray_buses.tcl)
	$(call phys_case,phys_clock_late_leaf,^rx_clk_2 .*FAIL skew over 80,\
	  $(call phys_script,phys_clock_late_leaf,raim_slice,) scripts/check_clock_trees.tcl)
	$(call phys_def_copy,phys_slvt_swapped)
	$(call phys_case,phys_slvt_swapped,^raim_slice .*FAIL over 32%,\
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PHYS_PYTHON) scripts/check_cells.py slvt --slice-def $(PHYS_CASE_DIR)/phys_slvt_swapped/final.def)
	$(call phys_def_copy,phys_utilization_rows)
	$(call phys_case,phys_utilization_rows,^slice utilization .*FAIL outside the band,\
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PHYS_PYTHON) scripts/check_cells.py utilization --slice-def $(PHYS_CASE_DIR)/phys_utilization_rows/final.def)
	$(call phys_case,phys_channels_wide,^channel u_slice_1 to u_slice_2: 10.048 um  FAIL,\
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PHYS_PYTHON) scripts/check_cells.py utilization --slice-def $(PHYS_SLICE_DIR)/final.def \
	  --top-def tests/cases/phys_channels_wide.def)
	$(call phys_case,phys_aspect_tall,^die .* aspect 2.50:1  FAIL outside 2.8 to 3.2,\
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PHYS_PYTHON) scripts/check_cells.py utilization --slice-def $(PHYS_SLICE_DIR)/final.def \
	  --top-def tests/cases/phys_aspect_tall.def)
	$(call phys_case,phys_flat_slow_cell,^FAIL: negative slack in func,\
	  $(call phys_script,phys_flat_slow_cell,raim_top,MODE=func $(STAND_IN_ENV)) scripts/check_flat_timing.tcl)
	$(call phys_case,phys_scan_gate_slow,^u_slice_2 .*FAIL,\
	  $(call phys_script,phys_scan_gate_slow,raim_top,CORNER=FF) scripts/check_scan_gates.tcl)
	@echo "check-physical-cases: PASS"
