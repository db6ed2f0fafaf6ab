BUILD ?= ../build/model
THREADS ?= 2
LIMIT ?= 300
MEMORY ?= 2097152

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := l2_link_credits1 l2_link_credits2 pipeline
BROKEN := l2_link_no_s3 pipeline_no_s3

.PHONY: all broken clean
.NOTPARALLEL:
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

broken: $(BROKEN:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

# variants

$(BUILD)/l2_link_credits%.m: l2_link.m | $(BUILD)
	sed 's/^  CREDITS: 1;/  CREDITS: $*;/' $< > $@
	grep -q '^  CREDITS: $*;' $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

# a miss no longer waits for the writeback of its line
$(BUILD)/l2_link_no_s3.m: l2_link.m | $(BUILD)
	sed '/^    & !WritebackQueued(fill\[f\]\.line)$$/d' $< > $@
	! cmp -s $< $@

$(BUILD)/pipeline_no_s3.m: pipeline.m | $(BUILD)
	sed '/^  & !WritebackPending(fill\.line)$$/d' $< > $@
	! cmp -s $< $@

# verifier

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# the verifier exits non-zero on an error or a cover not hit, timeout ends a
# run past LIMIT seconds, and ulimit caps its address space at MEMORY KiB;
# a failure prints the rules of the trace
$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@echo "run $*"
	@ulimit -v $(MEMORY) && timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { \
	  status=$$?; \
	  sed -n '/error trace for/{n;n;p;}' $(BUILD)/$*.log; \
	  grep -E '^Rule ' $(BUILD)/$*.log; \
	  tail -n 3 $(BUILD)/$*.log; \
	  echo "$*: FAILED with status $$status, log in $(BUILD)/$*.log"; \
	  exit 1; }
	@grep -q 'No error found' $(BUILD)/$*.log
	@grep -E 'states, .* rules fired' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /' | tee $@

clean:
	rm -rf $(BUILD)
