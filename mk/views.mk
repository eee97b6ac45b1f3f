# Hand-off views of both levels

.PHONY: views check-views check-views-cases check-views-pg-slice check-views-pg-top

VIEWS_DIR := $(BUILD)/views
VIEWS_THREADS := 4
VIEW_LEVELS := raim_slice raim_top
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_SOURCE_raim_slice := $(SLICE_DIR)
VIEW_SOURCE_raim_top := $(TOP_DIR)
VIEW_LAYER_raim_slice := M6
VIEW_LAYER_raim_top := M7
VIEW_SCRIPTS := flow/common/setup.tcl flow/common/scan.tcl flow/common/checks.tcl

# Hardened blocks whose views of the same mode and corner a level's timing views read
VIEW_BLOCKS_raim_top := raim_slice

view_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(VIEWS_THREADS) DESIGN=$(1) BUILD_DIR=$(VIEW_SOURCE_$(1)) \
  SDC_FILE=constraints/$(1).func.sdc TOP_LAYER=$(VIEW_LAYER_$(1)) VIEW_STAGE=final
view_block_libs = $(foreach block,$(VIEW_BLOCKS_$(1)),$(VIEWS_DIR)/$(block)/$(block)_$(2)_$(3).lib)

# Run one view session and show its result lines
# $(1) log, $(2) command
define view_session
	@mkdir -p $(dir $(1))
	@echo "views: writing $@"
	@$(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
	@grep '^views:' $(1)
endef

# Views of a level that do not depend on the mode
# $(1) level
define level_views
$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEW_SOURCE_$(1))/final.gds
	@mkdir -p $$(dir $$@)
	@cp $$< $$@
	@echo "views: $$@ copied from $$<"

$(VIEWS_DIR)/$(1)/$(1).lef: $(VIEW_SOURCE_$(1))/final.odb flow/views/abstract.tcl $(VIEW_SCRIPTS)
	$$(call view_session,$(VIEWS_DIR)/$(1)/logs/$(1)_lef.log,\
	  $(call view_env,$(1)) VIEW_LEF=$$@ $(PNR_RUN) flow/views/abstract.tcl)

$(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_pg.v &: $(VIEW_SOURCE_$(1))/final.odb flow/views/netlist.tcl $(VIEW_SCRIPTS)
	$$(call view_session,$(VIEWS_DIR)/$(1)/logs/$(1)_netlist.log,\
	  $(call view_env,$(1)) VIEW_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v $(PNR_RUN) flow/views/netlist.tcl)
endef

# Parasitics of a level at one corner
# $(1) level, $(2) corner
define corner_views
$(VIEWS_DIR)/$(1)/$(1)_$(2).spef: $(VIEW_SOURCE_$(1))/final.odb flow/views/parasitics.tcl $(VIEW_SCRIPTS)
	$$(call view_session,$(VIEWS_DIR)/$(1)/logs/$(1)_$(2)_spef.log,\
	  $(call view_env,$(1)) CORNER=$(2) VIEW_SPEF=$$@ $(PNR_RUN) flow/views/parasitics.tcl)
endef

# Liberty and constraints of a level in one mode at one corner, from that corner's parasitics
# $(1) level, $(2) mode, $(3) corner
define mode_views
VIEW_INPUTS_$(1)_$(2)_$(3) := $(VIEW_SOURCE_$(1))/final.odb $(VIEWS_DIR)/$(1)/$(1)_$(3).spef \
  $(call view_block_libs,$(1),$(2),$(3)) constraints/$(1).$(2).sdc constraints/$(1).common.sdc $(VIEW_SCRIPTS)

$(VIEWS_DIR)/$(1)/$(1)_$(2)_$(3).lib: $$(VIEW_INPUTS_$(1)_$(2)_$(3)) flow/views/liberty.tcl
	$$(call view_session,$(VIEWS_DIR)/$(1)/logs/$(1)_$(2)_$(3)_lib.log,\
	  $(call view_env,$(1)) MODE=$(2) CORNER=$(3) VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(3).spef VIEW_LIB=$$@ \
	  BLOCK_LIBS="$(call view_block_libs,$(1),$(2),$(3))" $(PNR_RUN) flow/views/liberty.tcl)

$(VIEWS_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $$(VIEW_INPUTS_$(1)_$(2)_$(3)) flow/views/constraints.tcl
	$$(call view_session,$(VIEWS_DIR)/$(1)/logs/$(1)_$(2)_$(3)_sdc.log,\
	  $(call view_env,$(1)) MODE=$(2) CORNER=$(3) VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(3).spef VIEW_SDC=$$@ \
	  BLOCK_LIBS="$(call view_block_libs,$(1),$(2),$(3))" $(PNR_RUN) flow/views/constraints.tcl)
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(level),$(corner)))))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call mode_views,$(level),$(mode),$(corner))))))

