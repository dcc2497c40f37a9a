SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

include tools/tools.mk
include tools/checks.mk
include tools/netsim.mk
include tools/review.mk

LEVELS := rop_slice rop_top

# SPEED GRADE
# make GRADE=1100 builds the 1100 MHz grade under build/grade1100 from the
# grade's own design descriptions, constraints and settings (see grade1100/).
# Without GRADE every rule is the release's.
GRADE ?=
ifneq ($(GRADE),)
export GRADE
DESIGN_SUFFIX := _$(GRADE)
BUILD := build/grade$(GRADE)
else
DESIGN_SUFFIX :=
BUILD := build
endif
.DEFAULT_GOAL := all

# BUILD FOLDER
# On the team's machines build is a link into a cache; a fresh checkout gets a plain folder
$(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; elif [ ! -e build ]; then mkdir build; fi)
$(foreach level,$(LEVELS),$(shell mkdir -p $(BUILD)/$(level)/synth $(BUILD)/$(level)/pnr $(BUILD)/$(level)/views))

# SOURCES
# Each level's design description is the one list of its RTL, constraints and
# bench, read once into build/designs.mk
define design_reader
import json, sys
for path in sys.argv[1:]:
    design = json.load(open(path))
    level, bench = design["top"], design["bench"]
    print(f"RTL_{level} := {' '.join(design['files'])}")
    print(f"SDC_{level} := {design['flow']['sdc'][0]}")
    print(f"BENCH_FILES_{level} := {' '.join(bench['files'])}")
    print(f"BENCH_TOP_{level} := {bench['top']}")
    print(f"BENCH_RUNS_{level} := {'|'.join(bench['plusargs'])}")
endef
export design_reader

$(BUILD)/designs.mk: $(foreach level,$(LEVELS),designs/$(level)$(DESIGN_SUFFIX).json)
	@python3 -c "$$design_reader" $^ > $@

-include $(BUILD)/designs.mk

