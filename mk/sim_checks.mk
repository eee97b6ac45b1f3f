# Scan shift and four-state reset simulations, the command framing unit test, and bench runs beside sign-off's

.PHONY: check-scan-slice check-scan-top check-reset-x check-reset-x-slice-rtl check-reset-x-top-rtl \
        check-reset-x-slice-netlist check-reset-x-top-netlist check-sim-cases sim-cell-models check-bench-seeds \
        check-bench-case check-unit-cmd-framing check-unit-sram-wrapper

SIM_DIR := $(BUILD)/sim_checks
SIM_THREADS := 4
SIM_TB_DIR := tests/cases

# Cell models
# The kit models only its RVT cells. The LVT and SLVT cells have the same function, so their models are copies
# with the suffix changed, written outside the repository.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
RVT_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SIM_CELL_DIR := $(BUILD)/sim_checks/cells
OTHER_VT_MODELS := $(foreach vt,L SL,$(addprefix $(SIM_CELL_DIR)/$(vt)_,$(notdir $(RVT_MODELS))))
CELL_MODELS = $(RVT_MODELS) $(OTHER_VT_MODELS)
MACRO_MODELS := rtl/macro/fakeregfile_128x64.sv

$(SIM_CELL_DIR)/L_%: $(CELL_MODEL_DIR)/%
	@mkdir -p $(dir $@)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_CELL_DIR)/SL_%: $(CELL_MODEL_DIR)/%
	@mkdir -p $(dir $@)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

sim-cell-models: $(OTHER_VT_MODELS)

# Trace every chain of a netlist, then shift a pattern through all of them
# $(1) work folder, $(2) top module, $(3) netlists, the top's first, $(4) defines
define scan_check
	@dir=$(1); rm -rf $$dir; mkdir -p $$dir; \
	for netlist in $(3); do \
	  [ -f $$netlist ] || { echo "scan: FAIL, no netlist $$netlist"; exit 1; }; \
	done; \
	echo "scan: tracing the chains of $(2) in $(3)"; \
	python3 scripts/scan_chains.py $(3) --top $(2) --cells $(CELL_MODELS) $(MACRO_MODELS) \
	  --report $$dir/chains.txt --include $$dir/chains.svh > $$dir/chains.log 2>&1; status=$$?; \
	cat $$dir/chains.log; \
	[ $$status -eq 0 ] || { echo "scan: FAIL, the chains of $(2) are broken"; exit 1; }; \
	echo "scan: shifting through every chain of $(2), log in $$dir/shift.log"; \
	LIBRARIES="$(CELL_MODELS) $(MACRO_MODELS)" INCLUDES=$$dir DEFINES="$(4)" THREADS=$(SIM_THREADS) \
	  $(SIM_RUN) scan_shift_tb $$dir/shift.log $(SIM_TB_DIR)/scan_shift_tb.sv $(3); status=$$?; \
	grep -E '^scan shift' $$dir/shift.log; \
	[ $$status -eq 0 ] && grep -q '^scan shift: all [0-9]* chains passed' $$dir/shift.log \
	  || { echo "scan: FAIL, the shift through $(2) failed"; exit 1; }; \
	echo "scan: $(2) PASS"
endef

check-scan-slice: $(OTHER_VT_MODELS)
	$(call scan_check,$(SIM_DIR)/scan_slice,raim_slice,$(SLICE_DIR)/final.v,)

check-scan-top: $(OTHER_VT_MODELS)
	$(call scan_check,$(SIM_DIR)/scan_top,raim_top,$(TOP_DIR)/final.v $(SLICE_DIR)/final.v,SCAN_TOP)

# Run the reset testbench from unknown state and check the control outputs
# $(1) work folder, $(2) name, $(3) sources, $(4) defines
define reset_x_check
	@dir=$(1); rm -rf $$dir; mkdir -p $$dir; \
	for source in $(3); do \
	  [ -f $$source ] || { echo "reset x: FAIL, no source $$source"; exit 1; }; \
	done; \
	echo "reset x: $(2), log in $$dir/sim.log"; \
	LIBRARIES="$(CELL_MODELS) $(MACRO_MODELS)" DEFINES="$(4)" THREADS=$(SIM_THREADS) \
	  $(SIM_RUN) reset_x_tb $$dir/sim.log $(SIM_TB_DIR)/reset_x_tb.sv $(3); status=$$?; \
	grep -E '^reset x' $$dir/sim.log; \
	[ $$status -eq 0 ] && grep -q '^reset x: all [0-9]* sampled control outputs known' $$dir/sim.log \
	  || { echo "reset x: FAIL, $(2)"; exit 1; }; \
	echo "reset x: $(2) PASS"
