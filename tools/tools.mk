# THREADS
# Pinned, so that runs repeat exactly
THREADS := 8

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF_HELPERS := /opt/signoff

# VERSIONS
# Part of every stamp, so that a new tool redoes its steps
SYNTH_VERSION = $(shell gatesyn --version)
LAYOUT_VERSION = $(shell laypnr --version)

# SYNTHESIS
# $(call synthesize,LEVEL,RTL_LIST,SDC,OUT_DIR)
synthesize = LEVEL=$(1) RTL_LIST=$(2) SDC_FILE=$(3) SYNTH_DIR=$(4) THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_DIR=$(SIGNOFF_HELPERS) \
	gatesyn tools/synth.tcl > $(4)/synth.log 2>&1 \
	|| { tail -n 40 $(4)/synth.log; exit 1; }
SYNTH_SCRIPT := tools/synth.tcl

# LAYOUT
# $(call layout,LEVEL,STAGE,RESULTS,NETLIST)
# A stage script reads $$RESULTS/PREV.odb and writes $$RESULTS/STAGE.odb.
LAYOUT_OPTIONS := tools/layout_options$(if $(GRADE),_$(GRADE)).tcl
layout = LEVEL=$(1) RESULTS=$(3) NETLIST=$(4) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) \
	laypnr -exit -no_splash -threads $(THREADS) -log $(3)/$(2).log flow/$(2).tcl > /dev/null 2>&1 \
	|| { tail -n 40 $(3)/$(2).log; exit 1; }

# $(call layout_script,SCRIPT,LOG,VARIABLES): a check of the project's own;
# its verdict lines are shown either way
layout_script = status=0; $(3) PLATFORM_DIR=$(PLATFORM_DIR) laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || status=$$?; \
	grep -v '^\[INFO\|^read \|^wrote \|^generated-by' $(2) || true; exit $$status

# $(call export_layout,ODB,DEF,NETLIST,LOG)
# The sign-off command can't read laypnr's database, so each checked stage is
# also written as DEF and as a Verilog netlist.
export_layout = ODB=$(1) DEF=$(2) NETLIST=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	laypnr -exit -no_splash -threads $(THREADS) -log $(4) tools/export.tcl > /dev/null 2>&1 \
	|| { tail -n 40 $(4); exit 1; }
EXPORT_SCRIPT := tools/export.tcl

# PICTURES
# laypnr draws nothing, so OpenROAD draws a placed level from its DEF
# $(call draw,LEVEL,DEF,IMAGE,LOG)
draw = LEVEL=$(1) RESULTS=$(dir $(2)) DEF=$(2) IMAGE=$(3) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash -log $(4) flow/picture.tcl > /dev/null 2>&1 || { tail -n 20 $(4); exit 1; }

# SIMULATION
# $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG,CACHE)
simulate = poppy sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) --cache $(5) $(3) > $(4) 2>&1

# EQUIVALENCE
# Liberty for the reference and the proof: every flavour that synthesis and
# layout may place, with the scan flops.
EQUIV_LIBS = $(foreach flavour,RVT LVT $(if $(GRADE),SLVT),$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))

EQUIV_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# $(call reference,TOP,OUT,REMOVED_PORTS,RTL_FILES)
# Macros are boxes, compared at their pins
reference = gatesyn ref --top $(1) $(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS),--lib $(lib)) \
	$(foreach port,$(3),--remove-port $(port)) --findings $(2).found -o $(2) $(4) \
	> $(2).log 2>&1 || { tail -n 40 $(2).log; exit 1; }

# $(call prove,FOLDER,JOB)
# The checker refuses links and inputs beside the job, so it runs in the real
# folder with its inputs one folder below.
prove = cd $$(realpath $(1)) && status=0 && { eqcheck --config $(2) > eqcheck.log 2>&1 || status=$$?; }; \
	tail -n 4 eqcheck.log; exit $$status
EQUIV_TEMPLATE := tools/eqcheck/rop_slice.yaml

# $(call drop_outputs,NETLIST,OUT,PORTS): the netlist without the scan outputs
EQUIV_DROP_SCRIPT := tools/eqcheck/drop_outputs.py
drop_outputs = python3 $(EQUIV_DROP_SCRIPT) $(1) $(2) $(3)
