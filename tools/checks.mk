# LAYOUT CHECKS
# Flat timing across both levels, clock trees and utilization, and the SLVT
# share. They read the routed levels and the sign-off run's netlists and
# parasitics by default. CHECK_STAGE=placed reads the detailed placement
# instead, with parasitics estimated from it and ideal clocks for the timing.
CHECKS_DIR ?= $(BUILD)/checks
CHECK_STAGE ?= final
CHECK_OUT ?= $(CHECKS_DIR)/$(CHECK_STAGE)
CHECK_MODES ?= func shift
CHECK_CORNERS ?= slow fast
CHECK_UNANNOTATED ?= 10
CHECK_PLACED_STAGE ?= 4_place_detail
CHECK_SLVT_LIMIT ?= 0.28
CHECK_SLICE_VIEWS ?= $(BUILD)/rop_slice/views
CHECK_FUNC_EXTRA_SDC ?=
# A grade's functional constraints stand in a folder of their own
CHECK_FUNC_SDC_DIR ?= constraints$(if $(GRADE),/grade$(GRADE))

ifeq ($(CHECK_STAGE),placed)
CHECK_PLACED := $(CHECKS_DIR)/placed/inputs
CHECK_SLICE_NETLIST ?= $(CHECK_PLACED)/rop_slice/rop_slice.v
CHECK_TOP_NETLIST ?= $(CHECK_PLACED)/rop_top/rop_top.v
CHECK_SLICE_DEF ?= $(CHECK_PLACED)/rop_slice/rop_slice.def
CHECK_TOP_DEF ?= $(CHECK_PLACED)/rop_top/rop_top.def
CHECK_SLICE_PARASITICS ?= $(CHECK_PLACED)/rop_slice
CHECK_TOP_PARASITICS ?= $(CHECK_PLACED)/rop_top
CHECK_CLOCKS ?= ideal
CHECK_INPUTS := placed-inputs
# the placed inputs are named by corner
check_spef = $(1)
else
CHECK_SLICE_NETLIST ?= build/signoff/rop_slice$(DESIGN_SUFFIX)/layout/final.v
CHECK_TOP_NETLIST ?= build/signoff/rop_top$(DESIGN_SUFFIX)/layout/final.v
CHECK_SLICE_DEF ?= $(BUILD)/rop_slice/pnr/6_final.def
CHECK_TOP_DEF ?= $(BUILD)/rop_top/pnr/6_final.def
CHECK_SLICE_PARASITICS ?= build/signoff/rop_slice$(DESIGN_SUFFIX)/parasitics
CHECK_TOP_PARASITICS ?= build/signoff/rop_top$(DESIGN_SUFFIX)/parasitics
CHECK_CLOCKS ?= propagated
CHECK_INPUTS =
# the sign-off run names its parasitics by the kit's corner: SS, TT, FF
check_spef = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
endif

# PLACED INPUTS
# Each level's netlist, DEF and estimated parasitics, written afresh from its
# detailed placement before every check on that stage, one corner a session
.PHONY: placed-inputs
placed-inputs: THREADS := 4
placed-inputs:
	@$(foreach level,rop_slice rop_top,$(foreach corner,$(CHECK_CORNERS),\
	  mkdir -p $(CHECK_PLACED)/$(level); \
	  ( $(call layout_script,scripts/placed_parasitics.tcl,$(CHECK_PLACED)/$(level)/$(corner).log,\
	    LEVEL=$(level) CORNER=$(corner) ODB=$(BUILD)/$(level)/pnr/$(CHECK_PLACED_STAGE).odb \
	    SPEF=$(CHECK_PLACED)/$(level)/$(corner).spef SLICE_VIEWS=$(CHECK_SLICE_VIEWS) \
	    $(if $(filter $(corner),$(firstword $(CHECK_CORNERS))),NETLIST=$(CHECK_PLACED)/$(level)/$(level).v DEF=$(CHECK_PLACED)/$(level)/$(level).def)) ) > /dev/null \
	  || { tail -n 5 $(CHECK_PLACED)/$(level)/$(corner).log; exit 1; };))
	@echo "placed inputs: $(CHECK_PLACED_STAGE) at $(CHECK_CORNERS)"

