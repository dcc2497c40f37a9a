# REVIEW BENCH
# The bench's runs again in the four-state simulator, under a top that also
# watches the slices' write ports, the fill timing and the L2 credit counters
# inside the block. Included from the Makefile after tools.mk.
# REVIEW_RTL can name other RTL files, REVIEW_RUNS other runs ('|' between).
BUILD ?= build
REVIEW ?= $(BUILD)/review
REVIEW_RTL ?= $(RTL_rop_top)
REVIEW_RUNS ?= $(BENCH_RUNS_rop_top)
REVIEW_BENCH := tests/review/rop_review_tb.sv
REVIEW_TOP := rop_review_tb

# A run passes when the bench's verdict and then the review's are both PASS
.PHONY: review
review: THREADS := 4
review: $(BUILD)/designs.mk
	@mkdir -p $(REVIEW)
	@printf '%s\n' $(REVIEW_RTL) $(wildcard tb/models/*.v) $(wildcard tb/cells/*.v) $(BENCH_FILES_rop_top) \
	  $(REVIEW_BENCH) > $(REVIEW)/files.f
	@failed=0; \
	IFS='|' read -r -a runs <<< '$(REVIEW_RUNS)'; \
	for run in "$${runs[@]}"; do \
	  log=$(REVIEW)/$${run//[^A-Za-z0-9=_.-]/_}.log; \
	  $(call simulate,$(REVIEW)/files.f,$(REVIEW_TOP),$$run +period_ns=1,$$log,$(REVIEW)/cache) || true; \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  review=$$(grep -E '^REVIEW (PASS|FAIL)' $$log | tail -n 1); \
	  if [ "$$bench" = "BENCH PASS" ] && [ "$$review" = "REVIEW PASS" ]; then \
	    echo "review: $$run passed"; \
	  else \
	    echo "review: $$run FAILED (bench: $${bench:-no verdict}; review: $${review:-no verdict}), see $$log" | cut -c1-400; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
