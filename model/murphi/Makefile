BUILD ?= ../../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS := -O2 -mcx16 -pthread
THREADS ?= 4
TIMEOUT ?= 300

MESSAGES_FAULTS := FaultNoMissHold FaultNoBusHold FaultNoMetaHold \
	FaultGrantWithoutBuffer FaultEarlyFillCredit FaultReservedNoRows \
	FaultTagWithoutSurface
PIPELINE_FAULTS := FaultShortWindow FaultReplaySpacing FaultReplayInFill \
	FaultEarlyUnpend FaultVictimInFlight FaultMissBeforeEviction

.PHONY: model model-faults tool clean

# The pipeline runs twice: as written, with one top register on the ready
# path so that five quads can fill the miss queue, and with the three of the
# quad port contract, where the queue cannot fill.
INTERFACE_TIMING := -e 's/^  TopDelay: 1;/  TopDelay: 3;/' \
	-e 's/^  Window: 4;/  Window: 6;/' \
	-e 's/^  QueueSize: 6;/  QueueSize: 8;/' \
	-e '/^cover "miss queue full"/d'

model: tool
	@mkdir -p $(BUILD)
	@cp messages.m pipeline.m $(BUILD)/
	@sed $(INTERFACE_TIMING) pipeline.m > $(BUILD)/pipeline_interface.m
	@grep -q '^  TopDelay: 3;' $(BUILD)/pipeline_interface.m || { echo "FAIL pipeline_interface: constants not found"; exit 1; }
	@for name in messages pipeline pipeline_interface; do \
	  echo "model $$name"; \
	  $(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c || exit 1; \
	  timeout $(TIMEOUT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 '^State Space Explored' $(BUILD)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$$name.log; then \
	    echo "FAIL $$name (exit $$status, see $(BUILD)/$$name.log)"; exit 1; \
	  fi; \
	  echo "PASS $$name"; \
	done

# Every variant must stop on an error trace of its own, not on a timeout.
model-faults: tool
	@mkdir -p $(BUILD)/faults
	@failed=0; \
	for spec in $(addprefix messages:,$(MESSAGES_FAULTS)) $(addprefix pipeline:,$(PIPELINE_FAULTS)); do \
	  name=$${spec%%:*}; fault=$${spec#*:}; out=$(BUILD)/faults/$$name-$$fault; \
	  sed "s/^  $$fault: false;/  $$fault: true;/" $$name.m > $$out.m; \
	  if ! grep -q "^  $$fault: true;" $$out.m; then echo "FAIL $$name $$fault: no such switch"; failed=1; continue; fi; \
	  $(RUMUR) --quiet --threads $(THREADS) --output $$out.c $$out.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$out $$out.c || exit 1; \
	  timeout $(TIMEOUT) $$out > $$out.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $$out.log; then \
	    echo "caught $$name $$fault: $$(grep -m1 -E 'Assertion failed|invariant .* failed|violated|deadlock' $$out.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL $$name $$fault not caught (exit $$status)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

tool:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }

clean:
	rm -rf $(BUILD)
