# register-port resets at each lane count
REGRESET_LANES ?= 2 3 4

.PHONY: regreset-lanes

regreset-lanes:
	BUILD_DIR=$(abspath $(BUILD)) bash tests/regreset/run.sh $(REGRESET_LANES)