# FLAT TIMING
# One session for each mode and corner; a session that cannot run fails
check_flat_timing_variables = MODE=$(1) CORNER=$(2) CLOCKS=$(CHECK_CLOCKS) \
	TOP_NETLIST=$(CHECK_TOP_NETLIST) SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	TOP_SPEF=$(CHECK_TOP_PARASITICS)/$(call check_spef,$(2)).spef SLICE_SPEF=$(CHECK_SLICE_PARASITICS)/$(call check_spef,$(2)).spef \
	UNANNOTATED_LIMIT=$(CHECK_UNANNOTATED) REPORTS=$(CHECK_OUT)/flat_timing/$(1)_$(2) \
	FUNC_EXTRA_SDC=$(CHECK_FUNC_EXTRA_SDC) FUNC_SDC_DIR=$(CHECK_FUNC_SDC_DIR)

.PHONY: flat-timing
flat-timing: THREADS := 4
flat-timing: $(CHECK_INPUTS)
	@rm -rf $(CHECK_OUT)/flat_timing
	@failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	  echo "flat timing: $(mode) $(corner)"; \
	  mkdir -p $(CHECK_OUT)/flat_timing/$(mode)_$(corner); \
	  ( $(call layout_script,scripts/flat_timing.tcl,$(CHECK_OUT)/flat_timing/$(mode)_$(corner)/flat_timing.log,$(call check_flat_timing_variables,$(mode),$(corner))) ) \
	    > $(CHECK_OUT)/flat_timing/$(mode)_$(corner)/messages.txt || failed=1; \
	  test -s $(CHECK_OUT)/flat_timing/$(mode)_$(corner)/summary.txt \
	    || { grep -h '^Error' $(CHECK_OUT)/flat_timing/$(mode)_$(corner)/messages.txt || true; \
	         echo "FAIL flat $(mode) $(corner) did not run, see $(CHECK_OUT)/flat_timing/$(mode)_$(corner)/flat_timing.log" \
	           > $(CHECK_OUT)/flat_timing/$(mode)_$(corner)/summary.txt; };)) \
	cat $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_OUT)/flat_timing/$(mode)_$(corner)/summary.txt)) \
	  | tee $(CHECK_OUT)/flat_timing.txt; \
	exit $$failed

# CLOCK TREES AND UTILIZATION
# Each level alone, the top with the slice's views, then both levels flat.
# Clocks are propagated here at every stage.
check_clock_report_variables = SCOPE=$(1) CORNER=$(2) AREA=$(if $(filter $(2),$(firstword $(CHECK_CORNERS))),1,0) \
	$(if $(filter flat,$(1)),TOP_NETLIST=$(CHECK_TOP_NETLIST) SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	  TOP_SPEF=$(CHECK_TOP_PARASITICS)/$(call check_spef,$(2)).spef SLICE_SPEF=$(CHECK_SLICE_PARASITICS)/$(call check_spef,$(2)).spef,\
	  DEF=$(if $(filter rop_top,$(1)),$(CHECK_TOP_DEF),$(CHECK_SLICE_DEF)) \
	  SPEF=$(if $(filter rop_top,$(1)),$(CHECK_TOP_PARASITICS),$(CHECK_SLICE_PARASITICS))/$(call check_spef,$(2)).spef SLICE_VIEWS=$(CHECK_SLICE_VIEWS)) \
	UNANNOTATED_LIMIT=$(CHECK_UNANNOTATED) REPORTS=$(CHECK_OUT)/clock_report/$(1)_$(2) FUNC_SDC_DIR=$(CHECK_FUNC_SDC_DIR)

