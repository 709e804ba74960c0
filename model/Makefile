BUILD ?= ../build/murphi
THREADS ?= 4
MODELS = gather gather_pipe
FAULTS = 1 2 3

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off --pack-state off
CFLAGS = -std=c11 -O2 -mcx16

.PHONY: model faults clean
.SECONDARY:

# STATE SPACE

model: $(MODELS:%=$(BUILD)/%)
	@for m in $(MODELS); do \
	  echo "== $$m"; \
	  timeout 300 $(BUILD)/$$m > $(BUILD)/$$m.log 2>&1; status=$$?; \
	  grep -A6 "^Status" $(BUILD)/$$m.log | grep -E "error|states"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$m.log; then \
	    tail -60 $(BUILD)/$$m.log; echo "MODEL FAIL $$m (exit $$status)"; exit 1; \
	  fi; \
	done; echo "MODEL PASS"

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# SEEDED FAULTS

# Every model has a FAULT constant that breaks one rule on purpose. Each faulty copy must
# report an error, or the properties are not watching that rule.
faults:
	@mkdir -p $(BUILD)/faults
	@for m in $(MODELS); do for f in $(FAULTS); do \
	  copy=$(BUILD)/faults/$$m-$$f; \
	  sed "s/^  FAULT: 0;/  FAULT: $$f;/" $$m.m > $$copy.m; \
	  grep -q "^  FAULT: $$f;" $$copy.m || { echo "FAULT FAIL $$m $$f: no FAULT constant"; exit 1; }; \
	  rumur $(RUMUR_FLAGS) --output $$copy.c $$copy.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$copy $$copy.c -lpthread || exit 1; \
	  timeout 300 $$copy > $$copy.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $$copy.log; then \
	    echo "$$m fault $$f caught: $$(grep -m1 -E "failed" $$copy.log | sed "s/^[[:space:]]*//")"; \
	  else \
	    echo "FAULT FAIL $$m $$f not caught (exit $$status)"; exit 1; \
	  fi; \
	done; done; echo "FAULTS CAUGHT"

clean:
	rm -rf $(BUILD)
