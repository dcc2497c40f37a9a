# NETLIST SIMULATIONS
# Scan shift through every chain and a four-state reset check, on a level's
# netlist with the kit's cell models. Included from the Makefile after tools.mk.
BUILD ?= build
NETSIM := $(BUILD)/netsim
NETSIM_STAGE ?= 6_final
NETLIST ?=
SLICE_NETLIST ?= $(BUILD)/rop_slice/pnr/$(NETSIM_STAGE).v
netsim_netlist = $(or $(NETLIST),$(BUILD)/$(1)/pnr/$(NETSIM_STAGE).v)

# The chain lengths that the stitch step printed into its log
NETSIM_STITCH_LOG = $(BUILD)/$(1)/pnr/3_place_global.log

NETSIM_OPTIONS := -nospecify --timescale 1ns/1ps
NETSIM_CHECKS := tests/netlist/scan_shift_check.sv tests/netlist/known_check.sv
NETSIM_BENCH_rop_slice := tests/netlist/slice_netlist_tb.sv
NETSIM_BENCH_rop_top := tests/netlist/top_netlist_tb.sv
NETSIM_TOP_rop_slice := slice_netlist_tb
NETSIM_TOP_rop_top := top_netlist_tb

NETSIM_XRUNS_rop_slice := +test=xcheck
NETSIM_XRUNS_rop_top := +test=xcheck

# CELL MODELS
# Built at run time from the kit's models, with the project's own clock gate
NETSIM_CELLS := $(NETSIM)/cells/asap7_cells.v
NETSIM_MODELS := $(NETSIM_CELLS) $(wildcard tb/cells/*.v) $(wildcard tb/models/*.v)

$(NETSIM_CELLS): tests/netlist/cell_library.py $(wildcard tb/cells/*.v) $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)
	@python3 $< --kit $(PLATFORM_DIR)/verilog/stdcell --replace $(wildcard tb/cells/*.v) --out $@

# $(call netsim_files,LEVEL,NETLIST,FILE_LIST): the top links the slice's netlist
netsim_files = mkdir -p $(dir $(3)) && printf '%s\n' $(NETSIM_MODELS) \
	$(if $(filter rop_top,$(1)),$(SLICE_NETLIST)) $(2) $(NETSIM_CHECKS) $(NETSIM_BENCH_$(1)) > $(3)

# $(call netsim_chains,LEVEL,NETLIST): plusargs with each chain's length and
# the scan flop count. At the top a chain runs through each slice's chain of
# the same index and then through the top's own.
netsim_chains = $(if $(filter rop_top,$(1)),\
	slices=$$(grep -c '^ rop_slice ' $(2)); \
	slice_flops=$$(grep -c '^ SDFH' $(SLICE_NETLIST)); \
	chains=$$(awk -f tests/netlist/chain_lengths.awk weight=$$slices $(call NETSIM_STITCH_LOG,rop_slice) weight=1 $(call NETSIM_STITCH_LOG,rop_top)); \
	flops=$$((slices * slice_flops + $$(grep -c '^ SDFH' $(2)))),\
	chains=$$(awk -f tests/netlist/chain_lengths.awk weight=1 $(call NETSIM_STITCH_LOG,$(1))); \
	flops=$$(grep -c '^ SDFH' $(2)))

# $(call netsim_run,LEVEL,FILE_LIST,PLUSARGS,LOG): passes when the bench's
# last verdict is TEST PASS; the simulator's own notes may follow it
netsim_run = $(call simulate,$(2),$(NETSIM_TOP_$(1)),$(NETSIM_OPTIONS) $(3),$(4),$(NETSIM)/$(1)/cache) \
	&& [ "$$(grep '^TEST ' $(4) | tail -n 1)" = "TEST PASS" ]

# SCAN SHIFT AND X CHECK
NETSIM_LEVELS := rop_slice rop_top
NETSIM_TARGETS := $(foreach level,$(NETSIM_LEVELS),scan-shift-$(level) xcheck-$(level) netsim-faults-$(level))
.PHONY: $(NETSIM_TARGETS)
# Pinned, so that runs repeat exactly
$(NETSIM_TARGETS): THREADS := 4

$(foreach level,$(NETSIM_LEVELS),scan-shift-$(level)): scan-shift-%: $(NETSIM_CELLS)
	@test -s $(call netsim_netlist,$*) || { echo "scan shift: no netlist $(call netsim_netlist,$*)"; exit 1; }
	@echo "scan shift: $* $(call netsim_netlist,$*)"
	@$(call netsim_files,$*,$(call netsim_netlist,$*),$(NETSIM)/$*/files.f)
	@$(call netsim_chains,$*,$(call netsim_netlist,$*)); \
	if $(call netsim_run,$*,$(NETSIM)/$*/files.f,+test=scan_shift $$chains +scan_flops=$$flops,$(NETSIM)/$*/scan_shift.log); then \
	  grep '^scan shift:' $(NETSIM)/$*/scan_shift.log; echo "scan shift: $* passed"; \
	else \
	  grep -m 20 -A1 '^ERROR\|^FATAL' $(NETSIM)/$*/scan_shift.log || tail -n 20 $(NETSIM)/$*/scan_shift.log; echo "scan shift: $* FAILED, see $(NETSIM)/$*/scan_shift.log"; exit 1; \
	fi

