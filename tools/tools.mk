SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

SYNTH_THREADS ?= 4
SYNTH_SCRIPT := tools/synth.tcl
PNR_EXE := $(shell command -v $(PNR))
PNR_HOOKS := tools/pnr_hooks.tcl
SIM_RUN := $(SIM) sim
SIM_VERILATE := $(SIM) verilate
# four-state run for scripts/check_mutants.py, which fills in {top} and {files}
SIM_TRACE = $(SIM_RUN) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --seed 1 --top {top} -f {files}
EQUIV_RUN := $(EQUIV) --config

BUILD ?= build
SYNTH_DIR := $(BUILD)/synth

RTL_COMMON := $(wildcard rtl/common/*.sv)
RTL_SLICE := $(RTL_COMMON) $(wildcard rtl/slice/*.sv)
RTL_ALC := $(RTL_COMMON) $(wildcard rtl/alc/*.sv)
RTL_TOP := $(RTL_COMMON) $(wildcard rtl/top/*.sv rtl/alc/*.sv rtl/slice/*.sv)

# partitions' timing views, once the layout has written them
PARTITION_VIEWS ?=

# synthesis, one level at a time
$(SYNTH_DIR)/slice/synth.v: $(SYNTH_SCRIPT) constraints/slice_func.sdc $(RTL_SLICE)
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT) slice $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

$(SYNTH_DIR)/alc/synth.v: $(SYNTH_SCRIPT) constraints/alc_func.sdc $(RTL_ALC)
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT) alc $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

$(SYNTH_DIR)/kelowna/synth.v: $(SYNTH_SCRIPT) constraints/kelowna_func.sdc $(RTL_TOP) $(PARTITION_VIEWS)
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT) kelowna $(@D) rtl/common/kelowna_pkg.sv "$(PARTITION_VIEWS)" > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# The top's layout starts from an older register port, which the logic ECO
# of its last layout stage takes to the RTL (flow/kelowna/logic_eco.tcl).
KELOWNA_BASE_RTL := flow/kelowna/base/top_reg_port.sv
$(SYNTH_DIR)/kelowna_base/synth.v: $(SYNTH_SCRIPT) constraints/kelowna_func.sdc $(KELOWNA_BASE_RTL) \
    $(filter-out $(addprefix rtl/top/,$(notdir $(KELOWNA_BASE_RTL))),$(RTL_TOP)) $(PARTITION_VIEWS)
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_REPLACE="$(KELOWNA_BASE_RTL)" $(SYNTH) $(SYNTH_SCRIPT) kelowna $(@D) \
	  rtl/common/kelowna_pkg.sv "$(PARTITION_VIEWS)" > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

.PHONY: synth synth-slice synth-alc synth-kelowna
synth-slice: $(SYNTH_DIR)/slice/synth.v
synth-alc: $(SYNTH_DIR)/alc/synth.v
synth-kelowna: $(SYNTH_DIR)/kelowna/synth.v
synth: synth-slice synth-alc synth-kelowna $(SYNTH_DIR)/kelowna_base/synth.v

# the tools that the build needs, with their versions
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; done
	@$(SYNTH) --version | head -1
	@$(PNR) -version 2>&1 | head -1

include tools/equiv.mk
