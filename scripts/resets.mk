BUILD ?= build
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# asynchronously asserted resets of the top's netlist, sampled once and
# handed on by one flip-flop
RESET_DIR := $(BUILD)/resets
RESET_NETLIST := $(BUILD)/synth/kelowna/synth.v
RESET_PORTS := rst_n rst_reg_n
RESET_KIT := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))
RESET_MEMORIES := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

.PHONY: reset-check reset-check-bad

# The top is synthesized with its partitions as black boxes, whose pin
# directions come from their RTL. The kit's Liberty goes to the shell as
# patterns, so a pattern that finds no file reaches the check and fails.
reset-check: scripts/check_resets.py $(RESET_NETLIST)
	@mkdir -p $(RESET_DIR)
	$(PYTHON) scripts/check_resets.py --netlist $(RESET_NETLIST) $(addprefix --reset ,$(RESET_PORTS)) \
	  --box alc --box slice --ports rtl/alc/alc.sv --ports rtl/slice/slice.sv \
	  --liberty $(RESET_KIT) $(RESET_MEMORIES) --report $(RESET_DIR)/report.txt

# fixtures of the old pipelines and of a good one
reset-check-bad: scripts/check_resets.py
	$(PYTHON) tests/resets/run.py --platform $(PLATFORM_DIR) --out $(RESET_DIR)/fixtures
