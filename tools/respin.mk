# RESPIN
# Included by the Makefile after the base's rules. A respin stage keeps the
# base's stage name, 6_final, for its result in build/LEVEL_respin/pnr, so
# that the views and GDS steps serve both revisions.

# The patched RTL of a level, read from the patched tree's design description
# when the step runs, since the patches may add files
respin_rtl = $(addprefix $(RESPIN)/src/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RESPIN)/src/designs/$(1).json))

# $(call respin_layout,LEVEL,STAGE,RESULTS,NETLIST): as layout, with the
# respin's own router options and revision B's slice views for the top
RESPIN_OPTIONS := tools/respin_options.tcl
respin_layout = SLICE_VIEWS=$(BUILD)/rop_slice_respin/views LEVEL=$(1) RESULTS=$(3) NETLIST=$(4) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_OPTIONS=$(RESPIN_OPTIONS) \
	laypnr -exit -no_splash -threads $(THREADS) -log $(3)/$(2).log flow/$(2).tcl > /dev/null 2>&1 \
	|| { tail -n 40 $(3)/$(2).log; exit 1; }

# SYNTHESIS
# Same script, options and constraints as the base
define respin_synth_rules
$(BUILD)/$(1)_respin/synth/inputs.sha: $(RESPIN)/src.done $(SDC_$(1)) $(SYNTH_SCRIPT) FORCE
	@$$(call stamp,$$@,$$(call respin_rtl,$(1)) $(SDC_$(1)) $(SYNTH_SCRIPT),$$(call synthesize,$(1),rtl.f,$(SDC_$(1)),synth) $$(SYNTH_VERSION))

$(BUILD)/$(1)_respin/synth/$(1).v: $(BUILD)/$(1)_respin/synth/inputs.sha
	@echo "synthesis: $(1) respin"
	@printf '%s\n' $$(call respin_rtl,$(1)) > $(BUILD)/$(1)_respin/synth/rtl.f
	@$$(call synthesize,$(1),$(BUILD)/$(1)_respin/synth/rtl.f,$(SDC_$(1)),$(BUILD)/$(1)_respin/synth)
	@grep -h '^\(cells\|registers\|area\)' $(BUILD)/$(1)_respin/synth/results.txt

.PHONY: synth-$(1)_respin
synth-$(1)_respin: $(BUILD)/$(1)_respin/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call respin_synth_rules,$(level))))

# ECO STAGES
# $(call respin_rules,LEVEL,STAGE,INPUTS)
define respin_rules
$(BUILD)/$(1)_respin/pnr/$(2).sha: $(BUILD)/$(1)/pnr/6_final.odb $(BUILD)/$(1)_respin/synth/$(1).v $(3) flow/$(2).tcl flow/respin.tcl flow/routing.tcl $(call flow_common,$(1)) $(RESPIN_OPTIONS) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$$(call respin_layout,$(1),$(2),pnr,$(1).v) $$(LAYOUT_VERSION))

$(BUILD)/$(1)_respin/pnr/6_final.odb: $(BUILD)/$(1)_respin/pnr/$(2).sha
	@echo "layout: $(1) respin"
	@$$(call respin_layout,$(1),$(2),$(BUILD)/$(1)_respin/pnr,$(BUILD)/$(1)_respin/synth/$(1).v)
	@test -s $$@ || { echo "layout: $(2) wrote no $$@"; exit 1; }
	@grep '^respin: [0-9]' $(BUILD)/$(1)_respin/pnr/$(2).log

$(BUILD)/$(1)_respin/pnr/6_final.def: $(BUILD)/$(1)_respin/pnr/6_final.odb $(EXPORT_SCRIPT)
	@$$(call export_layout,$$<,$$@,$(BUILD)/$(1)_respin/pnr/6_final.v,$(BUILD)/$(1)_respin/pnr/6_final.export.log)

.PHONY: respin-$(1)
respin-$(1): $(BUILD)/$(1)_respin/pnr/6_final.def
endef

$(eval $(call respin_rules,rop_slice,7_respin_slice,))

# SLICE VIEWS
# As the base's, one session a corner, from the respin slice's final database
RESPIN_SLICE_RESULTS := $(BUILD)/rop_slice_respin/pnr
RESPIN_SLICE_VIEWS := $(BUILD)/rop_slice_respin/views/rop_slice.lef $(foreach suffix,SS TT FF,$(BUILD)/rop_slice_respin/views/rop_slice_$(suffix).lib)

$(BUILD)/rop_slice_respin/views/views.sha: $(RESPIN_SLICE_RESULTS)/6_final.odb $(RESPIN_SLICE_RESULTS)/6_final.spef flow/views.tcl $(call flow_common,rop_slice) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(call layout,rop_slice,views,pnr,rop_slice.v) 6_final $(LAYOUT_VERSION))

$(RESPIN_SLICE_RESULTS)/6_final.spef: $(RESPIN_SLICE_RESULTS)/6_final.odb

$(RESPIN_SLICE_VIEWS) &: $(BUILD)/rop_slice_respin/views/views.sha
	@echo "views: rop_slice respin"
	@for corner in slow typical fast; do \
	  CORNER=$$corner STAGE=6_final $(call layout,rop_slice,views,$(RESPIN_SLICE_RESULTS),$(BUILD)/rop_slice_respin/synth/rop_slice.v); \
	  mv $(RESPIN_SLICE_RESULTS)/views.log $(BUILD)/rop_slice_respin/views/$$corner.log; \
	done

.PHONY: respin-views
respin-views: $(RESPIN_SLICE_VIEWS)

# TOP
# The top's session reads the respin slice's abstract and views. The abstract
# must equal the base slice's, since the respin moves no pin of the slice and
# blocks no other layer.
$(eval $(call respin_rules,rop_top,7_respin_top,$(RESPIN_SLICE_VIEWS)))
$(BUILD)/rop_top_respin/pnr/7_respin_top.sha: | respin-abstract

.PHONY: respin-abstract
respin-abstract: $(BUILD)/rop_slice/views/rop_slice.lef $(BUILD)/rop_slice_respin/views/rop_slice.lef
	@cmp -s $^ || { echo "respin: the respin slice's abstract differs from the base's"; exit 1; }