VIEW_FILES := $(foreach level,$(VIEW_LEVELS),\
  $(addprefix $(VIEWS_DIR)/$(level)/$(level),.gds .lef .v _pg.v \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).lib _$(mode)_$(corner).sdc))))

# Every view of both levels from the routed and extracted databases, with a list of their checksums
views: gds-top $(VIEW_FILES)
	@cd $(VIEWS_DIR) && sha256sum $(patsubst $(VIEWS_DIR)/%,%,$(VIEW_FILES)) > SHA256SUMS
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR), checksums in $(VIEWS_DIR)/SHA256SUMS"

# Checks of the views
# Logs and cases are written under build/, so that VIEWS_DIR, SLICE_DIR and TOP_DIR can name the views and layouts
# of another build, which are then only read. VIEW_REMAKE=0 checks the views as they stand instead of remaking them.
VIEW_CHECK_DIR := $(BUILD)/views/checks
VIEW_REMAKE := 1
VIEW_PYTHON = $(or $(PYTHON_EXE),python3)
view_check_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(VIEWS_THREADS) DESIGN=$(1) CHECK_DIR=$(VIEW_CHECK_DIR)/$(1)
view_remade = $(if $(filter 1,$(VIEW_REMAKE)),$(1))

# Supply netlist of a level against its layout
# $(1) level, $(2) supply netlist
view_pg_check = $(VIEW_PYTHON) scripts/check_views_pg.py $(1) $(or $(2),$(VIEWS_DIR)/$(1)/$(1)_pg.v) $(VIEW_SOURCE_$(1))/final.def

# Run one check and pass only on its PASS line
# $(1) log, $(2) command, $(3) PASS line
define view_check_command
mkdir -p $(dir $(1)); \
	$(2) > $(1) 2>&1; status=$$?; \
	grep -E '^(FAIL|ERROR|lef:|liberty:|constraints:|pg:|  )' $(1); \
	grep -q -x "$(strip $(3))" $(1) && [ $$status -eq 0 ] || { echo "$(strip $(3)): not reached, log in $(1)"; false; }
endef

check-views: $(call view_remade,$(VIEW_FILES))
	@failed=0; \
	for level in $(VIEW_LEVELS); do \
	  echo "check-views: $$level LEF against GDS"; \
	  { $(call view_check_command,$(VIEW_CHECK_DIR)/$$level/lef.log,\
	    PLATFORM_DIR=$(PLATFORM_DIR) $(VIEW_PYTHON) scripts/check_views_lef.py $(VIEWS_DIR)/$$level/$$level.lef \
	    $(VIEWS_DIR)/$$level/$$level.gds,check_views_lef: $$level PASS); } || failed=1; \
	  echo "check-views: $$level supply netlist against the layout"; \
	  case $$level in $(foreach level,$(VIEW_LEVELS),$(level)$(rparen) command="$(call view_pg_check,$(level))" ;;) esac; \
	  { $(call view_check_command,$(VIEW_CHECK_DIR)/$$level/pg.log,$$command,check_views_pg: $$level PASS); } || failed=1; \
	  for mode in $(VIEW_MODES); do \
	    echo "check-views: $$level Liberty in $$mode mode"; \
	    { $(call view_check_command,$(VIEW_CHECK_DIR)/$$level/liberty_$$mode.log,\
	      $(call view_check_env,$$level) MODE=$$mode VIEW_DIR=$(VIEWS_DIR)/$$level $(PNR_RUN) scripts/check_views_liberty.tcl,\
	      check_views_liberty: $$level $$mode PASS); } || failed=1; \
	    for corner in $(VIEW_CORNERS); do \
	      blocks=""; \
	      [ $$level = raim_top ] && blocks=$(VIEWS_DIR)/raim_slice/raim_slice_$${mode}_$$corner.lib; \
	      echo "check-views: $$level netlist, parasitics and constraints in $$mode mode at $$corner"; \
	      { $(call view_check_command,$(VIEW_CHECK_DIR)/$$level/constraints_$${mode}_$$corner.log,\
	        $(call view_check_env,$$level) MODE=$$mode CORNER=$$corner VIEW_DIR=$(VIEWS_DIR)/$$level VIEW_BLOCK_LIBS="$$blocks" \
	        $(PNR_RUN) scripts/check_views_constraints.tcl,check_views_constraints: $$level $$mode $$corner PASS); } || failed=1; \
	    done; \
	  done; \
	done; \
	[ $$failed -eq 0 ] && echo "check-views: PASS" || { echo "check-views: FAIL"; exit 1; }

