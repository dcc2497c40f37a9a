# LATENCY COMPARISON
# The release's pipeline latencies against the grade's: the bench runs below
# with the latency probe bound into the bench, on each design's own RTL and
# bench, and a comparison that fails on any difference. Each design's figures
# go to build/latency/NAME.txt, one block a run. latency-bad shows the
# comparison failing on figures edited by hand and on a slice with a second
# S5 register.
LATENCY := build/latency
LATENCY_GRADE := 1100
LATENCY_PROBE := tests/latency/rop_latency_probe.sv
LATENCY_RUNS := +test=workload +l2_latency=8|+test=fills|+test=miss_storm
LATENCY_NAME := $(if $(GRADE),grade$(GRADE),release)
LATENCY_BAD := $(LATENCY)/bad

# $(call latency_files,FOLDER,RTL): the file list of the bench with the probe
latency_files = mkdir -p $(1); \
	printf '%s\n' $(2) $(wildcard tb/models/*.v) $(wildcard tb/cells/*.v) $(BENCH_FILES_rop_top) $(LATENCY_PROBE) > $(1)/files.f

# $(call latency_runs,FOLDER,RESULT): every run on FOLDER/files.f. A run that
# fails leaves a probe error in the result, so that no comparison passes it.
latency_runs = rm -f $(2).part; \
	IFS='|' read -r -a runs <<< '$(LATENCY_RUNS)'; \
	for run in "$${runs[@]}"; do \
	  log=$(1)/$${run//[^A-Za-z0-9=_.-]/_}.log; \
	  status=0; \
	  $(call simulate,$(1)/files.f,$(BENCH_TOP_rop_top),$$run +period_ns=1,$$log,$(1)/cache) || status=$$?; \
	  echo "RUN $$run" >> $(2).part; \
	  grep '^LATENCY ' $$log >> $(2).part || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $$log; then \
	    echo "latency: $$run FAILED, see $$log"; \
	    echo "LATENCY ERROR the bench run failed, see $$log" >> $(2).part; \
	  fi; \
	done; \
	mv $(2).part $(2)

.PHONY: latency latency-runs latency-bad
latency latency-runs latency-bad: THREADS := 4

latency:
	@$(MAKE) --no-print-directory latency-runs GRADE=
	@$(MAKE) --no-print-directory latency-runs GRADE=$(LATENCY_GRADE)
	@python3 scripts/compare_latency.py $(LATENCY)/release.txt $(LATENCY)/grade$(LATENCY_GRADE).txt

latency-runs: $(if $(GRADE),$(BUILD)/src.done)
	@$(call latency_files,$(LATENCY)/$(LATENCY_NAME),$(RTL_rop_top))
	@$(call latency_runs,$(LATENCY)/$(LATENCY_NAME),$(LATENCY)/$(LATENCY_NAME).txt)
	@echo "latency: $(LATENCY)/$(LATENCY_NAME).txt"

# Four edits of the figures, each of which the comparison must fail: one
# maximum a cycle longer, one quantity left out, one never measured and one
# line that cannot be read. Then the runs on a copy of the slice's blend with
# a second S5 register, where the hit path must differ whatever the bench
# says.
LATENCY_EDITS := \
	'hit a cycle longer|$$1 == "LATENCY" && $$2 == "hit" && !done {$$4 = $$4 + 1; done = 1} {print}' \
	'ready_fall left out|$$2 != "ready_fall" {print}' \
	'dist_spacing never measured|$$2 == "dist_spacing" {$$3 = "none"; $$4 = "none"; $$5 = 0} {print}' \
	'a line cut short|{print} NR == 2 {print "LATENCY hit 8"}'

latency-bad: latency-runs
	@mkdir -p $(LATENCY_BAD)
	@for edit in $(LATENCY_EDITS); do \
	  IFS='|' read -r name program <<< "$$edit"; \
	  figures=$(LATENCY_BAD)/$${name// /_}.txt; \
	  awk "$$program" $(LATENCY)/$(LATENCY_NAME).txt > $$figures; \
	  if cmp -s $(LATENCY)/$(LATENCY_NAME).txt $$figures; then \
	    echo "latency-bad: the edit '$$name' changes nothing"; exit 1; \
	  fi; \
	  if python3 scripts/compare_latency.py $(LATENCY)/$(LATENCY_NAME).txt $$figures > $$figures.compare; then \
	    echo "bad input: the comparison passed with $$name"; exit 1; \
	  fi; \
	  echo "bad input: the comparison failed with $$name, as it must:"; grep '^FAIL' $$figures.compare; \
	done
	@rm -rf $(LATENCY_BAD)/s5_stage
	@mkdir -p $(LATENCY_BAD)/s5_stage
	@cp $(filter %/rop_slice_blend.v,$(RTL_rop_top)) $(LATENCY_BAD)/s5_stage/rop_slice_blend.v
	@# patch will not write through the link to the build cache
	@patch --batch --quiet --no-backup-if-mismatch $$(realpath $(LATENCY_BAD)/s5_stage/rop_slice_blend.v) < tests/latency/s5_extra_stage.patch \
	  || { echo "latency-bad: the second S5 register does not apply"; exit 1; }
	@$(call latency_files,$(LATENCY_BAD)/s5_stage,$(filter-out %/rop_slice_blend.v,$(RTL_rop_top)) $(LATENCY_BAD)/s5_stage/rop_slice_blend.v)
	@$(call latency_runs,$(LATENCY_BAD)/s5_stage,$(LATENCY_BAD)/s5_stage.txt)
	@if python3 scripts/compare_latency.py $(LATENCY)/$(LATENCY_NAME).txt $(LATENCY_BAD)/s5_stage.txt > $(LATENCY_BAD)/s5_stage.compare \
	    || ! grep -q '^FAIL hit: DIFFERS' $(LATENCY_BAD)/s5_stage.compare; then \
	  echo "bad input: the comparison did not find the hit path changed by a second S5 register"; exit 1; \
	fi
	@echo "bad input: the comparison failed with a second S5 register, as it must:"
	@grep "^FAIL" $(LATENCY_BAD)/s5_stage.compare | head -n 6; tail -n 1 $(LATENCY_BAD)/s5_stage.compare
