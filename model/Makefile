# Needs the Murphi model checker rumur (Debian package rumur) and a C compiler.

RUMUR   ?= rumur
CC      ?= gcc
THREADS ?= 4
LIMIT   ?= 300
BUILD   ?= ../build/model

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# SEEDED FAULTS
# Each one must fail with the message given (an extended regular expression), so
# that every property is seen to fail. With several threads the first error found
# can differ between runs, hence the alternatives.
history_fault_1 := walker read outside the ring window
history_fault_2 := (fine lookup from|trigger checked against) a word not written for its position
history_fault_3 := (fine lookup from|trigger checked against) a word not written for its position
history_fault_4 := positions out of open order
history_fault_5 := (fine lookup from|trigger checked against) a word not written for its position
history_fault_6 := deadlock
bank_fault_1 := lookup read another page's record
bank_fault_2 := (close|feedback) update lost or out of order|a set holds one tag twice
bank_fault_3 := index banks read and written in one cycle
bank_fault_4 := a set holds one tag twice
bank_fault_5 := a set holds one tag twice

MODELS := history bank
FAULTS := $(foreach n,1 2 3 4 5 6,history_fault_$(n)) $(foreach n,1 2 3 4 5,bank_fault_$(n))

.NOTPARALLEL:
.PHONY: model check-tools clean $(MODELS) $(FAULTS)

model: check-tools $(MODELS) $(FAULTS)

check-tools:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: install the Debian package rumur"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found"; exit 1; }

# MODELS AS DESIGNED
$(MODELS): %: %.m check-tools
	@mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) $< --output $(BUILD)/$*.c
	$(CC) $(MODEL_CFLAGS) $(BUILD)/$*.c -o $(BUILD)/$* -lpthread
	@timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$*: ran past $(LIMIT) s, cut the model down"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	    sed -n '/error trace for/,/^Startstate/p' $(BUILD)/$*.log; echo "$*: FAILED, see $(BUILD)/$*.log"; exit 1; fi
	@echo "$*: no error, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$*.log)"

# MODELS WITH A SEEDED FAULT
$(FAULTS): %: check-tools
	@mkdir -p $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $(lastword $(subst _, ,$*));/' $(firstword $(subst _, ,$*)).m > $(BUILD)/$*.m
	@! cmp -s $(BUILD)/$*.m $(firstword $(subst _, ,$*)).m || { echo "$*: no FAULT constant to set"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --max-errors 1 $(BUILD)/$*.m --output $(BUILD)/$*.c
	$(CC) $(MODEL_CFLAGS) $(BUILD)/$*.c -o $(BUILD)/$* -lpthread
	@timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$*: the seeded fault was not found"; exit 1; fi; \
	  if ! grep -qE "$($*)" $(BUILD)/$*.log; then \
	    echo "$*: failed, but not with \"$($*)\", see $(BUILD)/$*.log"; exit 1; fi
	@echo "$*: failed as it must, with \"$$(grep -oE "$($*)" $(BUILD)/$*.log | head -1)\""

clean:
	rm -rf $(BUILD)
