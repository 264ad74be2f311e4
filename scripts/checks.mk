ifeq ($(origin SIM_RUN),undefined)
include tools/tools.mk
endif
include tools/sim.mk

BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_DIR ?= $(BUILD)/pnr

# scan shift simulation of each level, on the placed database or a later one
# The top's logic ECO changes a chain after placement, so the top's check
# reads its final layout.
SCAN_DIR := $(BUILD)/scan
SCAN_STAGE ?= placed
SCAN_STAGE_slice ?= $(SCAN_STAGE)
SCAN_STAGE_alc ?= $(SCAN_STAGE)
SCAN_STAGE_kelowna ?= final
SCAN_THREADS ?= 2
SCAN_LEVELS := slice alc kelowna

scan_lefs_slice := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
scan_lefs_alc := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
scan_lefs_kelowna :=
scan_views_kelowna := $(PNR_DIR)/slice/abstract/slice.lef $(PNR_DIR)/alc/abstract/alc.lef
scan_models_slice := models/fakeregfile_128x64.v
scan_models_alc := models/fakeram_256x128.v
scan_models_kelowna :=
scan_partitions_kelowna := u_slice0=0-3 u_slice1=4-7 u_slice2=8-11 u_slice3=12-15 u_alc=16-17
SCAN_SOURCES := scripts/scan_shift.py scripts/scan_shift.tcl tests/scan/scan_tb.sv

# level, further options
scan_shift = $(PYTHON) scripts/scan_shift.py --level $(1) --platform $(PLATFORM_DIR) \
  $(addprefix --macro-lef ,$(scan_lefs_$(1)) $(scan_views_$(1))) $(addprefix --model ,$(scan_models_$(1))) \
  $(addprefix --partition ,$(scan_partitions_$(1))) \
  --openroad $(OPENROAD) --threads $(SCAN_THREADS) $(2)

# The partitions' abstracts are read but not remade here, since the top's
# placement already depends on them.
define scan_level
$(SCAN_DIR)/$(1)/$(SCAN_STAGE_$(1))/netlist.v: scripts/scan_shift.py scripts/scan_shift.tcl $(PNR_DIR)/$(1)/$(SCAN_STAGE_$(1)).def $(scan_lefs_$(1))
	@mkdir -p $$(@D)
	$$(call scan_shift,$(1),--def $(PNR_DIR)/$(1)/$(SCAN_STAGE_$(1)).def --out $$(@D) --write-netlist)

$(SCAN_DIR)/$(1)/$(SCAN_STAGE_$(1))/scan.ok: $(SCAN_SOURCES) $(SCAN_DIR)/$(1)/$(SCAN_STAGE_$(1))/netlist.v $(scan_models_$(1))
	@rm -f $$@
	$$(call scan_shift,$(1),--netlist $$(@D)/netlist.v --out $$(@D))
	@touch $$@

.PHONY: scan-$(1)
scan-$(1): $(SCAN_DIR)/$(1)/$(SCAN_STAGE_$(1))/scan.ok
endef

$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level,$(level))))

.PHONY: scan scan-faults
scan: $(foreach level,$(SCAN_LEVELS),scan-$(level))

# broken copies of the allocator's netlist, each of which must fail
scan-faults: $(SCAN_DIR)/alc/$(SCAN_STAGE_alc)/netlist.v $(SCAN_SOURCES) tests/scan/faults.py
	$(PYTHON) tests/scan/faults.py --netlist $(SCAN_DIR)/alc/$(SCAN_STAGE_alc)/netlist.v --out $(SCAN_DIR)/faults \
	  -- $(call scan_shift,alc)

