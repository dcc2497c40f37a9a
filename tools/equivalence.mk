# FINAL EQUIVALENCE
# Included by the Makefile after respin.mk. Each level's final netlist of both
# revisions against its own RTL in functional mode, each in a folder of its
# own that is written afresh on every run. At the top the slice is a black box
# on both sides, compared at its pins.
FINAL_EQUIV_CONFIGS := rop_slice rop_top rop_slice_respin rop_top_respin
FINAL_EQUIV_THREADS := 4
FINAL_EQUIV_BUDGET := 600
FINAL_EQUIV_SUMMARY := tools/eqcheck/summary.py
FINAL_EQUIV_REMOVED := scan_out
FINAL_EQUIV_NAMES := tools/eqcheck/name_spares.py

final_equiv_level = $(patsubst %_respin,%,$(1))
final_equiv_dir = $(BUILD)/$(1)/equivalence_final

# The patched tree's list is read only when the recipe runs, after respin-src
final_equiv_rtl = $(if $(filter %_respin,$(1)),$(call respin_rtl,$(call final_equiv_level,$(1))),$(RTL_$(1)))

# LIBRARIES AND BOXES
FINAL_EQUIV_MACROS_rop_slice := fakeregfile_128x64
FINAL_EQUIV_MACROS_rop_top := fakeram_256x64 fakeregfile_64x64
FINAL_EQUIV_BOXES_rop_top := rop_slice
final_equiv_libs = $(EQUIV_LIBS) $(foreach macro,$(FINAL_EQUIV_MACROS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# $(call final_reference,LEVEL,OUT,RTL_FILES)
final_reference = gatesyn ref --top $(1) $(foreach lib,$(call final_equiv_libs,$(1)),--lib $(lib)) \
	$(foreach box,$(FINAL_EQUIV_BOXES_$(1)),--blackbox $(box)) \
	$(foreach port,$(FINAL_EQUIV_REMOVED),--remove-port $(port)) --findings $(2).found -o $(2) $(3) \
	> $(2).log 2>&1 || { tail -n 40 $(2).log; exit 1; }

# $(call final_job,LEVEL,OUT)
final_job = sed -e "s|@LIBS@|$(foreach lib,$(call final_equiv_libs,$(1)),'$(lib)',)|; s|,]|]|; \
	s|@THREADS@|$(FINAL_EQUIV_THREADS)|; s|@BUDGET@|$(FINAL_EQUIV_BUDGET)|" tools/eqcheck/final_$(1).yaml > $(2)

# $(call final_prove,FOLDER,LABEL,SUMMARY_OPTIONS): the checker in the real
# folder, then one line from its report. The line's verdict decides, so that
# an undecided proof or a missing report fails.
final_prove = folder=$$(realpath $(1)); start=$$SECONDS; status=0; \
	( cd $$folder && eqcheck --config job.yaml > eqcheck.log 2>&1 ) || status=$$?; \
	python3 $(FINAL_EQUIV_SUMMARY) $$folder/report.json --label "$(2)" --status $$status \
	  --seconds $$((SECONDS - start)) $(3) \
	|| { grep -v 'search is at work' $$folder/eqcheck.log | cut -c 27- | tail -n 8; exit 1; }

# $(call final_equivalence,CONFIG,FOLDER,NETLIST,LABEL,SUMMARY_OPTIONS)
# The shell stops at the first step that fails.
final_equivalence = rm -rf $(2); mkdir -p $(2)/in; \
	$(call final_reference,$(call final_equiv_level,$(1)),$(2)/in/ref.v,$(call final_equiv_rtl,$(1))); \
	$(call drop_outputs,$(3),$(2)/in/net.v,$(FINAL_EQUIV_REMOVED)); \
	python3 $(FINAL_EQUIV_NAMES) $(2)/in/net.v > $(2)/name_spares.log; \
	cp -r $(BUILD)/$(1)/synth/stages $(2)/in/stages; \
	$(call final_job,$(call final_equiv_level,$(1)),$(2)/job.yaml); \
	$(call final_prove,$(2),$(4),$(5))

# STEPS
final_equiv_inputs = $(BUILD)/$(1)/pnr/6_final.def $(BUILD)/$(1)/synth/$(call final_equiv_level,$(1)).v \
	tools/eqcheck/final_$(call final_equiv_level,$(1)).yaml $(FINAL_EQUIV_SUMMARY) $(FINAL_EQUIV_NAMES) $(EQUIV_DROP_SCRIPT) \
	$(if $(filter %_respin,$(1)),$(RESPIN)/src.done)

.PHONY: $(addprefix equivalence-,$(FINAL_EQUIV_CONFIGS))
$(foreach config,$(FINAL_EQUIV_CONFIGS),$(eval equivalence-$(config): $(call final_equiv_inputs,$(config))))
$(addprefix equivalence-,$(FINAL_EQUIV_CONFIGS)): equivalence-%:
	@$(call final_equivalence,$*,$(call final_equiv_dir,$*),$(BUILD)/$*/pnr/6_final.v,equivalence: $* 6_final against its RTL)

# BAD INPUT
# The slice's final proof on a copy of its netlist with one NAND2 turned into
# a NOR2 must end not equivalent, with exit 1
FINAL_EQUIV_BAD := $(BUILD)/bad/equivalence_final

.PHONY: equivalence-bad
equivalence-bad: $(call final_equiv_inputs,rop_slice) tests/cases/netlist_gate_swap.py
	@mkdir -p $(BUILD)/bad
	@python3 tests/cases/netlist_gate_swap.py $(BUILD)/rop_slice/pnr/6_final.v $(BUILD)/bad/gate_swapped.v
	@$(call final_equivalence,rop_slice,$(FINAL_EQUIV_BAD),$(BUILD)/bad/gate_swapped.v,bad input: rop_slice with one gate swapped,--expect NOT-EQUIVALENT)