# Supply netlist check of one level alone, on the views as they stand
check-views-pg-slice check-views-pg-top: check-views-pg-%:
	@echo "check-views: raim_$* supply netlist against the layout"
	@$(call view_check_command,$(VIEW_CHECK_DIR)/raim_$*/pg.log,$(call view_pg_check,raim_$*),check_views_pg: raim_$* PASS)
	@echo "check-views-pg-$*: PASS"

# Bad views that each check must fail on, each a sed script on a copy of one slice view, with the message expected
VIEW_CASE_DIR := $(BUILD)/views/cases
rparen := )
VIEW_SLICE := $(VIEWS_DIR)/raim_slice/raim_slice
VIEW_CASES := views_lef_renamed_pin views_lef_open_layer views_liberty_lost_arc views_netlist_renamed_port views_spef_lost_net views_sdc_renamed_port \
  views_pg_swapped_supply
VIEW_CASE_FILE_views_lef_renamed_pin := .lef
VIEW_CASE_FILE_views_lef_open_layer := .lef
VIEW_CASE_FILE_views_liberty_lost_arc := _func_FF.lib
VIEW_CASE_FILE_views_netlist_renamed_port := .v
VIEW_CASE_FILE_views_spef_lost_net := _SS.spef
VIEW_CASE_FILE_views_sdc_renamed_port := _func_SS.sdc
VIEW_CASE_FILE_views_pg_swapped_supply := _pg.v
VIEW_CASE_EXPECT_views_lef_renamed_pin := ^FAIL: GDS label scan_en has no LEF pin
VIEW_CASE_EXPECT_views_lef_open_layer := ^FAIL: M4: [0-9]+ shapes of the layout lie outside the
VIEW_CASE_EXPECT_views_liberty_lost_arc := ^FAIL: FF has [0-9]+ max clock tree path arcs, SS has [0-9]+
VIEW_CASE_EXPECT_views_netlist_renamed_port := ^FAIL: abstract pin scan_en is not a port of the netlist
VIEW_CASE_EXPECT_views_spef_lost_net := ^FAIL: [0-9]+ drivers without parasitics at SS
VIEW_CASE_EXPECT_views_sdc_renamed_port := ^FAIL: constraint matches nothing: get_ports scan_enable
VIEW_CASE_EXPECT_views_pg_swapped_supply := ^FAIL: u_tx_clock_mux.u_select pin VDD is on VSS in the netlist, the layout ties it to VDD

check-views-cases: $(call view_remade,$(filter $(VIEWS_DIR)/raim_slice/%,$(VIEW_FILES)))
	@for name in $(VIEW_CASES); do \
	  dir=$(VIEW_CASE_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  for file in $(abspath $(filter $(VIEWS_DIR)/raim_slice/%,$(VIEW_FILES))); do ln -s $$file $$dir/; done; \
	  case $$name in \
	    $(foreach case,$(VIEW_CASES),$(case)$(rparen) suffix=$(VIEW_CASE_FILE_$(case)); expect='$(VIEW_CASE_EXPECT_$(case))' ;;) \
	  esac; \
	  file=raim_slice$$suffix; rm $$dir/$$file; \
	  sed -f tests/cases/$$name.sed $(VIEW_SLICE)$$suffix > $$dir/$$file; \
	  if cmp -s $(VIEW_SLICE)$$suffix $$dir/$$file; then \
	    echo "check-views-cases: $$name: FAIL, the case changed nothing"; exit 1; \
	  fi; \
	  echo "check-views-cases: $$name: checking a changed $$file"; \
	  env="$(call view_check_env,raim_slice) CHECK_DIR=$$dir VIEW_DIR=$$dir"; \
	  case $$name in \
	    views_lef_*) command="env PLATFORM_DIR=$(PLATFORM_DIR) $(VIEW_PYTHON) scripts/check_views_lef.py $$dir/raim_slice.lef $$dir/raim_slice.gds" ;; \
	    views_liberty_lost_arc) command="env $$env MODE=func $(PNR_RUN) scripts/check_views_liberty.tcl" ;; \
	    views_pg_*) command="$(call view_pg_check,raim_slice,$$dir/raim_slice_pg.v)" ;; \
	    *) command="env $$env MODE=func CORNER=SS $(PNR_RUN) scripts/check_views_constraints.tcl" ;; \
	  esac; \
	  if $$command > $$dir/check.log 2>&1; then \
	    echo "check-views-cases: $$name: FAIL, the check passed a bad view"; exit 1; \
	  fi; \
	  if ! grep -E "$$expect" $$dir/check.log; then \
	    echo "check-views-cases: $$name: FAIL, failed without '$$expect'"; tail -5 $$dir/check.log; exit 1; \
	  fi; \
	  echo "check-views-cases: $$name: failed as expected"; \
	done
	@echo "check-views-cases: PASS"