# Files that every layout stage of a level reads besides its own script;
# the stages name the other scripts that they source
flow_common = flow/common.tcl flow/settings/$(1).tcl $(wildcard constraints/*.sdc) $(LAYOUT_OPTIONS) \
	$(if $(GRADE),flow/settings/$(1)_$(GRADE).tcl $(wildcard constraints/grade$(GRADE)/*.sdc) $(wildcard grade$(GRADE)/$(1)_*.tsv),$(RELEASE_PINS_$(1)))

# The release top's pin table (flow/settings/rop_top.tcl)
RELEASE_PINS_rop_top := grade1100/rop_top_pins.tsv

# STAMPS
# A stamp holds the sha256 of a step's inputs and its command. It is rewritten
# only when that changes, so a step reruns on new content and never on new dates.
# $(call stamp,STAMP,FILES,TEXT)
stamp = $(file >$(1).text,$(3))sha256sum $(1).text $(2) > $(1).next; \
	if cmp -s $(1).next $(1); then rm $(1).next; else mv $(1).next $(1); fi

.PHONY: FORCE
FORCE:

.PHONY: all
all: $(foreach level,$(LEVELS),detail-$(level))

# SYNTHESIS
define synth_rules
$(BUILD)/$(1)/synth/inputs.sha: $(RTL_$(1)) $(SDC_$(1)) $(SYNTH_SCRIPT) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$$(call synthesize,$(1),rtl.f,$(SDC_$(1)),synth) $$(SYNTH_VERSION))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "synthesis: $(1)"
	@printf '%s\n' $(RTL_$(1)) > $(BUILD)/$(1)/synth/rtl.f
	@$$(call synthesize,$(1),$(BUILD)/$(1)/synth/rtl.f,$(SDC_$(1)),$(BUILD)/$(1)/synth)
	@grep -h '^\(cells\|registers\|area\)' $(BUILD)/$(1)/synth/results.txt
	@cat $(BUILD)/$(1)/synth/flavours.txt

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

.PHONY: synth
synth: $(foreach level,$(LEVELS),synth-$(level))

# LAYOUT
# Stage scripts take LEVEL, RESULTS, NETLIST and THREADS from the environment.
# $(call stage_rules,LEVEL,STAGE,INPUTS)
define stage_rules
$(BUILD)/$(1)/pnr/$(2).sha: $(3) flow/$(2).tcl $(call flow_common,$(1)) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$$(call layout,$(1),$(2),pnr,$(1).v) $$(LAYOUT_VERSION))

$(BUILD)/$(1)/pnr/$(2).odb: $(BUILD)/$(1)/pnr/$(2).sha
	@echo "layout: $(1) $(2)"
	@$$(call layout,$(1),$(2),$(BUILD)/$(1)/pnr,$(BUILD)/$(1)/synth/$(1).v)
	@test -s $$@ || { echo "layout: $(2) wrote no $$@"; exit 1; }

$(BUILD)/$(1)/pnr/$(2).def: $(BUILD)/$(1)/pnr/$(2).odb $(EXPORT_SCRIPT)
	@$$(call export_layout,$$<,$$@,$(BUILD)/$(1)/pnr/$(2).v,$(BUILD)/$(1)/pnr/$(2).export.log)
endef

# The top places the hardened slice by its abstract and timing views
SLICE_VIEW_STAGE := 6_final
SLICE_VIEWS := $(BUILD)/rop_slice/views/rop_slice.lef $(foreach suffix,SS TT FF,$(BUILD)/rop_slice/views/rop_slice_$(suffix).lib)
level_inputs = $(if $(filter rop_top,$(1)),$(SLICE_VIEWS))

define layout_rules
$(call stage_rules,$(1),2_floorplan,$(BUILD)/$(1)/synth/$(1).v $(call level_inputs,$(1)) flow/pdn.tcl flow/scan_swap.tcl)
$(call stage_rules,$(1),3_place_global,$(BUILD)/$(1)/pnr/2_floorplan.odb $(call level_inputs,$(1)) flow/spares.tcl flow/scan_stitch.tcl)
$(call stage_rules,$(1),4_place_detail,$(BUILD)/$(1)/pnr/3_place_global.odb $(call level_inputs,$(1)))
$(call stage_rules,$(1),5_cts,$(BUILD)/$(1)/pnr/4_place_detail.odb $(call level_inputs,$(1)) flow/routing.tcl flow/scan_reorder.tcl)
$(call stage_rules,$(1),6_route,$(BUILD)/$(1)/pnr/5_cts.odb $(call level_inputs,$(1)) flow/routing.tcl)
$(call stage_rules,$(1),6_eco,$(BUILD)/$(1)/pnr/6_route.odb $(call level_inputs,$(1)) flow/routing.tcl flow/clock_balance.tcl)
$(call stage_rules,$(1),6_final,$(BUILD)/$(1)/pnr/6_eco.odb $(call level_inputs,$(1)) flow/routing.tcl)

.PHONY: floorplan-$(1) place-$(1) detail-$(1) cts-$(1) route-$(1) final-$(1) gds-$(1)
final-$(1): $(BUILD)/$(1)/pnr/6_final.odb
gds-$(1): $(BUILD)/$(1)/pnr/6_final.gds
cts-$(1): $(BUILD)/$(1)/pnr/5_cts.odb
route-$(1): $(BUILD)/$(1)/pnr/6_route.odb
floorplan-$(1): $(BUILD)/$(1)/pnr/2_floorplan.def
place-$(1): $(BUILD)/$(1)/pnr/3_place_global.def
detail-$(1): $(BUILD)/$(1)/pnr/4_place_detail.def
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

# The top takes a second ECO round before its final stage
$(eval $(call stage_rules,rop_top,6_eco_rc,$(BUILD)/rop_top/pnr/6_eco.odb $(SLICE_VIEWS) flow/routing.tcl))
$(eval $(call stage_rules,rop_top,6_eco2,$(BUILD)/rop_top/pnr/6_eco_rc.odb $(SLICE_VIEWS) flow/routing.tcl flow/clock_balance.tcl))
$(BUILD)/rop_top/pnr/6_final.sha: $(BUILD)/rop_top/pnr/6_eco2.odb
# private, so that the slice's final stage, a prerequisite, keeps its own
$(BUILD)/rop_top/pnr/6_final.odb: private export FINAL_FROM := 6_eco2

.PHONY: floorplan place detail
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
detail: $(foreach level,$(LEVELS),detail-$(level))

# GDS
# KLayout streams the final DEF with the cells' layouts. Its technology file
# is made at run time with absolute LEF paths, so that vias survive wherever
# the DEF lies. The memories are abstracts with no layout; the slice at the
# top is its own GDS.
KLAYOUT_TEMPLATE := $(PLATFORM_DIR)/KLayout/asap7.lyt
# The grade places SLVT cells too
CELL_FLAVOURS := R L $(if $(GRADE),SL)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS := $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
MACRO_LEFS_rop_slice := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LEFS_rop_top := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(BUILD)/rop_slice/views/rop_slice.lef
MACRO_GDS_rop_top := $(BUILD)/rop_slice/pnr/6_final.gds

# $(call gds_rules,FOLDER,DESIGN): the folder under the build, and the design's name
define gds_rules
$(BUILD)/$(1)/pnr/6_final.gds: $(BUILD)/$(1)/pnr/6_final.def $(MACRO_GDS_$(1))
	@echo "gds: $(1)"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) \
	  --output $(BUILD)/$(1)/pnr/klayout.lyt --lef-files $(CELL_LEFS) $(MACRO_LEFS_$(1)) \
	  --reference-dir $(BUILD)/$(1)/pnr > $(BUILD)/$(1)/pnr/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(2) -rd in_def=$(BUILD)/$(1)/pnr/6_final.def \
	  -rd in_files="$(CELL_GDS) $(MACRO_GDS_$(1))" -rd seal_file="" -rd out_file=$$(@:.gds=.part.gds) \
	  -rd tech_file=$(BUILD)/$(1)/pnr/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$(1)/pnr/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/pnr/gds.log; exit 1; }
	@! grep -q '^\[ERROR\]' $(BUILD)/$(1)/pnr/gds.log || { grep '^\[ERROR\]' $(BUILD)/$(1)/pnr/gds.log | head; exit 1; }
	@mv $$(@:.gds=.part.gds) $$@
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level),$(level))))

# SLICE VIEWS
# One session a corner, so that each view keeps its own clock-to-output times
SLICE_RESULTS := $(BUILD)/rop_slice/pnr

$(BUILD)/rop_slice/views/views.sha: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).spef flow/views.tcl $(call flow_common,rop_slice) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(call layout,rop_slice,views,pnr,rop_slice.v) $(SLICE_VIEW_STAGE) $(LAYOUT_VERSION))

$(SLICE_VIEWS) &: $(BUILD)/rop_slice/views/views.sha
	@echo "views: rop_slice from $(SLICE_VIEW_STAGE)"
	@for corner in slow typical fast; do \
	  CORNER=$$corner STAGE=$(SLICE_VIEW_STAGE) $(call layout,rop_slice,views,$(SLICE_RESULTS),$(BUILD)/rop_slice/synth/rop_slice.v); \
	  mv $(SLICE_RESULTS)/views.log $(BUILD)/rop_slice/views/$$corner.log; \
	done

.PHONY: views
views: $(SLICE_VIEWS)

# RESPIN
# Revision B is made on revision A's routed levels through their spares. Its
# RTL and bench are a copy of the base tree with every patch of eco/ applied.
RESPIN := $(BUILD)/respin
RESPIN_PATCHES := $(sort $(wildcard eco/*.patch))
RESPIN_TREE := rtl tb tests designs
RESPIN_SOURCES := $(shell find $(RESPIN_TREE) -type f | sort)
$(shell mkdir -p $(RESPIN) $(foreach level,$(LEVELS),$(BUILD)/$(level)_respin/synth $(BUILD)/$(level)_respin/pnr) $(BUILD)/rop_slice_respin/views $(BUILD)/rop_top_respin/views)

$(RESPIN)/src.sha: $(RESPIN_SOURCES) $(RESPIN_PATCHES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(RESPIN_TREE) with $(RESPIN_PATCHES))

# The sign-off configurations of revision B read designs/LEVEL_respin.json,
# which must equal the patched tree's own description with its files in the
# patched tree
define respin_design_check
import json, sys
tree, levels = sys.argv[1], sys.argv[2:]
for level in levels:
    design = json.load(open(f"{tree}/designs/{level}.json"))
    design["files"] = [f"build/respin/src/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"build/respin/src/{name}" for name in design["bench"]["files"]]
    if design != json.load(open(f"designs/{level}_respin.json")):
        sys.exit(f"respin: designs/{level}_respin.json differs from the patched designs/{level}.json")
endef
export respin_design_check

$(RESPIN)/src.done: $(RESPIN)/src.sha $(foreach level,$(LEVELS),designs/$(level)_respin.json)
	@echo "respin: base tree with $(words $(RESPIN_PATCHES)) patches"
	@rm -rf $(RESPIN)/src
	@mkdir -p $(RESPIN)/src
	@cp -r $(RESPIN_TREE) $(RESPIN)/src/
	@for patch in $(RESPIN_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch --quiet -d $(RESPIN)/src < $$patch \
	    || { echo "respin: $$patch does not apply"; exit 1; }; \
	done
	@python3 -c "$$respin_design_check" $(RESPIN)/src $(LEVELS)
	@touch $@

.PHONY: respin-src
respin-src: $(RESPIN)/src.done

# GRADE SOURCES
# A grade's RTL and bench are a copy of the base tree with the respin's
# patches applied, so that it has revision B's function as logic, then the
# grade's own patches. Its design descriptions name the files in the copy.
ifneq ($(GRADE),)
GRADE_SRC := $(BUILD)/src
GRADE_PATCHES := $(RESPIN_PATCHES) $(sort $(wildcard grade$(GRADE)/*.patch))

$(BUILD)/src.sha: $(RESPIN_SOURCES) $(GRADE_PATCHES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(RESPIN_TREE) with $(GRADE_PATCHES))

define grade_design_check
import json, sys
tree, grade, levels = sys.argv[1], sys.argv[2], sys.argv[3:]
for level in levels:
    design = json.load(open(f"{tree}/designs/{level}.json"))
    own = json.load(open(f"designs/{level}_{grade}.json"))
    for key in ("files",):
        if own[key] != [f"{tree}/{name}" for name in design[key]]:
            sys.exit(f"grade: designs/{level}_{grade}.json lists other {key} than the patched designs/{level}.json")
    if own["bench"]["files"] != [f"{tree}/{name}" for name in design["bench"]["files"]]:
        sys.exit(f"grade: designs/{level}_{grade}.json lists other bench files than the patched designs/{level}.json")
    if own["bench"]["plusargs"] != design["bench"]["plusargs"]:
        sys.exit(f"grade: designs/{level}_{grade}.json runs other bench runs than the patched designs/{level}.json")
endef
export grade_design_check

$(BUILD)/src.done: $(BUILD)/src.sha $(foreach level,$(LEVELS),designs/$(level)_$(GRADE).json)
	@echo "grade $(GRADE): base tree with $(words $(GRADE_PATCHES)) patches"
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	@cp -r $(RESPIN_TREE) $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch --quiet -d $(GRADE_SRC) < $$patch \
	    || { echo "grade $(GRADE): $$patch does not apply"; exit 1; }; \
	done
	@python3 -c "$$grade_design_check" $(GRADE_SRC) $(GRADE) $(LEVELS)
	@touch $@

# Every file of the copy is made by the copy
$(GRADE_SRC)/%: $(BUILD)/src.done ;

.PHONY: grade-src
grade-src: $(BUILD)/src.done
endif

include tools/respin.mk

MACRO_LEFS_rop_slice_respin := $(MACRO_LEFS_rop_slice)
MACRO_LEFS_rop_top_respin := $(filter-out $(BUILD)/rop_slice/views/rop_slice.lef,$(MACRO_LEFS_rop_top)) $(BUILD)/rop_slice_respin/views/rop_slice.lef
MACRO_GDS_rop_top_respin := $(BUILD)/rop_slice_respin/pnr/6_final.gds
$(eval $(call gds_rules,rop_slice_respin,rop_slice))
$(eval $(call gds_rules,rop_top_respin,rop_top))

# GATE COUNT
# The spare cells that each change uses, from the base and respin netlists.
# respin-gates-bad shows the count failing on a change of 31 gates.
RESPIN_GATE_LIMIT := 30

.PHONY: respin-gates $(foreach level,$(LEVELS),respin-gates-$(level)) respin-gates-bad
$(foreach level,$(LEVELS),respin-gates-$(level)): respin-gates-%: $(BUILD)/%_respin/pnr/6_final.def $(BUILD)/%/pnr/6_final.def
	@python3 scripts/respin_gates.py --limit $(RESPIN_GATE_LIMIT) --output $(BUILD)/$*_respin/gates.txt \
	  $(BUILD)/$*/pnr/6_final.v $(BUILD)/$*_respin/pnr/6_final.v > /dev/null \
	  || { grep '^FAIL' $(BUILD)/$*_respin/gates.txt; tail -n 1 $(BUILD)/$*_respin/gates.txt; exit 1; }
	@echo "respin gates: $* $$(tail -n 1 $(BUILD)/$*_respin/gates.txt)"

respin-gates: $(foreach level,$(LEVELS),respin-gates-$(level))

respin-gates-bad:
	@for respin in tests/cases/respin_31_gates.v $(RESPIN)/missing.v; do \
	  if python3 scripts/respin_gates.py --limit $(RESPIN_GATE_LIMIT) tests/cases/respin_base.v $$respin > $(RESPIN)/gates_bad.txt; then \
	    echo "bad input: respin gates passed $$respin"; exit 1; \
	  fi; \
	  echo "bad input: respin gates failed on $$respin, as it must:"; grep '^FAIL' $(RESPIN)/gates_bad.txt; \
	done

# SCAN CHAINS
# Each respin level's chains shifted whole, the top's through the respin slice
.PHONY: respin-scan
respin-scan: $(foreach level,$(LEVELS),$(BUILD)/$(level)_respin/pnr/6_final.def)
	@$(MAKE) --no-print-directory scan-shift-rop_slice NETLIST=$(BUILD)/rop_slice_respin/pnr/6_final.v NETSIM=$(BUILD)/netsim/respin
	@$(MAKE) --no-print-directory scan-shift-rop_top NETLIST=$(BUILD)/rop_top_respin/pnr/6_final.v \
	  SLICE_NETLIST=$(BUILD)/rop_slice_respin/pnr/6_final.v NETSIM=$(BUILD)/netsim/respin

# SIGN-OFF OF REVISION B
.PHONY: $(foreach level,$(LEVELS),signoff-$(level)_respin)
# The base's final DEF is the start of each [frozen] table
signoff-rop_slice_respin: $(BUILD)/rop_slice_respin/pnr/6_final.gds $(RESPIN_SLICE_VIEWS) $(BUILD)/rop_slice/pnr/6_final.def
	signoff run signoff/rop_slice_respin.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-rop_top_respin: $(BUILD)/rop_top_respin/pnr/6_final.gds $(BUILD)/rop_top/pnr/6_final.def
	signoff run signoff/rop_top_respin.toml -j $(THREADS) $(SIGNOFF_FLAGS)

.PHONY: respin
respin: $(foreach level,$(LEVELS),$(BUILD)/$(level)_respin/pnr/6_final.gds) $(RESPIN_SLICE_VIEWS) respin-gates respin-scan

# FLOORPLAN CHECKS
# The placed level and the flow's settings against the floorplan and scan plan
.PHONY: $(foreach level,$(LEVELS),floorcheck-$(level))
$(foreach level,$(LEVELS),floorcheck-$(level)): floorcheck-%: $(BUILD)/%/pnr/3_place_global.def
	@echo "floorplan check: $* 3_place_global"
	@$(call layout_script,scripts/check_floorplan.tcl,$(BUILD)/$*/pnr/check_floorplan.log,LEVEL=$* DEF=$<)

# PICTURES
# Each level's routed layout, drawn from its final DEF
.PHONY: $(foreach level,$(LEVELS),picture-$(level))
$(foreach level,$(LEVELS),picture-$(level)): picture-%: $(BUILD)/%/pnr/6_final.def
	@$(call draw,$*,$<,$(BUILD)/$*/pnr/6_final.png,$(BUILD)/$*/pnr/picture.log)
	@echo "picture: $(BUILD)/$*/pnr/6_final.png"

# ROUTED FLOORPLAN CHECK
# Channels, aspect, pin sides, spares and test enables on the routed level
.PHONY: $(foreach level,$(LEVELS),routedcheck-$(level))
$(foreach level,$(LEVELS),routedcheck-$(level)): routedcheck-%: $(BUILD)/%/pnr/6_final.def
	@echo "floorplan check: $* 6_final"
	@$(call layout_script,scripts/check_floorplan.tcl,$(BUILD)/$*/pnr/check_routed.log,LEVEL=$* DEF=$<)

# The routed check on the release top with scan_out[5] and scan_out[6]
# trading nets must fail, and on chains alone
ROUTED_BAD := $(BUILD)/rop_top/bad

.PHONY: routedcheck-bad
routedcheck-bad: $(BUILD)/rop_top/pnr/6_final.def
	@mkdir -p $(ROUTED_BAD)
	@( $(call layout_script,tests/cases/check_floorplan_swapped_scan_out.tcl,$(ROUTED_BAD)/swap.log,MACRO_LEFS="$(MACRO_LEFS_rop_top)" DEF=$< BAD_DEF=$(ROUTED_BAD)/swapped.def) ) > /dev/null
	@if ( $(call layout_script,scripts/check_floorplan.tcl,$(ROUTED_BAD)/check.log,LEVEL=rop_top DEF=$(ROUTED_BAD)/swapped.def) ) > $(ROUTED_BAD)/verdict.txt; then \
	  echo "routedcheck-bad: the check passed swapped scan outputs"; exit 1; \
	fi
	@grep '^FAIL' $(ROUTED_BAD)/verdict.txt
	@test "$$(grep -c '^FAIL' $(ROUTED_BAD)/verdict.txt)" = 1 && grep -q '^FAIL chains' $(ROUTED_BAD)/verdict.txt \
	  || { echo "routedcheck-bad: the check failed on more than chains"; exit 1; }
	@echo "routedcheck-bad: the check fails on chains, as it must"

# TOP VIEWS
# The top's abstract and Liberty views for the chip, one session a corner like
# the slice's. Each revision's top reads its own revision's slice views.
# $(call top_views_rules,FOLDER,STAGE,SLICE_VIEWS_FOLDER)
top_views = $(BUILD)/$(1)/views/rop_top.lef $(foreach suffix,SS TT FF,$(BUILD)/$(1)/views/rop_top_$(suffix).lib)
define top_views_rules
$(BUILD)/$(1)/views/views.sha: $(BUILD)/$(1)/pnr/$(2).odb $(BUILD)/$(3)/rop_slice.lef $(foreach suffix,SS TT FF,$(BUILD)/$(3)/rop_slice_$(suffix).lib) flow/views.tcl $(call flow_common,rop_top) FORCE
	@mkdir -p $(BUILD)/$(1)/views
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$$(call layout,rop_top,views,pnr,rop_top.v) $(2) $(3) $$(LAYOUT_VERSION))