endef

RESET_X_SLICE_SOURCES = $(SLICE_RTL)
RESET_X_TOP_SOURCES = $(TOP_RTL)
BENCH_CHIP = tb/raim_pkg.sv tb/buffer_chip_pkg.sv tb/buffer_chip.sv

check-reset-x: $(OTHER_VT_MODELS)
	$(call reset_x_check,$(SIM_DIR)/reset_slice_rtl,raim_slice RTL,$(RESET_X_SLICE_SOURCES),)
	$(call reset_x_check,$(SIM_DIR)/reset_top_rtl,raim_top RTL,$(BENCH_CHIP) $(RESET_X_TOP_SOURCES),RESET_X_TOP)

check-reset-x-slice-rtl: $(OTHER_VT_MODELS)
	$(call reset_x_check,$(SIM_DIR)/reset_slice_rtl,raim_slice RTL,$(RESET_X_SLICE_SOURCES),)

check-reset-x-top-rtl: $(OTHER_VT_MODELS)
	$(call reset_x_check,$(SIM_DIR)/reset_top_rtl,raim_top RTL,$(BENCH_CHIP) $(RESET_X_TOP_SOURCES),RESET_X_TOP)

check-reset-x-slice-netlist: $(OTHER_VT_MODELS)
	$(call reset_x_check,$(SIM_DIR)/reset_slice_synth,raim_slice synthesized,$(SLICE_DIR)/synth.v,)
	$(call reset_x_check,$(SIM_DIR)/reset_slice_final,raim_slice final,$(SLICE_DIR)/final.v,)

# The top's netlists hold the slices as instances of the slice's final netlist
check-reset-x-top-netlist: $(OTHER_VT_MODELS)
	$(call reset_x_check,$(SIM_DIR)/reset_top_synth,raim_top synthesized,$(BENCH_CHIP) $(TOP_DIR)/synth.v $(SLICE_DIR)/final.v,RESET_X_TOP)
	$(call reset_x_check,$(SIM_DIR)/reset_top_final,raim_top final,$(BENCH_CHIP) $(TOP_DIR)/final.v $(SLICE_DIR)/final.v,RESET_X_TOP)

# Bench runs outside sign-off
# Sign-off builds the bench in Verilator and runs each test once, at seed 1. These runs use the same
# simulator and options, so that a run left out of sign-off, such as the simulator's default seed, or a
# bench case on a changed design, behaves as sign-off's would.
BENCH_FILES := tb/raim_pkg.sv tb/buffer_chip_pkg.sv tb/buffer_chip.sv tb/raim_tb.sv
BENCH_PERIOD_NS := 0.8888
BENCH_SEEDS_TEST := lane_stop
# Reset and restart tests outside sign-off's twelve runs, run at both seeds
BENCH_RESET_TESTS := power_up_order core_reset_repeat core_in_tx_reset all_reset_partial_stop tx_reset_skew_long \
  tx_reset_lengths reset_write

# Build the bench
# $(1) work folder, $(2) design sources
define bench_build
	@mkdir -p $(1); \
	for source in $(2); do \
	  [ -f $$source ] || { echo "bench: FAIL, no source $$source"; exit 1; }; \
	done; \
	echo "bench: building in $(1)"; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module raim_tb --Mdir $(1)/obj -o bench -j $(SIM_THREADS) \
	  --output-groups $(SIM_THREADS) --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(addprefix -v ,$(RVT_MODELS)) \
	  $(2) $(MACRO_MODELS) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; echo "bench: FAIL, the bench did not build"; exit 1; }
endef