# four-state run of the RTL from X through both resets
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_PACKAGE := rtl/common/kelowna_pkg.sv
XCHECK_RTL := $(filter-out $(XCHECK_PACKAGE),$(sort $(wildcard rtl/common/*.sv rtl/alc/*.sv rtl/slice/*.sv rtl/top/*.sv)))
XCHECK_MODELS := $(sort $(wildcard models/*.v))
XCHECK_TB := tests/xcheck/xcheck_tb.sv

$(XCHECK_DIR)/xcheck.ok: $(XCHECK_PACKAGE) $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_TB) tools/sim.mk
	@mkdir -p $(@D)
	@rm -f $@
	@printf '%s\n' $(XCHECK_PACKAGE) $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_TB) > $(@D)/files.f
	@$(call sim_four_state,xcheck_tb,$(@D)/files.f,$(@D)/sim.log) || { cat $(@D)/sim.log; exit 1; }
	@cat $(@D)/sim.log
	@grep -q '^XCHECK PASS' $(@D)/sim.log
	@touch $@

# The same run on a copy of the RTL whose issue register has lost its
# reset, so seq_stall stays unknown. The target passes only if the run fails.
XCHECK_FAULT_DIR := $(XCHECK_DIR)/faults
XCHECK_FAULT_FILE := rtl/alc/alc_issue.sv

$(XCHECK_FAULT_DIR)/caught.ok: $(XCHECK_PACKAGE) $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_TB) tools/sim.mk tests/xcheck/remove_reset.sed
	@mkdir -p $(@D)/rtl
	@rm -f $@
	sed -f tests/xcheck/remove_reset.sed $(XCHECK_FAULT_FILE) > $(@D)/rtl/$(notdir $(XCHECK_FAULT_FILE))
	@! cmp -s $(XCHECK_FAULT_FILE) $(@D)/rtl/$(notdir $(XCHECK_FAULT_FILE)) || { echo "the reset patch did not apply"; exit 1; }
	@printf '%s\n' $(XCHECK_PACKAGE) $(filter-out $(XCHECK_FAULT_FILE),$(XCHECK_RTL)) $(@D)/rtl/$(notdir $(XCHECK_FAULT_FILE)) \
	  $(XCHECK_MODELS) $(XCHECK_TB) > $(@D)/files.f
	@if $(call sim_four_state,xcheck_tb,$(@D)/files.f,$(@D)/sim.log); then \
	  cat $(@D)/sim.log; echo "xcheck-faults: the run without the reset passed"; exit 1; fi
	@grep -m 3 'unknown control output' $(@D)/sim.log || { cat $(@D)/sim.log; echo "xcheck-faults: failed for another reason"; exit 1; }
	@echo "xcheck-faults: caught"
	@touch $@

.PHONY: xcheck xcheck-faults
xcheck: $(XCHECK_DIR)/xcheck.ok
xcheck-faults: $(XCHECK_FAULT_DIR)/caught.ok

# every bench run of the top, unmutated and with each read enable stuck at 1
# (the control mutants that the sign-off's mutation check leaves alive),
# compared output by output in every cycle
MUTANT_DIR := $(BUILD)/mutants
# two runs at a time, of SIM_THREADS each
MUTANT_JOBS ?= 2
MUTANT_CHECK = $(PYTHON) scripts/check_mutants.py --sim '$(SIM_TRACE)' --jobs $(MUTANT_JOBS)

.PHONY: mutant-check mutant-check-bad
mutant-check:
	$(MUTANT_CHECK) --out $(MUTANT_DIR)/check --mutant ren_even_high --mutant ren_odd_high

# The same check with ren_even_e5 stuck at 0, which the masks run shows. The
# target passes only if the check reports a difference.
mutant-check-bad:
	@mkdir -p $(MUTANT_DIR)
	@if $(MUTANT_CHECK) --out $(MUTANT_DIR)/bad --mutant ren_even_low > $(MUTANT_DIR)/bad.log 2>&1; then \
	  cat $(MUTANT_DIR)/bad.log; echo "mutant-check-bad: the visible mutant passed"; exit 1; fi
	@! grep '^FAULT unmutated' $(MUTANT_DIR)/bad.log || { echo "mutant-check-bad: the unmutated design failed"; exit 1; }
	@grep -m 3 '^FAULT ren_even_low: .* trace differs' $(MUTANT_DIR)/bad.log \
	  || { cat $(MUTANT_DIR)/bad.log; echo "mutant-check-bad: failed for another reason"; exit 1; }
	@rm -f $(MUTANT_DIR)/bad/*/*.trace
	@echo "mutant-check-bad: caught"

# Gaps at short edges on M1 to M3 of each level's GDS, over the whole die,
# against the design rule manual's values (scripts/short_edge_gaps.py). The
# sign-off's DRC deck drops these gaps and reads windows of a large die. The
# report is kept either way; the stamp only on a pass.
SHORT_EDGE_DIR := $(BUILD)/short_edges
SHORT_EDGE_LEVELS := slice alc kelowna
SHORT_EDGE_THREADS ?= 8

define short_edge_level
$(SHORT_EDGE_DIR)/$(1).ok: scripts/short_edge_gaps.py $(PNR_DIR)/$(1)/final.gds
	@mkdir -p $$(@D)
	@rm -f $$@
	@$(PYTHON) scripts/short_edge_gaps.py --gds $(PNR_DIR)/$(1)/final.gds --threads $(SHORT_EDGE_THREADS) \
	  --report $(SHORT_EDGE_DIR)/$(1).txt > $(SHORT_EDGE_DIR)/$(1).log 2>&1; status=$$$$?; \
	  cat $(SHORT_EDGE_DIR)/$(1).log; [ $$$$status -eq 0 ]
	@touch $$@

.PHONY: short-edges-$(1)
short-edges-$(1): $(SHORT_EDGE_DIR)/$(1).ok
endef

$(foreach level,$(SHORT_EDGE_LEVELS),$(eval $(call short_edge_level,$(level))))

.PHONY: short-edges short-edges-faults
short-edges: $(foreach level,$(SHORT_EDGE_LEVELS),short-edges-$(level))

# drawn layouts that break each rule once, one that meets each exactly, and
# inputs that stop the check
short-edges-faults: scripts/short_edge_gaps.py tests/short_edges/run.py
	$(PYTHON) tests/short_edges/run.py