$(call top_views,$(1)) &: $(BUILD)/$(1)/views/views.sha
	@echo "views: $(1) from $(2)"
	@for corner in slow typical fast; do \
	  SLICE_VIEWS=$(BUILD)/$(3) CORNER=$$$$corner STAGE=$(2) $(call layout,rop_top,views,$(BUILD)/$(1)/pnr,$(BUILD)/$(1)/synth/rop_top.v); \
	  mv $(BUILD)/$(1)/pnr/views.log $(BUILD)/$(1)/views/$$$$corner.log; \
	done
endef

# REVISION B
# The respin's make rules write each level's final results under
# build/LEVEL_respin, named after the stage below, and the slice's views
# beside them.
RESPIN_STAGE := 6_final

$(eval $(call top_views_rules,rop_top,6_final,rop_slice/views))
$(eval $(call top_views_rules,rop_top_respin,$(RESPIN_STAGE),rop_slice_respin/views))

# LAYER COMPARISON
# Revision B against revision A, shape by shape on every layer; every layer
# through M1 must match. PYTHON_EXE must have KLayout's module.
PYTHON_EXE ?= python3

.PHONY: $(foreach level,$(LEVELS),layers-$(level))
$(foreach level,$(LEVELS),layers-$(level)): layers-%: $(BUILD)/%/pnr/6_final.gds $(BUILD)/%_respin/pnr/$(RESPIN_STAGE).gds
	@echo "layers: $* revision B against revision A"
	@$(PYTHON_EXE) scripts/compare_layers.py --report $(BUILD)/$*_respin/pnr/layers.rpt $^

