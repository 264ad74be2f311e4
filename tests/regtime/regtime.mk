# register-port acknowledge timing at each lane count
REGTIME_LANES ?= 2 3 4

.PHONY: regtime-lanes

regtime-lanes:
	BUILD_DIR=$(abspath $(BUILD)) bash tests/regtime/run.sh $(REGTIME_LANES)