# Run one test of a built bench from the project's root; a pass ends on BENCH PASS with no failure
# $(1) work folder, $(2) log name, $(3) plusargs
define bench_run
	@echo "bench: $(3), log in $(1)/$(2).log"; \
	timeout 600 $(1)/obj/bench $(3) +period_ns=$(BENCH_PERIOD_NS) > $(1)/$(2).log 2>&1; status=$$?; \
	{ grep -E '^raim_tb' $(1)/$(2).log | tail -3; grep -E '^(BENCH|FIGURE)' $(1)/$(2).log; }; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/$(2).log && ! grep -q 'BENCH FAIL' $(1)/$(2).log \
	  || { echo "bench: FAIL, $(3)"; exit 1; }; \
	echo "bench: $(3) PASS"
endef

# The lane-stop run and the reset tests at the simulator's default seed and at sign-off's seed
check-bench-seeds:
	$(call bench_build,$(SIM_DIR)/bench,$(TOP_RTL))
	$(call bench_run,$(SIM_DIR)/bench,$(BENCH_SEEDS_TEST)_default_seed,+test=$(BENCH_SEEDS_TEST))
	$(call bench_run,$(SIM_DIR)/bench,$(BENCH_SEEDS_TEST)_seed_1,+verilator+seed+1 +test=$(BENCH_SEEDS_TEST))
	@for test in $(BENCH_RESET_TESTS); do \
	  for seed in default 1; do \
	    args="+test=$$test"; [ $$seed = default ] || args="+verilator+seed+$$seed $$args"; \
	    log=$(SIM_DIR)/bench/$${test}_seed_$$seed.log; \
	    timeout 600 $(SIM_DIR)/bench/obj/bench $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	    [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	      || { grep -E '^BENCH' $$log; echo "bench: FAIL, $$args"; exit 1; }; \
	    echo "bench: $$args PASS"; \
	  done; \
	done

# Unit test of the command framing, with the input buffers and write buffer that the top connects to it
# A pass ends on its PASS line with no FAIL line. The run takes about a second, so the time limit only
# stops a hang.
CMD_FRAMING_SOURCES = rtl/top/cmd_framing.sv rtl/top/write_buffer.sv rtl/common/skid_buffer.sv \
  rtl/common/sram_128x64.sv rtl/common/clock_gate.sv
CMD_FRAMING_TIME_LIMIT := 300

check-unit-cmd-framing:
	@dir=$(SIM_DIR)/unit_cmd_framing; rm -rf $$dir; mkdir -p $$dir; \
	for source in $(CMD_FRAMING_SOURCES) $(SIM_TB_DIR)/cmd_framing_tb.sv; do \
	  [ -f $$source ] || { echo "unit cmd_framing: FAIL, no source $$source"; exit 1; }; \
	done; \
	echo "unit cmd_framing: log in $$dir/sim.log"; \
	LIBRARIES="$(RVT_MODELS) $(MACRO_MODELS)" THREADS=$(SIM_THREADS) TIME_LIMIT=$(CMD_FRAMING_TIME_LIMIT) \
	  $(SIM_RUN) cmd_framing_tb $$dir/sim.log $(SIM_TB_DIR)/cmd_framing_tb.sv $(CMD_FRAMING_SOURCES); status=$$?; \
	grep -E '^cmd_framing_tb:' $$dir/sim.log; \
	[ $$status -eq 0 ] && grep -q '^cmd_framing_tb: PASS$$' $$dir/sim.log && ! grep -q 'FAIL' $$dir/sim.log \
	  || { echo "unit cmd_framing: FAIL"; exit 1; }; \
	echo "unit cmd_framing: PASS"

# Unit test of the SRAM wrapper's clock gates in functional, shift and capture modes
# A pass ends on its PASS line with no FAIL line.
SRAM_WRAPPER_SOURCES = rtl/common/sram_128x64.sv rtl/common/clock_gate.sv
SRAM_WRAPPER_TIME_LIMIT := 300

check-unit-sram-wrapper:
	@dir=$(SIM_DIR)/unit_sram_wrapper; rm -rf $$dir; mkdir -p $$dir; \
	for source in $(SRAM_WRAPPER_SOURCES) $(SIM_TB_DIR)/sram_wrapper_tb.sv; do \
	  [ -f $$source ] || { echo "unit sram_128x64: FAIL, no source $$source"; exit 1; }; \
	done; \
	echo "unit sram_128x64: log in $$dir/sim.log"; \
	LIBRARIES="$(RVT_MODELS) $(MACRO_MODELS)" THREADS=$(SIM_THREADS) TIME_LIMIT=$(SRAM_WRAPPER_TIME_LIMIT) \
	  $(SIM_RUN) sram_wrapper_tb $$dir/sim.log $(SIM_TB_DIR)/sram_wrapper_tb.sv $(SRAM_WRAPPER_SOURCES); status=$$?; \
	grep -E '^sram_wrapper_tb:' $$dir/sim.log; \
	[ $$status -eq 0 ] && grep -q '^sram_wrapper_tb: PASS$$' $$dir/sim.log && ! grep -q 'FAIL' $$dir/sim.log \
	  || { echo "unit sram_128x64: FAIL"; exit 1; }; \
	echo "unit sram_128x64: PASS"

# Bad inputs that each check must fail on, with the message expected
SCAN_CASES := scan_break_chain scan_stopped_clock
SCAN_EXPECT_scan_break_chain := ^FAIL: chain [0-9]+: broken after
SCAN_EXPECT_scan_stopped_clock := ^scan shift: chain [0-9]+: FAIL, .* [1-9][0-9]* unknown
RESET_X_CASES := reset_x_unreset_valid
RESET_X_FILE_reset_x_unreset_valid := rtl/top/read_return.sv
RESET_X_EXPECT_reset_x_unreset_valid := ^reset x: cache_rd_valid: FAIL, unknown
BENCH_CASES := read_pipeline_extra_cycle slice_scan_clock_stuck
BENCH_TEST_read_pipeline_extra_cycle := workload
BENCH_EXPECT_read_pipeline_extra_cycle := ^BENCH FAIL: read pipeline: line [0-9a-f]+ offered
BENCH_TEST_slice_scan_clock_stuck := ahb
BENCH_EXPECT_slice_scan_clock_stuck := ^BENCH FAIL: test mode: slices( [0-7])* 6( [0-7])* held their transmit lanes
UNIT_CASES := framing_waiting_seq_reused framing_read_sent_early framing_sent_kept_at_rewind framing_group_end_missed
UNIT_EXPECT_framing_waiting_seq_reused := ^cmd_framing_tb: FAIL at cycle [0-9]+: write command [0-9]+ sent while the read framed with that sequence number waits
UNIT_EXPECT_framing_read_sent_early := ^cmd_framing_tb: FAIL at cycle [0-9]+: rd_waiting_sent for read [0-9]+, sequence number [0-9]+, before its command was sent
UNIT_EXPECT_framing_sent_kept_at_rewind := ^cmd_framing_tb: FAIL at cycle [0-9]+: rd_waiting_sent for read [0-9]+, sequence number [0-9]+, whose COMMAND slot a transmit reset cut
UNIT_EXPECT_framing_group_end_missed := ^cmd_framing_tb: FAIL at cycle [0-9]+: COMMAND slot [0-9]+: sequence numbers [0-9]+ to [0-9]+, expected 1 to 8$$
SRAM_CASES := sram_gate_scan_en_dropped
SRAM_EXPECT_sram_gate_scan_en_dropped := ^sram_wrapper_tb: FAIL at cycle [0-9]+: shift: [1-9][0-9]* write clock pulses, expected 0

check-sim-cases: $(OTHER_VT_MODELS)
	@for name in $(SCAN_CASES); do \
	  dir=$(SIM_DIR)/cases/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  [ -f $(SLICE_DIR)/final.v ] || { echo "check-sim-cases: FAIL, no netlist $(SLICE_DIR)/final.v"; exit 1; }; \
	  sed -f $(SIM_TB_DIR)/$$name.sed $(SLICE_DIR)/final.v > $$dir/final.v; \
	  if cmp -s $(SLICE_DIR)/final.v $$dir/final.v; then \
	    echo "check-sim-cases: $$name: FAIL, the case changed nothing"; exit 1; \
	  fi; \
	  echo "check-sim-cases: $$name: running the scan check on a changed slice netlist"; \
	  if $(MAKE) --no-print-directory check-scan-slice SLICE_DIR=$$dir SIM_DIR=$$dir/run > $$dir/check.log 2>&1; then \
	    echo "check-sim-cases: $$name: FAIL, the scan check passed a bad netlist"; exit 1; \
	  fi; \
	  case $$name in \
	    scan_break_chain) expect='$(SCAN_EXPECT_scan_break_chain)' ;; \
	    scan_stopped_clock) expect='$(SCAN_EXPECT_scan_stopped_clock)' ;; \
	  esac; \
	  if ! grep -E "$$expect" $$dir/check.log; then \
	    echo "check-sim-cases: $$name: FAIL, failed without '$$expect'"; tail -5 $$dir/check.log; exit 1; \
	  fi; \
	  echo "check-sim-cases: $$name: failed as expected"; \
	done
	@for name in $(RESET_X_CASES); do \
	  dir=$(SIM_DIR)/cases/$$name; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  case $$name in \
	    reset_x_unreset_valid) file=$(RESET_X_FILE_reset_x_unreset_valid); expect='$(RESET_X_EXPECT_reset_x_unreset_valid)' ;; \
	  esac; \
	  sources=""; \
	  for source in $(TOP_RTL); do \
	    if [ $$source = $$file ]; then \
	      sed -f $(SIM_TB_DIR)/$$name.sed $$source > $$dir/rtl/$$(basename $$source); \
	      if cmp -s $$source $$dir/rtl/$$(basename $$source); then \
	        echo "check-sim-cases: $$name: FAIL, the case changed nothing"; exit 1; \
	      fi; \
	      sources="$$sources $$dir/rtl/$$(basename $$source)"; \
	    else \
	      sources="$$sources $$source"; \
	    fi; \
	  done; \
	  echo "check-sim-cases: $$name: running the reset check on changed top RTL"; \
	  if $(MAKE) --no-print-directory check-reset-x-top-rtl SIM_DIR=$$dir/run \
	    RESET_X_TOP_SOURCES="$$sources" > $$dir/check.log 2>&1; then \
	    echo "check-sim-cases: $$name: FAIL, the reset check passed a bad design"; exit 1; \
	  fi; \
	  if ! grep -E "$$expect" $$dir/check.log; then \
	    echo "check-sim-cases: $$name: FAIL, failed without '$$expect'"; tail -5 $$dir/check.log; exit 1; \
	  fi; \
	  echo "check-sim-cases: $$name: failed as expected"; \
	done
	@for name in $(BENCH_CASES); do \
	  dir=$(SIM_DIR)/cases/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  case $$name in \
	    read_pipeline_extra_cycle) test='$(BENCH_TEST_read_pipeline_extra_cycle)'; \
	      expect='$(BENCH_EXPECT_read_pipeline_extra_cycle)' ;; \
	    slice_scan_clock_stuck) test='$(BENCH_TEST_slice_scan_clock_stuck)'; \
	      expect='$(BENCH_EXPECT_slice_scan_clock_stuck)' ;; \
	  esac; \
	  cp -r rtl $$dir/rtl; \
	  ( cd $$dir && patch -s -p1 < $(CURDIR)/$(SIM_TB_DIR)/$$name.patch ) \
	    || { echo "check-sim-cases: $$name: FAIL, the patch does not apply"; exit 1; }; \
	  if diff -rq rtl $$dir/rtl > /dev/null; then \
	    echo "check-sim-cases: $$name: FAIL, the case changed nothing"; exit 1; \
	  fi; \
	  sources=""; \
	  for source in $(TOP_RTL); do sources="$$sources $$dir/$$source"; done; \
	  echo "check-sim-cases: $$name: running test=$$test of the bench on changed RTL"; \
	  if $(MAKE) --no-print-directory check-bench-case SIM_DIR=$$dir/run BENCH_CASE_SOURCES="$$sources" \
	    BENCH_CASE_TEST=$$test > $$dir/check.log 2>&1; then \
	    echo "check-sim-cases: $$name: FAIL, the bench passed a bad design"; exit 1; \
	  fi; \
	  if ! grep -E "$$expect" $$dir/check.log; then \
	    echo "check-sim-cases: $$name: FAIL, failed without '$$expect'"; tail -5 $$dir/check.log; exit 1; \
	  fi; \
	  echo "check-sim-cases: $$name: failed as expected"; \
	done
	@for name in $(UNIT_CASES); do \
	  dir=$(SIM_DIR)/cases/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  case $$name in \
	    framing_waiting_seq_reused) expect='$(UNIT_EXPECT_framing_waiting_seq_reused)' ;; \
	    framing_read_sent_early) expect='$(UNIT_EXPECT_framing_read_sent_early)' ;; \
	    framing_sent_kept_at_rewind) expect='$(UNIT_EXPECT_framing_sent_kept_at_rewind)' ;; \
	    framing_group_end_missed) expect='$(UNIT_EXPECT_framing_group_end_missed)' ;; \
	  esac; \
	  cp -r rtl $$dir/rtl; \
	  ( cd $$dir && patch -s -p1 < $(CURDIR)/$(SIM_TB_DIR)/$$name.patch ) \
	    || { echo "check-sim-cases: $$name: FAIL, the patch does not apply"; exit 1; }; \
	  if diff -rq rtl $$dir/rtl > /dev/null; then \
	    echo "check-sim-cases: $$name: FAIL, the case changed nothing"; exit 1; \
	  fi; \
	  sources=""; \
	  for source in $(CMD_FRAMING_SOURCES); do sources="$$sources $$dir/$$source"; done; \
	  echo "check-sim-cases: $$name: running the command framing unit test on changed RTL"; \
	  if $(MAKE) --no-print-directory check-unit-cmd-framing SIM_DIR=$$dir/run CMD_FRAMING_SOURCES="$$sources" \
	    > $$dir/check.log 2>&1; then \
	    echo "check-sim-cases: $$name: FAIL, the unit test passed a bad design"; exit 1; \
	  fi; \
	  if ! grep -E "$$expect" $$dir/check.log; then \
	    echo "check-sim-cases: $$name: FAIL, failed without '$$expect'"; tail -5 $$dir/check.log; exit 1; \
	  fi; \
	  echo "check-sim-cases: $$name: failed as expected"; \
	done
	@for name in $(SRAM_CASES); do \
	  dir=$(SIM_DIR)/cases/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  case $$name in \
	    sram_gate_scan_en_dropped) expect='$(SRAM_EXPECT_sram_gate_scan_en_dropped)' ;; \
	  esac; \
	  cp -r rtl $$dir/rtl; \
	  ( cd $$dir && patch -s -p1 < $(CURDIR)/$(SIM_TB_DIR)/$$name.patch ) \
	    || { echo "check-sim-cases: $$name: FAIL, the patch does not apply"; exit 1; }; \
	  if diff -rq rtl $$dir/rtl > /dev/null; then \
	    echo "check-sim-cases: $$name: FAIL, the case changed nothing"; exit 1; \
	  fi; \
	  sources=""; \
	  for source in $(SRAM_WRAPPER_SOURCES); do sources="$$sources $$dir/$$source"; done; \
	  echo "check-sim-cases: $$name: running the SRAM wrapper unit test on changed RTL"; \
	  if $(MAKE) --no-print-directory check-unit-sram-wrapper SIM_DIR=$$dir/run SRAM_WRAPPER_SOURCES="$$sources" \
	    > $$dir/check.log 2>&1; then \
	    echo "check-sim-cases: $$name: FAIL, the unit test passed a bad design"; exit 1; \
	  fi; \
	  if ! grep -E "$$expect" $$dir/check.log; then \
	    echo "check-sim-cases: $$name: FAIL, failed without '$$expect'"; tail -5 $$dir/check.log; exit 1; \
	  fi; \
	  echo "check-sim-cases: $$name: failed as expected"; \
	done
	@echo "check-sim-cases: PASS"

# One bench test on the sources of a case, at sign-off's seed
check-bench-case:
	$(call bench_build,$(SIM_DIR)/bench,$(BENCH_CASE_SOURCES))
	$(call bench_run,$(SIM_DIR)/bench,$(BENCH_CASE_TEST),+verilator+seed+1 +test=$(BENCH_CASE_TEST))