# SPARE REPORT
# Every square of rows with its spares, the coverage rule, and the spares a
# change has used, from each revision's final DEF
spare_report = $(call layout_script,scripts/spare_report.tcl,$(2).log,LEVEL=$(1) DEF=$(3) REPORT=$(2).rpt REVISION=$(4) SLICE_LEF=$(5))

.PHONY: $(foreach level,$(LEVELS),spares-$(level) spares-$(level)_respin)
spares-rop_slice: $(BUILD)/rop_slice/pnr/6_final.def
	@$(call spare_report,rop_slice,$(BUILD)/rop_slice/pnr/spares,$<,$(if $(GRADE),$(GRADE)MHz,A),)

spares-rop_top: $(BUILD)/rop_top/pnr/6_final.def $(BUILD)/rop_slice/views/rop_slice.lef
	@$(call spare_report,rop_top,$(BUILD)/rop_top/pnr/spares,$<,$(if $(GRADE),$(GRADE)MHz,A),$(word 2,$^))

spares-rop_slice_respin: $(BUILD)/rop_slice_respin/pnr/$(RESPIN_STAGE).def
	@$(call spare_report,rop_slice,$(BUILD)/rop_slice_respin/pnr/spares,$<,B,)

spares-rop_top_respin: $(BUILD)/rop_top_respin/pnr/$(RESPIN_STAGE).def $(BUILD)/rop_slice_respin/views/rop_slice.lef
	@$(call spare_report,rop_top,$(BUILD)/rop_top_respin/pnr/spares,$<,B,$(word 2,$^))

# BAD INPUTS
# The layer comparison fails on the base slice against a copy with one M1
# shape moved, and passes with an M2 shape moved. The spare report fails on
# the base slice with one spare removed.
BAD := $(BUILD)/bad

.PHONY: layers-bad spares-bad
layers-bad: $(BUILD)/rop_slice/pnr/6_final.gds
	@mkdir -p $(BAD)
	@for case in M1:19/0:failed M2:20/0:passed; do \
	  IFS=: read -r name layer expected <<< "$$case"; \
	  $(PYTHON_EXE) tests/cases/gds_moved_shape.py --layer $$layer $< $(BAD)/moved_$$name.gds; \
	  if $(PYTHON_EXE) scripts/compare_layers.py $< $(BAD)/moved_$$name.gds > $(BAD)/moved_$$name.txt 2>&1; then status=passed; else status=failed; fi; \
	  echo "$$name shape moved: layers $$status, expected $$expected"; grep -v ' 0 \+0.0000$$' $(BAD)/moved_$$name.txt; \
	  [ $$status = $$expected ] || exit 1; \
	done

spares-bad: $(BUILD)/rop_slice/pnr/6_final.def
	@mkdir -p $(BAD)
	@$(call layout_script,tests/cases/spares_one_removed.tcl,$(BAD)/spare_removal.log,LEVEL=rop_slice DEF=$< BAD_DEF=$(BAD)/spare_removed.def)
	@if ( $(call spare_report,rop_slice,$(BAD)/spare_removed,$(BAD)/spare_removed.def,A,) ) > $(BAD)/spare_removed.txt; then \
	  echo "bad input: spares passed with a spare removed"; cat $(BAD)/spare_removed.txt; exit 1; \
	else \
	  echo "bad input: spares failed with a spare removed, as it must:"; grep '^FAIL\|^Error' $(BAD)/spare_removed.txt; \
	fi

# HOLD CHAINS AND CLOCK DEPTH
# The hold cells on the worst setup paths of the final top, with the hold
# check that each serves in every mode and corner, and the top's clock tree
# by region and unit with the derates' cost. Function and shift read the
# sign-off's parasitics by corner, the layout mode the flow's one extraction.
# hold-insertion replays the route stage's repairs on the tree stage's
# database in memory, and reports the chains' endpoints at each step.
TIMING_REPORTS := $(BUILD)/timing_reports
REPORT_ODB ?= $(BUILD)/rop_top/pnr/6_final.odb
REPORT_PARASITICS ?= build/signoff/rop_top$(DESIGN_SUFFIX)/parasitics
REPORT_LAYOUT_PARASITICS ?= $(BUILD)/rop_top/pnr/6_final.spef
REPORT_SLICE_VIEWS ?= $(BUILD)/rop_slice/views
REPORT_ENDPOINTS ?= 50

# $(call report_run,KIND,MODE,PARASITICS,OUT,VARIABLES)
report_run = mkdir -p $(4); \
	( $(call layout_script,scripts/hold_chains_clock_depth.tcl,$(4)/session.log,REPORT=$(1) MODE=$(2) \
	  ODB=$(REPORT_ODB) PARASITICS=$(3) SLICE_VIEWS=$(REPORT_SLICE_VIEWS) ENDPOINT_COUNT=$(REPORT_ENDPOINTS) FUNC_SDC_DIR=$(CHECK_FUNC_SDC_DIR) \
	  REPORTS=$(4) $(5)) ) > $(4)/messages.txt \
	  || { grep -h '^Error' $(4)/messages.txt; echo "FAIL report $(1) $(2), see $(4)/session.log"; exit 1; }; \
	cat $(4)/summary.txt

.PHONY: hold-chains clock-depth hold-insertion timing-reports timing-reports-bad
hold-chains: THREADS := 4
hold-chains:
	@rm -rf $(TIMING_REPORTS)/hold_*
	@$(call report_run,hold,func,$(REPORT_PARASITICS),$(TIMING_REPORTS)/hold_func,)
	@$(call report_run,hold,shift,$(REPORT_PARASITICS),$(TIMING_REPORTS)/hold_shift,ENDPOINT_LIST=$(TIMING_REPORTS)/hold_func/endpoints.txt)
	@$(call report_run,hold,layout,$(REPORT_LAYOUT_PARASITICS),$(TIMING_REPORTS)/hold_layout,ENDPOINT_LIST=$(TIMING_REPORTS)/hold_func/endpoints.txt)

clock-depth: THREADS := 4
clock-depth:
	@rm -rf $(TIMING_REPORTS)/clock_func
	@$(call report_run,clock,func,$(REPORT_PARASITICS),$(TIMING_REPORTS)/clock_func,)

hold-insertion: THREADS := 4
hold-insertion: $(TIMING_REPORTS)/hold_func/chains.txt
	@mkdir -p $(TIMING_REPORTS)/insertion
	@( $(call layout_script,scripts/hold_insertion.tcl,$(TIMING_REPORTS)/insertion/session.log,LEVEL=rop_top RESULTS=$(BUILD)/rop_top/pnr \
	  THREADS=$(THREADS) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) STAGE_ODB=$(BUILD)/rop_top/pnr/5_cts.odb \
	  ENDPOINT_LIST=$< REPORTS=$(TIMING_REPORTS)/insertion) ) > $(TIMING_REPORTS)/insertion/messages.txt \
	  || { grep -h '^Error' $(TIMING_REPORTS)/insertion/messages.txt; echo "FAIL hold insertion, see $(TIMING_REPORTS)/insertion/session.log"; exit 1; }
	@cat $(TIMING_REPORTS)/insertion/insertion.txt

$(TIMING_REPORTS)/hold_func/chains.txt:
	@$(MAKE) --no-print-directory hold-chains

timing-reports: hold-chains clock-depth

# The reports fail on parasitics that annotate nothing, and on an endpoint
# that the design does not hold
# $(call report_expect_failure,NAME,PARASITICS,VARIABLES)
report_expect_failure = if ( $(call report_run,hold,func,$(2),$(BAD)/report_$(1),$(3)) ) > $(BAD)/report_$(1).txt 2>&1; then \
	  echo "bad input: the report passed with $(1)"; exit 1; \
	fi; \
	echo "bad input: the report failed with $(1), as it must:"; grep -h '^Error\|^FAIL' $(BAD)/report_$(1).txt

timing-reports-bad: THREADS := 4
timing-reports-bad:
	@mkdir -p $(BAD)
	@$(call report_expect_failure,parasitics_cut,tests/cases/parasitics_cut/slow.spef,)
	@$(call report_expect_failure,unknown_endpoint,$(REPORT_PARASITICS),ENDPOINT_LIST=tests/cases/unknown_endpoint.txt)