.PHONY: clock-report
clock-report: THREADS := 4
clock-report: $(CHECK_INPUTS)
	@rm -rf $(CHECK_OUT)/clock_report
	@failed=0; \
	$(foreach scope,rop_slice rop_top flat,$(foreach corner,$(CHECK_CORNERS),\
	  echo "clock report: $(scope) $(corner)"; \
	  mkdir -p $(CHECK_OUT)/clock_report/$(scope)_$(corner); \
	  ( $(call layout_script,scripts/clock_report.tcl,$(CHECK_OUT)/clock_report/$(scope)_$(corner)/clock_report.log,$(call check_clock_report_variables,$(scope),$(corner))) ) \
	    > $(CHECK_OUT)/clock_report/$(scope)_$(corner)/messages.txt || failed=1; \
	  test -s $(CHECK_OUT)/clock_report/$(scope)_$(corner)/summary.txt \
	    || { grep -h '^Error' $(CHECK_OUT)/clock_report/$(scope)_$(corner)/messages.txt || true; \
	         echo "FAIL clock $(scope) $(corner) did not run, see $(CHECK_OUT)/clock_report/$(scope)_$(corner)/clock_report.log" \
	           > $(CHECK_OUT)/clock_report/$(scope)_$(corner)/summary.txt; };)) \
	cat $(foreach scope,rop_slice rop_top flat,$(foreach corner,$(CHECK_CORNERS),$(CHECK_OUT)/clock_report/$(scope)_$(corner)/summary.txt)) \
	  | tee $(CHECK_OUT)/clock_report.txt; \
	exit $$failed

# SLVT SHARE
.PHONY: slvt-share
slvt-share:
	@mkdir -p $(CHECK_OUT)
	@python3 scripts/slvt_share.py --platform $(PLATFORM_DIR) --limit $(CHECK_SLVT_LIMIT) --output $(CHECK_OUT)/slvt_share.txt \
	  rop_slice=$(CHECK_SLICE_DEF) rop_top=$(CHECK_TOP_DEF)

.PHONY: layout-checks
layout-checks: flat-timing clock-report slvt-share

# BAD INPUTS
# Each check must fail on a small bad input, on the placed stage otherwise
# $(call check_expect_failure,TARGET,VARIABLES)
check_expect_failure = if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(1) CHECK_STAGE=placed CHECK_MODES=func CHECK_CORNERS=slow \
	  CHECK_OUT=$(CHECKS_DIR)/bad/$(1) $(2) > $(CHECKS_DIR)/bad/$(1).txt 2>&1; then \
	  echo "bad input: $(1) passed with $(2)"; cat $(CHECKS_DIR)/bad/$(1).txt; exit 1; \
	else \
	  echo "bad input: $(1) failed with $(2), as it must:"; grep -h '^FAIL\|^Error' $(CHECKS_DIR)/bad/$(1).txt | sort -u; \
	fi

.PHONY: layout-checks-bad
layout-checks-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(call check_expect_failure,slvt-share,CHECK_SLICE_DEF=tests/cases/slvt_over_limit.def)
	@$(call check_expect_failure,slvt-share,CHECK_TOP_DEF=$(CHECKS_DIR)/bad/missing.def)
	@$(call check_expect_failure,flat-timing,CHECK_SLICE_PARASITICS=tests/cases/parasitics_cut)
	@$(call check_expect_failure,flat-timing,CHECK_TOP_NETLIST=tests/cases/flat_timing_unknown_cell.v)
	@$(call check_expect_failure,flat-timing,CHECK_TOP_PARASITICS=$(CHECKS_DIR)/bad/missing)
	@$(call check_expect_failure,clock-report,CHECK_SLICE_PARASITICS=tests/cases/parasitics_cut)
	@$(call check_expect_failure,clock-report,CHECK_SLICE_DEF=$(CHECKS_DIR)/bad/missing.def)
