BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
RUMUR_FLAGS := --threads 2 --pack-state off --quiet
CFLAGS := -O2 -mcx16
LIMIT := 300

PASS := messages messages-arm-resends pipeline pipeline-full

FAIL := messages-no-implied-ack messages-no-probe messages-open-behind messages-late-arm \
        pipeline-no-bypass pipeline-no-interlock pipeline-expiry-unchecked \
        pipeline-queued-slot-free pipeline-two-expiries pipeline-ack-write-port \
        pipeline-full-queued-twice pipeline-full-arm-waits

# variants: source model, constants changed, and for a failing variant the error it must report
messages.src := murphi/messages.m
messages-arm-resends.src := murphi/messages.m
messages-arm-resends.set := ARM_RESENDS=1
pipeline.src := murphi/pipeline.m
pipeline-full.src := murphi/pipeline.m
pipeline-full.set := SLOTS=2 TIMEOUT_MAX=1 FULL_WHEEL=1

messages-no-implied-ack.src := murphi/messages.m
messages-no-implied-ack.set := IMPLIED_ACK=0
messages-no-implied-ack.expect := invariant "every outstanding PSN is timed" failed

messages-no-probe.src := murphi/messages.m
messages-no-probe.set := PROBE_ACKED=0
messages-no-probe.expect := liveness property "every sent packet is acknowledged" violated

messages-open-behind.src := murphi/messages.m
messages-open-behind.set := OPEN_AHEAD=0
messages-open-behind.expect := resend request for a PSN never sent

messages-late-arm.src := murphi/messages.m
messages-late-arm.set := LATE_ARM_CHECK=1
messages-late-arm.expect := arm granted after an ACK event that covers its PSN

pipeline-no-bypass.src := murphi/pipeline.m
pipeline-no-bypass.set := BYPASS=0
pipeline-no-bypass.expect := invariant "an entry at rest matches the sequential model" failed

pipeline-no-interlock.src := murphi/pipeline.m
pipeline-no-interlock.set := INTERLOCK=0
pipeline-no-interlock.expect := invariant "an entry at rest matches the sequential model" failed

pipeline-expiry-unchecked.src := murphi/pipeline.m
pipeline-expiry-unchecked.set := EXPIRY_CHECKS_SLOT=0
pipeline-expiry-unchecked.expect := invariant "an entry at rest matches the sequential model" failed

pipeline-queued-slot-free.src := murphi/pipeline.m
pipeline-queued-slot-free.set := QUEUED_SLOT_BUSY=0
pipeline-queued-slot-free.expect := invariant "an entry at rest matches the sequential model" failed

pipeline-two-expiries.src := murphi/pipeline.m
pipeline-two-expiries.set := ONE_EXPIRY=0
pipeline-two-expiries.expect := retransmit request overwritten

pipeline-ack-write-port.src := murphi/pipeline.m
pipeline-ack-write-port.set := ACK_WRITE_GAP=0
pipeline-ack-write-port.expect := wheel write port taken twice

pipeline-full-queued-twice.src := murphi/pipeline.m
pipeline-full-queued-twice.set := SLOTS=2 TIMEOUT_MAX=1 FULL_WHEEL=1 QUEUE_ONCE=0
pipeline-full-queued-twice.expect := invariant "every due record is queued for expiry" failed

pipeline-full-arm-waits.src := murphi/pipeline.m
pipeline-full-arm-waits.set := SLOTS=2 TIMEOUT_MAX=1 FULL_WHEEL=1 ARM_OWN_SLOT=0
pipeline-full-arm-waits.expect := liveness property "bank drains" violated

edits = $(foreach s,$($(1).set),-e 's/^  $(word 1,$(subst =, ,$(s))) : [0-9]*;/  $(word 1,$(subst =, ,$(s))) : $(word 2,$(subst =, ,$(s)));/')

.PHONY: all check mutants clean
.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: check mutants

check: $(PASS:%=$(BUILD)/%.pass)
	@cat $^
	@echo "model: $(words $(PASS)) passed, 0 failed"

mutants: $(FAIL:%=$(BUILD)/%.fail)
	@cat $^
	@echo "mutants: $(words $(FAIL)) found, 0 missed"

$(BUILD)/%.m: $$($$*.src)
	@mkdir -p $(BUILD)
	sed -e '' $(call edits,$*) $< > $@
	@for s in $($*.set); do grep -q "^  $${s%%=*} : $${s#*=};" $@ || { echo "$*: constant $$s not set"; exit 1; }; done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a model that passes must say so within the time limit
$(BUILD)/%.pass: $(BUILD)/%.bin
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: FAILED (status $$status), see $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: passed, $$(grep -o '[0-9]* states' $(BUILD)/$*.log | tail -1), $$((end - start)) s" > $@

# a variant without a rule must report its own error
$(BUILD)/%.fail: $(BUILD)/%.bin
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$($*.expect)' $(BUILD)/$*.log; then \
	  echo "$*: expected error not reported (status $$status), see $(BUILD)/$*.log"; exit 1; fi; \
	echo '$*: found $($*.expect)' > $@

clean:
	rm -rf $(BUILD)