# HAND-OFF
# Each level and revision in a folder of its own: GDS, DEF, LEF, Liberty and
# SPEF at each corner, the final netlist and the constraints of each mode,
# with a manifest of every file's source, stage, commit and sha256. The
# manifest's commit is the checkout that packed the folder, marked dirty when
# it has changes.
HANDOFF := build/handoff
HANDOFF_FOLDERS := rop_slice rop_top rop_slice_respin rop_top_respin
handoff_level = $(patsubst %_respin,%,$(1))
handoff_stage = $(if $(filter %_respin,$(1)),$(RESPIN_STAGE),6_final)
handoff_inputs = $(foreach type,gds def v,$(BUILD)/$(1)/pnr/$(call handoff_stage,$(1)).$(type)) \
	$(BUILD)/$(1)/views/$(call handoff_level,$(1)).lef \
	$(foreach suffix,SS TT FF,$(BUILD)/$(1)/views/$(call handoff_level,$(1))_$(suffix).lib)

.PHONY: handoff handoff-1100 $(addprefix handoff-,$(HANDOFF_FOLDERS))
handoff: $(addprefix handoff-,$(HANDOFF_FOLDERS)) handoff-1100

# The 1100 MHz grade's two levels, in folders named after its sign-off names
handoff-1100:
	@$(MAKE) --no-print-directory GRADE=1100 handoff-rop_slice handoff-rop_top

$(foreach folder,$(HANDOFF_FOLDERS),$(eval handoff-$(folder): $(call handoff_inputs,$(folder))))
$(addprefix handoff-,$(HANDOFF_FOLDERS)): handoff-%:
	@echo "handoff: $*$(DESIGN_SUFFIX)"
	@rm -rf $(HANDOFF)/$*$(DESIGN_SUFFIX) && mkdir -p $(HANDOFF)/$*$(DESIGN_SUFFIX)
	@out=$(HANDOFF)/$*$(DESIGN_SUFFIX); level=$(call handoff_level,$*); stage=$(call handoff_stage,$*); \
	pnr=$(BUILD)/$*/pnr; views=$(BUILD)/$*/views; commit=$$(git describe --always --dirty --abbrev=12); \
	pack() { \
	  cp "$$2" "$$out/$$1" && \
	  printf '%s\t%s\t%s\t%s\t%s\n' "$$1" "$$3" "$$2" "$$commit" "$$(sha256sum < "$$out/$$1" | cut -d ' ' -f 1)" >> $$out/MANIFEST.tsv; \
	}; \
	printf 'file\tstage\tsource\tcommit\tsha256\n' > $$out/MANIFEST.tsv; \
	pack $$level.gds $$pnr/$$stage.gds "$$stage, GDS merge"; \
	pack $$level.def $$pnr/$$stage.def "$$stage"; \
	pack $$level.v $$pnr/$$stage.v "$$stage, netlist"; \
	pack $$level.lef $$views/$$level.lef "views from $$stage, slow"; \
	for suffix in SS TT FF; do \
	  pack $${level}_$$suffix.lib $$views/$${level}_$$suffix.lib "views from $$stage, $$suffix"; \
	  if [ -f $$pnr/$${stage}_$$suffix.spef ]; then \
	    pack $${level}_$$suffix.spef $$pnr/$${stage}_$$suffix.spef "$$stage, extraction at $$suffix"; \
	  else \
	    pack $${level}_$$suffix.spef $$pnr/$$stage.spef "$$stage, one extraction for every corner"; \
	  fi; \
	done; \
	pack $$level.sdc $(CHECK_FUNC_SDC_DIR)/$$level.sdc "constraints, func mode"; \
	pack $${level}_shift.sdc constraints/$${level}_shift.sdc "constraints, shift mode"; \
	if [ "$*" != "$$level" ] && [ -f constraints/respin/$$level.sdc ]; then \
	  pack $${level}_respin.sdc constraints/respin/$$level.sdc "constraints, func mode, revision B's own, read after the func mode's"; \
	fi
	@echo "handoff: $(HANDOFF)/$*$(DESIGN_SUFFIX), $$(($$(wc -l < $(HANDOFF)/$*$(DESIGN_SUFFIX)/MANIFEST.tsv) - 1)) files in MANIFEST.tsv"

# VIEW COMPARISON
# Revision B's Liberty views against revision A's at each corner: every arc
# of the top, and the slice's arcs from clk. views-compare-bad shows the
# comparison failing on two views of different cells.
VIEW_COMPARE := $(BUILD)/rop_top_respin/views/compare

.PHONY: views-compare views-compare-bad
views-compare: $(call top_views,rop_top) $(call top_views,rop_top_respin) $(SLICE_VIEWS) $(RESPIN_SLICE_VIEWS)
	@mkdir -p $(VIEW_COMPARE)
	@for suffix in SS TT FF; do \
	  python3 scripts/compare_liberty.py $(BUILD)/rop_top/views/rop_top_$$suffix.lib $(BUILD)/rop_top_respin/views/rop_top_$$suffix.lib \
	    > $(VIEW_COMPARE)/rop_top_$$suffix.txt; \
	  python3 scripts/compare_liberty.py --related clk $(BUILD)/rop_slice/views/rop_slice_$$suffix.lib $(BUILD)/rop_slice_respin/views/rop_slice_$$suffix.lib \
	    > $(VIEW_COMPARE)/rop_slice_$$suffix.txt; \
	  echo "views: $$suffix quad_ready $$(awk '$$1 == "quad_ready" && $$5 ~ /^cell_/ {if ($$NF > worst) worst = $$NF} END {printf "%.2f", worst}' $(VIEW_COMPARE)/rop_top_$$suffix.txt) ps;" \
	    "top $$(tail -n 1 $(VIEW_COMPARE)/rop_top_$$suffix.txt); slice from clk $$(tail -n 1 $(VIEW_COMPARE)/rop_slice_$$suffix.txt)"; \
	done

views-compare-bad: $(call top_views,rop_top) $(SLICE_VIEWS)
	@mkdir -p $(BAD)
	@if python3 scripts/compare_liberty.py $(BUILD)/rop_slice/views/rop_slice_SS.lib $(BUILD)/rop_top/views/rop_top_SS.lib > $(BAD)/views_compare.txt; then \
	  echo "bad input: the view comparison passed the slice against the top"; exit 1; \
	else \
	  echo "bad input: the view comparison failed on the slice against the top, as it must: $$(tail -n 1 $(BAD)/views_compare.txt)"; \
	fi

# PIN COMPARISON
# A grade's top must drop into the release's floorplan: the same outline, and
# every pin shape on the same layer and in the same place. Either LEF may be
# named, such as another build's.
PINS_RELEASE ?= build/rop_top/views/rop_top.lef
PINS_GRADE ?= build/grade1100/rop_top/views/rop_top.lef
PINS_REPORT ?= build/pins/compare.txt

.PHONY: pins-compare pins-compare-bad
pins-compare:
	@mkdir -p $(dir $(PINS_REPORT))
	@python3 scripts/compare_pins.py $(PINS_RELEASE) $(PINS_GRADE) > $(PINS_REPORT) \
	  || { head -n 20 $(PINS_REPORT); echo "pins: $(PINS_GRADE) against $(PINS_RELEASE) FAILED, see $(PINS_REPORT)"; exit 1; }
	@echo "pins: $(PINS_GRADE) against $(PINS_RELEASE): $$(tail -n 1 $(PINS_REPORT) | cut -d ' ' -f 2-)"

# The comparison fails on copies of the release's LEF with one pin shape moved
# by a track and one pin on another layer, and on a missing LEF
pins-compare-bad:
	@mkdir -p $(BAD)/pins
	@for case in 'moved|--pin clk --move 0.144' 'layer|--pin ctl_araddr[0] --layer M6' 'missing|'; do \
	  IFS='|' read -r name edit <<< "$$case"; \
	  copy=$(BAD)/pins/$$name.lef; rm -f $$copy; \
	  if [ -n "$$edit" ]; then python3 tests/cases/lef_pin_edit.py $$edit $(PINS_RELEASE) $$copy; fi; \
	  if python3 scripts/compare_pins.py $(PINS_RELEASE) $$copy > $(BAD)/pins/$$name.txt; then \
	    echo "bad input: the pin comparison passed $$copy"; cat $(BAD)/pins/$$name.txt; exit 1; \
	  fi; \
	  echo "bad input: the pin comparison failed on $$copy, as it must:"; cat $(BAD)/pins/$$name.txt; \
	done

