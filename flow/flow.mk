ifeq ($(origin PNR_EXE),undefined)
include tools/tools.mk
endif

PNR_DIR := $(BUILD)/pnr
PNR_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_LEVELS := slice alc
PYTHON ?= python3
OPENROAD ?= openroad

macros_slice := fakeregfile_128x64
macros_alc := fakeram_256x128

# level, script, log, further environment
define pnr_run
LEVEL=$(1) BUILD_DIR=$(PNR_DIR)/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) \
NETLIST=$(SYNTH_DIR)/$(1)/synth.v SDC=constraints/$(1)_func.sdc $(4) \
$(PNR_EXE) -threads $(PNR_THREADS) -exit $(2) > $(PNR_DIR)/$(1)/logs/$(3).log 2>&1 \
  || { tail -20 $(PNR_DIR)/$(1)/logs/$(3).log; exit 1; }
endef

# level, stage, script and the inputs beyond the level's settings
# Each stage restarts from the database of the one before, so make reruns
# only the stages from the first whose script or inputs changed.
define pnr_stage
$(PNR_DIR)/$(1)/$(2).odb: $(3) flow/$(1)/level.tcl flow/common/platform.tcl constraints/$(1)_func.sdc $(4)
	@mkdir -p $$(@D)/logs
	@echo "layout $(1) $(2)"
	@start=$$$$(date +%s); \
	$(call pnr_run,$(1),$(3),$(2)); \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" > $(PNR_DIR)/$(1)/logs/$(2).time
endef

define pnr_level
$(call pnr_stage,$(1),floorplan,flow/$(1)/floorplan.tcl,flow/common/pins.tcl flow/common/floorplan.tcl $(SYNTH_DIR)/$(1)/synth.v)
$(call pnr_stage,$(1),scan_swap,flow/common/scan_swap.tcl,flow/common/scan.tcl $(PNR_DIR)/$(1)/floorplan.odb)
$(call pnr_stage,$(1),place_global,flow/common/place_global.tcl,$(PNR_DIR)/$(1)/scan_swap.odb)
$(call pnr_stage,$(1),scan_stitch,flow/common/scan_stitch.tcl,flow/common/scan.tcl $(PNR_DIR)/$(1)/place_global.odb)
$(call pnr_stage,$(1),placed,flow/common/place_detail.tcl,$(PNR_DIR)/$(1)/scan_stitch.odb)

$(PNR_DIR)/$(1)/placed.def: $(PNR_DIR)/$(1)/placed.odb

$(PNR_DIR)/$(1)/reports/placed_timing.rpt: flow/common/timing.tcl $(PNR_DIR)/$(1)/placed.odb
	@echo "layout $(1) placed timing"
	@$(call pnr_run,$(1),flow/common/timing.tcl,timing)
	@head -3 $$@

# trial growth: tree, setup and hold repair on a copy, to size the outline
$(PNR_DIR)/$(1)/reports/trial_area.txt: flow/common/trial.tcl $(PNR_DIR)/$(1)/placed.odb
	@echo "layout $(1) trial"
	@$(call pnr_run,$(1),flow/common/trial.tcl,trial)
	@cat $$@

# views for the top: the constraints without the driving cells, one corner a session
$(PNR_DIR)/$(1)/abstract/view.sdc: constraints/$(1)_func.sdc
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(PNR_DIR)/$(1)/abstract/$(1)_%.lib: flow/common/abstract.tcl $(PNR_DIR)/$(1)/placed.odb $(PNR_DIR)/$(1)/abstract/view.sdc
	@echo "layout $(1) view $$*"
	@$(call pnr_run,$(1),flow/common/abstract.tcl,abstract_$$*,SDC=$(PNR_DIR)/$(1)/abstract/view.sdc CORNER=$$*)

$(PNR_DIR)/$(1)/abstract/$(1).lef: $(PNR_DIR)/$(1)/abstract/$(1)_ss.lib

$(PNR_DIR)/$(1)/images/placed.png: flow/common/image.tcl $(PNR_DIR)/$(1)/placed.odb
	@echo "layout $(1) picture"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(macros_$(1))" \
	DEF=$(PNR_DIR)/$(1)/placed.def IMAGE=$$@ WIDTH=900 \
	$(OPENROAD) -threads $(PNR_THREADS) -exit flow/common/image.tcl > $(PNR_DIR)/$(1)/logs/image.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(1)/logs/image.log; exit 1; }

.PHONY: pnr-$(1) pnr-$(1)-trial pnr-$(1)-abstract pnr-$(1)-check pnr-$(1)-early pnr-$(1)-image
pnr-$(1): $(PNR_DIR)/$(1)/reports/placed_timing.rpt pnr-$(1)-check
pnr-$(1)-trial: $(PNR_DIR)/$(1)/reports/trial_area.txt
pnr-$(1)-abstract: $(foreach corner,ss ff tt,$(PNR_DIR)/$(1)/abstract/$(1)_$(corner).lib) $(PNR_DIR)/$(1)/abstract/$(1).lef
pnr-$(1)-image: $(PNR_DIR)/$(1)/images/placed.png
pnr-$(1)-check: $(PNR_DIR)/$(1)/placed.odb
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(PNR_DIR)/$(1)/placed.def \
	  --platform $(PLATFORM_DIR) --flow flow --limits signoff/$(1).limits.toml
pnr-$(1)-early: $(PNR_DIR)/$(1)/placed.odb
	signoff run signoff/$(1).toml --early $(PNR_DIR)/$(1)/placed.def --out $(BUILD)/signoff-early-placed/$(1)
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

.PHONY: pnr pnr-check pnr-abstract
pnr: $(foreach level,$(PNR_LEVELS),pnr-$(level))
pnr-check: $(foreach level,$(PNR_LEVELS),pnr-$(level)-check)
pnr-abstract: $(foreach level,$(PNR_LEVELS),pnr-$(level)-abstract)

# bad floorplans that the check must refuse
.PHONY: test-floorplan
test-floorplan:
	$(PYTHON) tests/floorplan/run.py
