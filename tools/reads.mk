# INDEX READS
# Included by the Makefile after equivalence.mk. Each level's reference, with
# the libraries and boxes of the final proofs, written with its findings and
# as JSON. The check fails on every finding of a read that can pass the end
# of its array, and on every read in the JSON whose index can reach past its
# array, since the findings name only the first such read of an array in a
# module.
READS := $(BUILD)/reads
READS_SCRIPT := scripts/index_reads.py

# $(call index_reads,LEVEL,FOLDER,RTL_FILES,LABEL)
index_reads = rm -rf $(2); mkdir -p $(2); \
	gatesyn ref --top $(1) $(foreach lib,$(call final_equiv_libs,$(1)),--lib $(lib)) \
	  $(foreach box,$(FINAL_EQUIV_BOXES_$(1)),--blackbox $(box)) --threads $(THREADS) \
	  --findings $(2)/ref.v.found --json $(2)/ref.json -o $(2)/ref.v $(3) > $(2)/ref.log 2>&1 \
	  || { tail -n 40 $(2)/ref.log; exit 1; }; \
	status=0; \
	if grep 'can pass the end' $(2)/ref.v.found | sed 's/^warning /FAIL /; s/: simulation gives.*//'; then status=1; fi; \
	python3 $(READS_SCRIPT) --label "$(4)" $(2)/ref.json || status=1; \
	exit $$status

.PHONY: index-reads $(foreach level,$(LEVELS),index-reads-$(level)) index-reads-bad
$(foreach level,$(LEVELS),index-reads-$(level)): index-reads-%: $(READS_SCRIPT) $(if $(GRADE),$(BUILD)/src.done)
	@$(call index_reads,$*,$(READS)/$*,$(RTL_$*),$*)

index-reads: $(foreach level,$(LEVELS),index-reads-$(level))

# BAD INPUT
# Three reads of five-entry arrays by three-bit indices, two of them of one
# array, must fail, and the read of an eight-entry array must pass
READS_BAD := $(BUILD)/bad/index_reads

index-reads-bad: $(READS_SCRIPT) tests/cases/index_reads_five.v
	@mkdir -p $(BUILD)/bad
	@if ( $(call index_reads,index_reads_five,$(READS_BAD),tests/cases/index_reads_five.v,bad input) ) > $(READS_BAD).txt; then \
	  echo "bad input: index reads passed tests/cases/index_reads_five.v"; exit 1; \
	fi
	@if ! grep -q '^index reads: bad input: 3 of 4 ' $(READS_BAD).txt; then \
	  echo "bad input: index reads did not find exactly three of four reads out of range"; cat $(READS_BAD).txt; exit 1; \
	fi
	@echo "bad input: index reads failed on tests/cases/index_reads_five.v, as it must:"
	@cat $(READS_BAD).txt