# PLACED IR DROP
# The static drop of a level's placement, before its tree and routing, with
# the limit, macro power and feed points of its sign-off configuration, at
# the corner of the sign-off's power check. A placement from before the tree
# stage gets a trial tree in the session. Registers and ports switch as in
# the release's sign-off run of the level (PLACED_IR_ACTIVITY), and the top
# takes each slice's power from the slice's own estimate, so
# placed-ir-rop_slice runs first. The placement is read from PLACED_IR_FROM
# as it stands; nothing is built.
PLACED_IR_STAGE ?= 4_place_detail
PLACED_IR_CORNER ?= typical
PLACED_IR_FROM ?= $(BUILD)
PLACED_IR_ACTIVITY ?= build/signoff
PLACED_IR_OUT ?= $(BUILD)
placed_ir_out = $(PLACED_IR_OUT)/$(1)/placed_ir/$(PLACED_IR_STAGE)_$(PLACED_IR_CORNER)
PLACED_IR_SLICE_POWER ?= $(call placed_ir_out,rop_slice)/summary.txt
placed_ir_config = $(or $(PLACED_IR_CONFIG),signoff/$(1)$(DESIGN_SUFFIX).toml)
placed_ir_tree = $(if $(filter 2_% 3_% 4_%,$(PLACED_IR_STAGE)),trial,built)
placed_ir_variables = LEVEL=$(1) RESULTS=$(2) THREADS=$(THREADS) ODB=$(PLACED_IR_FROM)/$(1)/pnr/$(PLACED_IR_STAGE).odb \
	CORNER=$(PLACED_IR_CORNER) TREE=$(placed_ir_tree) LIMIT_PCT=$$LIMIT_PCT MACRO_MW="$$MACRO_MW" SOURCES=$$sources \
	ACTIVITY_FILE=$(PLACED_IR_ACTIVITY)/$(1)/activity/activity.tcl SLICE_VIEWS=$(PLACED_IR_FROM)/rop_slice/views \
	LAYOUT_OPTIONS=$(LAYOUT_OPTIONS)

.PHONY: $(foreach level,$(LEVELS),placed-ir-$(level)) placed-ir-bad
$(foreach level,$(LEVELS),placed-ir-$(level)): THREADS := 4
$(foreach level,$(LEVELS),placed-ir-$(level)): placed-ir-%:
	@out=$(call placed_ir_out,$*); mkdir -p $$out; rm -f $$out/summary.txt; \
	python3 scripts/ir_settings.py $(call placed_ir_config,$*) --sources $$out/sources.txt \
	  $(if $(filter rop_top,$*),--block rop_slice=$(PLACED_IR_SLICE_POWER)) > $$out/settings.sh; \
	. $$out/settings.sh; sources=$$(if [ -s $$out/sources.txt ]; then echo $$out/sources.txt; fi); \
	echo "placed ir: $* $(PLACED_IR_STAGE) at $(PLACED_IR_CORNER), from $(PLACED_IR_FROM)"; \
	( $(call layout_script,scripts/placed_ir.tcl,$$out/placed_ir.log,$(call placed_ir_variables,$*,$$out)) ) > $$out/messages.txt \
	  || { if [ -s $$out/summary.txt ]; then cat $$out/summary.txt; fi; grep -h '^Error' $$out/messages.txt || true; exit 1; }; \
	cat $$out/summary.txt

# The check fails on a missing placement, on a missing activity file, and on
# the slice's placement under a limit tightened to 0.5%
placed-ir-bad:
	@mkdir -p $(BAD)/placed_ir
	@printf 'include = "signoff/rop_slice$(DESIGN_SUFFIX).toml"\n\n[limits]\nir_drop_pct = 0.5\n' > $(BAD)/placed_ir/tight.toml
	@for case in "missing|PLACED_IR_FROM=$(BAD)/placed_ir/none|no database" \
	             "activity|PLACED_IR_ACTIVITY=$(BAD)/placed_ir/none|no activity file" \
	             "limit|PLACED_IR_CONFIG=$(BAD)/placed_ir/tight.toml|over the limit"; do \
	  IFS='|' read -r name setting expected <<< "$$case"; \
	  if $(MAKE) --no-print-directory placed-ir-rop_slice $$setting PLACED_IR_OUT=$(BAD)/placed_ir/$$name > $(BAD)/placed_ir/$$name.txt 2>&1; then \
	    echo "bad input: placed ir passed with $$setting"; cat $(BAD)/placed_ir/$$name.txt; exit 1; \
	  fi; \
	  grep -q "$$expected" $(BAD)/placed_ir/$$name.txt \
	    || { echo "bad input: placed ir failed with $$setting, but not with '$$expected'"; cat $(BAD)/placed_ir/$$name.txt; exit 1; }; \
	  echo "bad input: placed ir failed with $$setting, as it must:"; grep '^Error\|^FAIL' $(BAD)/placed_ir/$$name.txt; \
	done

# DRC DRAWS
# The sign-off's DRC checks a draw of the die's 10 um windows (36 of them or a
# fifth, whichever is more). Further draws on revision B's masks, the ones that
# ship, each with its own seed and folder; scripts/drc_draws.py then lists each
# draw's windows and markers. Every draw runs, and the target fails if any
# failed.
DRC_SEEDS := 1 2 3 4 5
DRC_DRAWS := $(BUILD)/drc_draws

.PHONY: drc-draws drc-draws-bad $(foreach level,$(LEVELS),drc-draws-$(level)_respin)
drc-draws: $(foreach level,$(LEVELS),drc-draws-$(level)_respin)

$(foreach level,$(LEVELS),drc-draws-$(level)_respin): drc-draws-%: $(BUILD)/%/pnr/6_final.gds
	@mkdir -p $(DRC_DRAWS)/$*
	@failed=0; \
	for seed in $(DRC_SEEDS); do \
	  if signoff run signoff/$*.toml -j $(THREADS) --only drc --seed $$seed --out $(DRC_DRAWS)/$*/seed$$seed \
	      > $(DRC_DRAWS)/$*/seed$$seed.log 2>&1; then \
	    echo "drc draw: $* seed $$seed: $$(tail -n 1 $(DRC_DRAWS)/$*/seed$$seed.log)"; \
	  else \
	    echo "drc draw: $* seed $$seed FAILED: $$(tail -n 1 $(DRC_DRAWS)/$*/seed$$seed.log)"; failed=1; \
	  fi; \
	done; \
	$(PYTHON_EXE) scripts/drc_draws.py --output $(DRC_DRAWS)/$*/summary.txt --def $(BUILD)/$*/pnr/6_final.def --lef $(MACRO_LEFS_$*) -- \
	  $(foreach seed,$(DRC_SEEDS),$(DRC_DRAWS)/$*/seed$(seed)) || failed=1; \
	exit $$failed

# The summary fails on a draw whose report counts a marker
drc-draws-bad:
	@mkdir -p $(BAD)/drc_draw
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["checks"]["drc"]["status"] = "fail"; \
	  report["checks"]["drc"]["figures"]["drc_violations"]["value"] = 1; json.dump(report, open(sys.argv[2], "w"))' \
	  $(DRC_DRAWS)/rop_slice_respin/seed1/report.json $(BAD)/drc_draw/report.json
	@ln -sfn $(abspath $(DRC_DRAWS)/rop_slice_respin/seed1/drc) $(BAD)/drc_draw/drc
	@if $(PYTHON_EXE) scripts/drc_draws.py --output $(BAD)/drc_draw.txt $(BAD)/drc_draw > /dev/null; then \
	  echo "bad input: the draw summary passed a draw with a marker"; exit 1; \
	else \
	  echo "bad input: the draw summary failed on a draw with a marker, as it must: $$(tail -n 1 $(BAD)/drc_draw.txt)"; \
	fi

# EQUIVALENCE
# The last netlist of the slice's CI flow against its RTL, in functional mode.
# Scan outputs come off both sides, since only the netlist drives them.
EQUIV := $(BUILD)/rop_slice/equivalence
EQUIV_STAGE := 3_place_global
SCAN_OUTPUTS := scan_out
$(shell mkdir -p $(EQUIV)/in)

$(EQUIV)/reference.sha: $(RTL_rop_slice) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(call reference,rop_slice,ref.v,$(SCAN_OUTPUTS),) $(SYNTH_VERSION))

$(EQUIV)/in/ref.v: $(EQUIV)/reference.sha
	@$(call reference,rop_slice,$@,$(SCAN_OUTPUTS),$(RTL_rop_slice))