$(foreach level,$(NETSIM_LEVELS),xcheck-$(level)): xcheck-%: $(NETSIM_CELLS)
	@test -s $(call netsim_netlist,$*) || { echo "x check: no netlist $(call netsim_netlist,$*)"; exit 1; }
	@echo "x check: $* $(call netsim_netlist,$*)"
	@$(call netsim_files,$*,$(call netsim_netlist,$*),$(NETSIM)/$*/files.f)
	@failed=0; \
	for run in $(NETSIM_XRUNS_$*); do \
	  log=$(NETSIM)/$*/xcheck$$(echo $${run#+test=xcheck} | tr '+=' '._').log; \
	  if $(call netsim_run,$*,$(NETSIM)/$*/files.f,$${run//+/ +},$$log); then \
	    grep '^x check:' $$log; echo "x check: $* $$run passed"; \
	  else \
	    grep -m 20 -A1 '^ERROR\|^FATAL' $$log || tail -n 20 $$log; echo "x check: $* $$run FAILED, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# BAD INPUTS
# Each check must fail on a copy of the netlist with one fault in it
NETSIM_FAULTS_rop_slice := scan-open scan-short scan-long lost-reset:miss_valid
NETSIM_FAULTS_rop_top := scan-open scan-short scan-long lost-reset:quad_ready lost-reset:ctl_awready

$(foreach level,$(NETSIM_LEVELS),netsim-faults-$(level)): netsim-faults-%: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM)/faults
	@missed=0; \
	for fault in $(NETSIM_FAULTS_$*); do \
	  name=$${fault/:/.}; port=$${fault#*:}; \
	  netlist=$(NETSIM)/faults/$*.$$name.v; \
	  python3 tests/cases/netsim_faults.py $(call netsim_netlist,$*) $$netlist --fault $${fault%%:*} \
	    $$([ "$$port" != "$$fault" ] && echo --port $$port) || exit 1; \
	  case $$fault in lost-reset*) check=xcheck;; *) check=scan-shift;; esac; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check-$* NETLIST=$$netlist \
	       NETSIM=$(NETSIM)/faults/$*.$$name NETSIM_CELLS=$(NETSIM_CELLS) > $(NETSIM)/faults/$*.$$name.log 2>&1; then \
	    echo "bad input: $* $$fault was not caught by $$check"; missed=1; \
	  elif grep -q '^ERROR: .*: \(scan shift\|x check\): ' $(NETSIM)/faults/$*.$$name.log; then \
	    echo "bad input: $* $$fault caught by $$check"; grep -m 3 '^ERROR' $(NETSIM)/faults/$*.$$name.log | sed 's/^ERROR: [^ ]* /  /'; \
	  else \
	    echo "bad input: $* $$fault: $$check did not run, see $(NETSIM)/faults/$*.$$name.log"; missed=1; \
	  fi; \
	done; \
	exit $$missed
