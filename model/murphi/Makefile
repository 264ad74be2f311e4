BUILD ?= ../../build
OUT := $(BUILD)/murphi
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300

MODELS := regport pipeline

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(OUT)/%.ok)

# unpacked states run the pipeline model a fifth faster, and memory is not the limit
$(OUT)/pipeline.c: RUMUR_FLAGS := --pack-state off

$(OUT)/%.c: %.m
	@mkdir -p $(@D)
	rumur --threads $(THREADS) $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The checker fails a liveness property that it could not prove for every
# state, so an exit status of 0 with its closing line is a full pass.
$(OUT)/%.ok: $(OUT)/%
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(OUT)/$*.log 2>&1 \
	  || { tail -n 60 $(OUT)/$*.log; echo "$*: failed or ran past $(TIME_LIMIT) s"; exit 1; }
	grep -q 'No error found' $(OUT)/$*.log || { tail -n 60 $(OUT)/$*.log; exit 1; }
	! grep -q 'violated\|Assertion failed\|deadlock\|error(s) found' $(OUT)/$*.log
	grep ' states, ' $(OUT)/$*.log
	touch $@

clean:
	rm -f $(foreach m,$(MODELS),$(OUT)/$(m) $(OUT)/$(m).c $(OUT)/$(m).log $(OUT)/$(m).ok)