$(EQUIV)/in/net.v: $(SLICE_RESULTS)/$(EQUIV_STAGE).def $(EQUIV_DROP_SCRIPT)
	@$(call drop_outputs,$(SLICE_RESULTS)/$(EQUIV_STAGE).v,$@,$(SCAN_OUTPUTS))

$(EQUIV)/job.yaml: $(EQUIV_TEMPLATE) $(EQUIV)/in/ref.v $(EQUIV)/in/net.v $(BUILD)/rop_slice/synth/rop_slice.v
	@rm -rf $(EQUIV)/in/stages
	@cp -r $(BUILD)/rop_slice/synth/stages $(EQUIV)/in/stages
	@sed -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS),'$(lib)',)|; s|,]|]|; s|@THREADS@|$(THREADS)|" $< > $@

.PHONY: equivalence
equivalence: $(EQUIV)/job.yaml
	@echo "equivalence: rop_slice $(EQUIV_STAGE) against the RTL"
	@$(call prove,$(EQUIV),job.yaml)

# Every final netlist of both revisions against its own RTL, and the bad input
# equivalence-bad
include tools/equivalence.mk

# Reads by a variable index that can pass the end of their array, in each
# level's RTL, and the bad input index-reads-bad
include tools/reads.mk

# SIMULATION
# Every run of the bench, four-state, on the RTL with the project's own
# macro and clock-gate models
SIM := $(BUILD)/sim

