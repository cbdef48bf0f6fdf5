# Murphi models of the scoreboard ordering protocol, checked with rumur.
# Each configuration is the model file with some constants replaced.

BUILD ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 600
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
RUMUR_FLAGS ?= --threads $(THREADS) --deadlock-detection stuck

set = -e 's/^  $(1): [0-9]*;/  $(1): $(2);/'

# configurations
protocol_source := ksb_protocol.m
protocol_edit :=
protocol_keys_source := ksb_protocol.m
protocol_keys_edit := $(call set,SLOTS,4) $(call set,PIXELS,1) $(call set,TICKETS,5) \
  $(call set,LIMIT,4) $(call set,MASKS,2)
protocol_stall_source := ksb_protocol.m
protocol_stall_edit := $(call set,SLOTS,4) $(call set,PIXELS,1) $(call set,TICKETS,4) \
  $(call set,LIMIT,3) $(call set,MASKS,2)
protocol_squash_source := ksb_protocol.m
protocol_squash_edit := $(call set,PIXELS,1) $(call set,TICKETS,4) $(call set,LIMIT,3) \
  $(call set,MASKS,2) $(call set,OPAQUE_FIRST,0) $(call set,SQUASH,1)
bank_kill_source := ksb_bank.m
bank_kill_edit := $(call set,WORDS,1) $(call set,PROGRESS,0)
bank_live_source := ksb_bank.m
bank_live_edit := $(call set,WORDS,1) $(call set,SLOTS,2)
bank_words_source := ksb_bank.m
bank_words_edit := $(call set,PIXELS,1) $(call set,MASKS,2) $(call set,PROGRESS,0)
bank_stall_source := ksb_bank.m
bank_stall_edit := $(call set,TICKETS,2) $(call set,LIMIT,1) $(call set,PROGRESS,0)

CONFIGS := protocol protocol_keys protocol_stall protocol_squash bank_kill bank_live bank_words bank_stall

# seeded faults, each expected to fail
protocol_bug1_source := ksb_protocol.m
protocol_bug1_edit := $(call set,BUG,1)
protocol_bug3_source := ksb_protocol.m
protocol_bug3_edit := $(call set,BUG,3)
protocol_bug4_source := ksb_protocol.m
protocol_bug4_edit := $(call set,BUG,4)
protocol_bug5_source := ksb_protocol.m
protocol_bug5_edit := $(call set,BUG,5)
protocol_bug6_source := ksb_protocol.m
protocol_bug6_edit := $(call set,BUG,6)
bank_bug1_source := ksb_bank.m
bank_bug1_edit := $(call set,WORDS,1) $(call set,BUG,1)
bank_bug2_source := ksb_bank.m
bank_bug2_edit := $(bank_stall_edit) $(call set,BUG,2)
bank_bug3_source := ksb_bank.m
bank_bug3_edit := $(bank_kill_edit) $(call set,BUG,3)
bank_bug5_source := ksb_bank.m
bank_bug5_edit := $(bank_kill_edit) $(call set,BUG,5)
bank_bug6_source := ksb_bank.m
bank_bug6_edit := $(bank_kill_edit) $(call set,BUG,6)
bank_bug7_source := ksb_bank.m
bank_bug7_edit := $(bank_kill_edit) $(call set,BUG,7)

SEEDED := protocol_bug1 protocol_bug3 protocol_bug4 protocol_bug5 protocol_bug6 \
  bank_bug1 bank_bug2 bank_bug3 bank_bug5 bank_bug6 bank_bug7

.PHONY: model seeded clean
.SECONDARY:

model: $(CONFIGS:%=$(BUILD)/%.log)

seeded: $(SEEDED:%=$(BUILD)/%.seeded)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: Makefile | $(BUILD)
	sed -e '' $($*_edit) $($*_source) > $@

$(foreach run,$(CONFIGS) $(SEEDED),$(eval $(BUILD)/$(run).m: $($(run)_source)))

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes when the verifier exits 0 within the time limit.
$(BUILD)/%.log: $(BUILD)/%.bin
	/usr/bin/time -f "elapsed %e s" timeout $(TIMEOUT) $< > $@.run 2>&1; \
	status=$$?; grep -A2 -e "^Status" -e "error trace for" $@.run; grep -e "states, " -e "^elapsed" $@.run; \
	if [ $$status -ne 0 ]; then exit 1; fi; mv $@.run $@

# A seeded fault passes when the verifier reports an error.
$(BUILD)/%.seeded: $(BUILD)/%.bin
	/usr/bin/time -f "elapsed %e s" timeout $(TIMEOUT) $< > $@.run 2>&1; \
	status=$$?; grep -A2 "error trace for" $@.run; grep -e "states, " -e "^elapsed" $@.run; \
	if [ $$status -ne 1 ]; then echo "$*: no counterexample"; exit 1; fi; mv $@.run $@

clean:
	rm -rf $(BUILD)
