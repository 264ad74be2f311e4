# PAIRS writes into streams of pairs at every lane count, on package copies
PAIRS_LANES ?= 2 3 4

.PHONY: pairs-lanes

pairs-lanes:
	BUILD_DIR=$(abspath $(BUILD)) bash tests/pairs/run.sh $(PAIRS_LANES)