.PHONY: sim
sim: $(if $(GRADE),$(BUILD)/src.done)
	@mkdir -p $(SIM)
	@printf '%s\n' $(RTL_rop_top) $(wildcard tb/models/*.v) $(wildcard tb/cells/*.v) $(BENCH_FILES_rop_top) > $(SIM)/files.f
	@failed=0; \
	IFS='|' read -r -a runs <<< '$(BENCH_RUNS_rop_top)'; \
	for run in "$${runs[@]}"; do \
	  log=$(SIM)/$${run//[^A-Za-z0-9=_.-]/_}.log; \
	  if $(call simulate,$(SIM)/files.f,$(BENCH_TOP_rop_top),$$run +period_ns=1,$$log,$(SIM)/cache) \
	     && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "simulation: $$run passed"; \
	  else \
	    echo "simulation: $$run FAILED, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# DIRECTED RUNS
# Runs of the bench beyond the twelve that sign-off takes: each checks one
# case at the ports, and fails on the RTL from before its mend. Revision B
# adds its own. hit_rate prints the hit rates of same-pixel and random
# streams and fails only on data.
BENCH_MORE_RUNS := +test=surface_base +test=delta_width +test=miss_bandwidth +test=flush_resend +test=reset_pulse +test=hit_rate \
	+test=control_reset_traffic +test=control_reset_target +test=control_reset_redo
BENCH_MORE_RUNS_RESPIN := $(BENCH_MORE_RUNS) +test=reject_reset
BENCH_MORE := $(BUILD)/bench_more

.PHONY: bench-more
bench-more: $(RESPIN)/src.done
	@mkdir -p $(BENCH_MORE)/base $(BENCH_MORE)/respin
	@printf '%s\n' $(RTL_rop_top) $(wildcard tb/models/*.v) $(wildcard tb/cells/*.v) $(BENCH_FILES_rop_top) > $(BENCH_MORE)/base/files.f
	@printf '$(RESPIN)/src/%s\n' $(RTL_rop_top) $(BENCH_FILES_rop_top) > $(BENCH_MORE)/respin/files.f
	@printf '%s\n' $(wildcard tb/models/*.v) $(wildcard tb/cells/*.v) >> $(BENCH_MORE)/respin/files.f
	@failed=0; \
	for tree in base respin; do \
	  if [ $$tree = base ]; then runs='$(BENCH_MORE_RUNS)'; else runs='$(BENCH_MORE_RUNS_RESPIN)'; fi; \
	  for run in $$runs; do \
	    log=$(BENCH_MORE)/$$tree/$${run//[^A-Za-z0-9=_.-]/_}.log; \
	    if $(call simulate,$(BENCH_MORE)/$$tree/files.f,$(BENCH_TOP_rop_top),$$run +period_ns=1,$$log,$(BENCH_MORE)/$$tree/cache) \
	       && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	      echo "bench-more: $$tree $$run passed"; \
	    else \
	      echo "bench-more: $$tree $$run FAILED, see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	grep -h 'quads a clock per lane' $(BENCH_MORE)/base/_test=hit_rate.log || { echo "bench-more: the hit_rate run printed no rates"; failed=1; }; \
	exit $$failed

# The evict run on two broken metadata caches, each an edit of a copy of
# its RTL: the write-back queue's second entry loaded whenever it is the
# tail, and probes issued while a write waits in stages A and B. The run
# must fail in the phase that covers each.
METADATA_BAD := $(BUILD)/metadata_bad

.PHONY: metadata-bad
metadata-bad:
	@for case in 'queue|s/if (wb_push && wb_tail) begin/if (wb_tail) begin/|metadata write-backs held' \
	             'probe|s/assign probe_go = !blocked && /assign probe_go = /|probes beside updates'; do \
	  IFS='|' read -r name edit phase <<< "$$case"; \
	  folder=$(METADATA_BAD)/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  sed "$$edit" rtl/top/rop_meta_cache.v > $$folder/rop_meta_cache.v; \
	  if cmp -s rtl/top/rop_meta_cache.v $$folder/rop_meta_cache.v; then \
	    echo "metadata-bad: the $$name edit matches nothing in rop_meta_cache.v"; exit 1; \
	  fi; \
	  printf '%s\n' $(filter-out rtl/top/rop_meta_cache.v,$(RTL_rop_top)) $$folder/rop_meta_cache.v \
	    $(wildcard tb/models/*.v) $(wildcard tb/cells/*.v) $(BENCH_FILES_rop_top) > $$folder/files.f; \
	  $(call simulate,$$folder/files.f,$(BENCH_TOP_rop_top),+test=evict +period_ns=1,$$folder/run.log,$$folder/cache) || true; \
	  if [ "$$(tail -n 1 $$folder/run.log | cut -c 1-10)" != "BENCH FAIL" ] || ! grep -q "^ERROR cycle [0-9]* \[$$phase\]" $$folder/run.log; then \
	    echo "bad input: the evict run did not fail in phase '$$phase' with the $$name edit"; tail -n 3 $$folder/run.log; exit 1; \
	  fi; \
	  echo "bad input: the evict run failed with the $$name edit, as it must:"; \
	  grep -m 2 "^ERROR cycle" $$folder/run.log; \
	done

include latency.mk

# PROTOCOL MODELS
.PHONY: model
model:
	$(MAKE) -C model/murphi

# REFERENCE MODEL
# Its own tests, including that the committed vectors equal a fresh generation,
# and the bench's reference functions against those vectors
.PHONY: reference
reference:
	cd model && python3 -m unittest -q
	@mkdir -p $(BUILD)/reference
	@printf '%s\n' tb/rop_tb_pkg.sv tests/unit/codec/codec_ref_pkg.sv tests/unit/ref/rop_ref_tb.sv > $(BUILD)/reference/files.f
	@$(call simulate,$(BUILD)/reference/files.f,rop_ref_tb,,$(BUILD)/reference/run.log,$(BUILD)/reference/cache) \
	  || { tail -n 20 $(BUILD)/reference/run.log; exit 1; }
	@grep -q '^BENCH PASS' $(BUILD)/reference/run.log || { tail -n 20 $(BUILD)/reference/run.log; exit 1; }
	@echo "reference: the vectors agree with the reference functions of the bench"

# SIGN-OFF
.PHONY: $(foreach level,$(LEVELS),function-$(level) early-$(level))
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
$(foreach level,$(LEVELS),function-$(level)): function-%: $(if $(GRADE),$(BUILD)/src.done)
	signoff run signoff/$*$(DESIGN_SUFFIX).toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/$*.function

# The slice is judged on its placed layout, the top on its netlist with the
# slice's views from its detailed placement, so that paths through the slice count
early-rop_slice: $(SLICE_RESULTS)/3_place_global.def
	signoff run signoff/rop_slice.toml -j $(THREADS) --early $< --out $(BUILD)/ci/rop_slice.early

early-rop_top: $(BUILD)/rop_top/synth/rop_top.v $(SLICE_VIEWS)
	signoff run signoff/rop_top.toml -j $(THREADS) --early $< --out $(BUILD)/ci/rop_top.early

.PHONY: early
early: $(foreach level,$(LEVELS),early-$(level))

# The slice on its synthesized netlist, for a grade that CI does not place
.PHONY: early-synth-rop_slice
early-synth-rop_slice: $(BUILD)/rop_slice/synth/rop_slice.v
	signoff run signoff/rop_slice$(DESIGN_SUFFIX).toml -j $(THREADS) --early $< --out $(BUILD)/ci/rop_slice.early_synth

# CI's checks of the 1100 MHz grade: lock and design of both levels, and the
# early check on the grade slice's synthesized netlist
.PHONY: grade-function-rop_slice grade-function-rop_top grade-early-rop_slice
grade-function-rop_slice grade-function-rop_top: grade-function-%:
	@$(MAKE) --no-print-directory GRADE=1100 function-$* FUNCTION_CHECKS=lock,design

grade-early-rop_slice:
	@$(MAKE) --no-print-directory GRADE=1100 early-synth-rop_slice

# Whole runs, one level after the other, on both levels rebuilt to GDS from
# the committed files, then the project's own checks: flat timing, clock and
# SLVT reports, scan shift, the four-state reset check and the equivalence
# with the RTL on the final netlists, and the floorplan check on the routed
# levels. Every step runs, and the target fails if any failed. The sign-off
# runs apply the release bars, which hold the main figures to
# runs/signoff.csv; RECORD=1 writes the figures there in place of the release
# bars, since the sign-off command takes only one of the two in a run.
SIGNOFF_FLAGS := $(if $(RECORD),--record,--release)
SIGNOFF_STEPS := signoff-rop_slice signoff-rop_top layout-checks \
	scan-shift-rop_slice scan-shift-rop_top xcheck-rop_slice xcheck-rop_top \
	routedcheck-rop_slice routedcheck-rop_top picture-rop_slice picture-rop_top \
	respin views-compare signoff-rop_slice_respin signoff-rop_top_respin layout-checks-respin respin-xcheck \
	equivalence-rop_slice equivalence-rop_top equivalence-rop_slice_respin equivalence-rop_top_respin \
	layers-rop_slice layers-rop_top spares-rop_slice spares-rop_top spares-rop_slice_respin spares-rop_top_respin

# REVISION B'S OWN CHECKS
# Flat timing, clock and SLVT reports on revision B's sign-off netlists and
# parasitics, and the four-state reset check on its final netlists
RESPIN_CHECKS := CHECK_OUT=build/checks/respin \
	CHECK_SLICE_NETLIST=build/signoff/rop_slice_respin/layout/final.v CHECK_TOP_NETLIST=build/signoff/rop_top_respin/layout/final.v \
	CHECK_SLICE_DEF=build/rop_slice_respin/pnr/6_final.def CHECK_TOP_DEF=build/rop_top_respin/pnr/6_final.def \
	CHECK_SLICE_PARASITICS=build/signoff/rop_slice_respin/parasitics CHECK_TOP_PARASITICS=build/signoff/rop_top_respin/parasitics \
	CHECK_SLICE_VIEWS=build/rop_slice_respin/views CHECK_FUNC_EXTRA_SDC=constraints/respin/rop_top.sdc

.PHONY: layout-checks-respin respin-xcheck
layout-checks-respin:
	@$(MAKE) --no-print-directory layout-checks $(RESPIN_CHECKS)

respin-xcheck: $(foreach level,$(LEVELS),$(BUILD)/$(level)_respin/pnr/6_final.def)
	@$(MAKE) --no-print-directory xcheck-rop_slice NETLIST=$(BUILD)/rop_slice_respin/pnr/6_final.v NETSIM=$(BUILD)/netsim/respin
	@$(MAKE) --no-print-directory xcheck-rop_top NETLIST=$(BUILD)/rop_top_respin/pnr/6_final.v \
	  SLICE_NETLIST=$(BUILD)/rop_slice_respin/pnr/6_final.v NETSIM=$(BUILD)/netsim/respin

.PHONY: $(foreach level,$(LEVELS),signoff-$(level))
signoff-rop_slice: $(BUILD)/rop_slice/pnr/6_final.gds $(SLICE_VIEWS)
	signoff run signoff/rop_slice$(DESIGN_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-rop_top: $(BUILD)/rop_top/pnr/6_final.gds
	signoff run signoff/rop_top$(DESIGN_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS)

.PHONY: signoff
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "signoff: $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$step FAILED in $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF OF THE 1100 MHZ GRADE
# The grade's own verdict, as make signoff gives the release's: both levels
# rebuilt under build/grade1100 from the committed files, both sign-off runs
# whole, then the project's own checks of the grade
GRADE_SIGNOFF_STEPS := grade-files-check signoff-rop_slice signoff-rop_top layout-checks \
	scan-shift-rop_slice scan-shift-rop_top xcheck-rop_slice xcheck-rop_top \
	routedcheck-rop_slice routedcheck-rop_top picture-rop_slice picture-rop_top \
	equivalence-rop_slice equivalence-rop_top spares-rop_slice spares-rop_top index-reads latency pins-compare-release

.PHONY: signoff-1100 grade-files-check
signoff-1100:
	@passed=0; failed=0; \
	for step in $(GRADE_SIGNOFF_STEPS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory GRADE=1100 $$step; then \
	    passed=$$((passed + 1)); echo "signoff-1100: $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff-1100: $$step FAILED in $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The grade top's pin table, from the release top's abstract
GRADE_PIN_SOURCE = the release top's abstract (build/rop_top/views/rop_top.lef, release 1.0.1)
.PHONY: grade-pin-table
grade-pin-table: build/rop_top/views/rop_top.lef
	@python3 scripts/pin_table.py $< --output grade1100/rop_top_pins.tsv --source "$(GRADE_PIN_SOURCE)"

# The grade's pins against the release's: the grade top's views and the
# release top (to its views, without sign-off) are built where this checkout
# has not built them yet, the
# committed pin table must equal a fresh one from its abstract, and the
# grade top's abstract must equal the release's pin for pin
.PHONY: pins-compare-release
pins-compare-release:
	@$(MAKE) --no-print-directory GRADE=1100 build/grade1100/rop_top/views/rop_top.lef
	@$(MAKE) --no-print-directory GRADE= build/rop_top/views/rop_top.lef
	@mkdir -p build/pins
	@python3 scripts/pin_table.py build/rop_top/views/rop_top.lef --output build/pins/rop_top_pins.tsv \
	  --source "$(GRADE_PIN_SOURCE)" > /dev/null
	@cmp -s build/pins/rop_top_pins.tsv grade1100/rop_top_pins.tsv \
	  || { echo "pins: grade1100/rop_top_pins.tsv differs from a fresh table of the release top's abstract"; exit 1; }
	@echo "pins: the committed pin table equals the release top's abstract"
	@$(MAKE) --no-print-directory GRADE= pins-compare

# The grade's generated constraints, designs and configurations equal a
# fresh generation from the release's
grade-files-check:
	@python3 scripts/grade_files.py --check

# The check fails on a copy of the grade's files with the clock period of one
# constraints file edited
.PHONY: grade-files-bad
grade-files-bad:
	@rm -rf $(BUILD)/bad/grade_files && mkdir -p $(BUILD)/bad/grade_files
	@cp -r --parents constraints/grade1100 designs signoff $(BUILD)/bad/grade_files/
	@sed -i 's/-period 909 /-period 910 /' $(BUILD)/bad/grade_files/constraints/grade1100/rop_top.sdc
	@if python3 scripts/grade_files.py --check --against $(BUILD)/bad/grade_files > $(BUILD)/bad/grade_files.txt; then \
	  echo "bad input: the grade files' check passed an edited period"; exit 1; \
	fi
	@echo "bad input: the grade files' check failed on an edited period, as it must: $$(grep '^FAIL' $(BUILD)/bad/grade_files.txt)"

# CI
CI_STEPS := reference function-rop_slice function-rop_top bench-more place-rop_slice equivalence \
	early-rop_slice early-rop_top floorcheck-rop_slice review \
	grade-files-check grade-function-rop_slice grade-function-rop_top grade-early-rop_slice

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED in $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: clean
clean:
	rm -rf $(BUILD)/rop_slice $(BUILD)/rop_top $(BUILD)/sim $(BUILD)/ci $(BUILD)/designs.mk \
	  $(RESPIN) $(foreach level,$(LEVELS),$(BUILD)/$(level)_respin)
