ifeq ($(origin PNR_EXE),undefined)
include tools/tools.mk
endif

PNR_DIR := $(BUILD)/pnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_LEVELS := slice alc
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout
TCLSH ?= tclsh

# Runs repeat exactly only with the same thread count, so it is fixed.
PNR_THREADS := 4

macros_slice := fakeregfile_128x64
macros_alc := fakeram_256x128

# level, script, log, further environment
define pnr_run
LEVEL=$(1) BUILD_DIR=$(PNR_DIR)/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) \
NETLIST=$(SYNTH_DIR)/$(1)/synth.v SDC=constraints/$(1)_func.sdc SHIFT_SDC=constraints/$(1)_shift.sdc \
HOOKS=$(PNR_HOOKS) $(4) \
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
$(call pnr_stage,$(1),cts,flow/common/clock_tree.tcl,flow/common/clock.tcl $(PNR_HOOKS) $(PNR_DIR)/$(1)/placed.odb)
$(call pnr_stage,$(1),hold,flow/common/hold.tcl,constraints/$(1)_shift.sdc $(PNR_DIR)/$(1)/cts.odb)
$(call pnr_stage,$(1),route_global,flow/common/route_global.tcl,$(PNR_DIR)/$(1)/hold.odb)
$(call pnr_stage,$(1),antenna,flow/common/antenna.tcl,$(PNR_DIR)/$(1)/route_global.odb)
$(call pnr_stage,$(1),route,flow/common/route_detail.tcl,$(PNR_DIR)/$(1)/antenna.odb)
$(call pnr_stage,$(1),fill,flow/common/fill.tcl,$(PNR_DIR)/$(1)/route.odb)

# The final stage writes the database and DEF, checks the layout and times
# both modes on the extracted wires. The judge then holds its findings
# against the pending list and fails on any that the list lacks; it is a
# step of its own, so that a new pending list judges the same layout again
# and rebuilds nothing. The GDS and the views wait for a passing judge, and
# a failing one removes a GDS of the level, so that no sign-off run takes it.
$(PNR_DIR)/$(1)/final.odb: flow/common/final.tcl flow/common/checks.tcl \
    flow/$(1)/level.tcl flow/common/platform.tcl $(PNR_HOOKS) \
    constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(PNR_DIR)/$(1)/fill.odb
	@echo "layout $(1) final"
	@mkdir -p $(PNR_DIR)/$(1)/logs
	@start=$$$$(date +%s); \
	$(call pnr_run,$(1),flow/common/final.tcl,final); \
	echo "final $$$$(( $$$$(date +%s) - start )) s" > $(PNR_DIR)/$(1)/logs/final.time

$(PNR_DIR)/$(1)/reports/final_judge.txt: flow/common/judge.tcl $(PNR_DIR)/$(1)/final.odb $(wildcard signoff/pending)
	@if $(TCLSH) flow/common/judge.tcl $(1) signoff/pending $(PNR_DIR)/$(1)/reports/final_findings.txt > $$@.new; then \
	  mv -f $$@.new $$@; cat $$@; \
	else \
	  cat $$@.new; rm -f $$@.new $$@ $(PNR_DIR)/$(1)/final.gds; exit 1; \
	fi

$(PNR_DIR)/$(1)/final.def: $(PNR_DIR)/$(1)/final.odb

# GDS: the routed DEF with the kit's cell layouts; the memories have none
$(PNR_DIR)/$(1)/final.gds: flow/common/gds.py $(PNR_DIR)/$(1)/final.odb | $(PNR_DIR)/$(1)/reports/final_judge.txt
	@echo "layout $(1) gds"
	@LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF=$(PNR_DIR)/$(1)/final.def GDS=$$@ ALLOW_EMPTY="fake*" \
	LEFS="$$(firstword $$(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef)) \
	  $$(foreach vt,R L SL,$$(firstword $$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$$(vt)_1x_*.lef))) \
	  $$(foreach macro,$(macros_$(1)),$(PLATFORM_DIR)/lef/$$(macro).lef)" \
	CELL_GDS="$$(foreach vt,R L SL,$$(firstword $$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$$(vt)_*.gds)))" \
	$(KLAYOUT) -zz -r flow/common/gds.py > $(PNR_DIR)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(1)/logs/gds.log; exit 1; }

$(PNR_DIR)/$(1)/reports/placed_timing.rpt: flow/common/timing.tcl $(PNR_DIR)/$(1)/placed.odb
	@echo "layout $(1) placed timing"
	@$(call pnr_run,$(1),flow/common/timing.tcl,timing)
	@head -3 $$@

# trial growth: tree, setup and hold repair on a copy, to size the outline
$(PNR_DIR)/$(1)/reports/trial_area.txt: flow/common/trial.tcl $(PNR_DIR)/$(1)/placed.odb
	@echo "layout $(1) trial"
	@$(call pnr_run,$(1),flow/common/trial.tcl,trial)
	@cat $$@

# views for the top from the routed design: the constraints without the
# driving cells, one corner a session
$(PNR_DIR)/$(1)/abstract/view.sdc: constraints/$(1)_func.sdc
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(PNR_DIR)/$(1)/abstract/$(1)_%.lib: flow/common/abstract.tcl $(PNR_DIR)/$(1)/final.odb $(PNR_DIR)/$(1)/abstract/view.sdc \
    | $(PNR_DIR)/$(1)/reports/final_judge.txt
	@echo "layout $(1) view $$*"
	@$(call pnr_run,$(1),flow/common/abstract.tcl,abstract_$$*,SDC=$(PNR_DIR)/$(1)/abstract/view.sdc CORNER=$$*)

$(PNR_DIR)/$(1)/abstract/$(1).cut.lef: $(PNR_DIR)/$(1)/abstract/$(1)_ss.lib

# the metal and cuts that the GDS draws past the outline, as obstructions
$(PNR_DIR)/$(1)/abstract/$(1).lef: flow/common/abstract_edges.py $(PNR_DIR)/$(1)/abstract/$(1).cut.lef $(PNR_DIR)/$(1)/final.gds
	@echo "layout $(1) abstract edges"
	@LEF_IN=$(PNR_DIR)/$(1)/abstract/$(1).cut.lef GDS=$(PNR_DIR)/$(1)/final.gds LEF=$$@ LEVEL=$(1) \
	$(KLAYOUT) -zz -r flow/common/abstract_edges.py > $(PNR_DIR)/$(1)/logs/abstract_edges.log 2>&1 \
	  || { rm -f $$@; tail -20 $(PNR_DIR)/$(1)/logs/abstract_edges.log; exit 1; }
	@cat $(PNR_DIR)/$(1)/logs/abstract_edges.log

$(PNR_DIR)/$(1)/images/placed.png: flow/common/image.tcl $(PNR_DIR)/$(1)/placed.odb
	@echo "layout $(1) picture"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(macros_$(1))" \
	DEF=$(PNR_DIR)/$(1)/placed.def IMAGE=$$@ WIDTH=900 HIDDEN="M1 M2 M3 M4 M5 V1 V2 V3 V4 V5" \
	$(OPENROAD) -threads $(PNR_THREADS) -exit flow/common/image.tcl > $(PNR_DIR)/$(1)/logs/image.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(1)/logs/image.log; exit 1; }

doc/images/$(1)_routed.png: flow/common/image.tcl $(PNR_DIR)/$(1)/final.odb
	@echo "layout $(1) routed picture"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(macros_$(1))" \
	DEF=$(PNR_DIR)/$(1)/final.def IMAGE=$$@ WIDTH=$(image_width_$(1)) HIDDEN="$(routed_hidden)" \
	$(OPENROAD) -threads $(PNR_THREADS) -exit flow/common/image.tcl > $(PNR_DIR)/$(1)/logs/image_routed.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(1)/logs/image_routed.log; exit 1; }

.PHONY: pnr-$(1) pnr-$(1)-placed pnr-$(1)-trial pnr-$(1)-abstract pnr-$(1)-check pnr-$(1)-early
.PHONY: pnr-$(1)-image pnr-$(1)-routed-image pnr-$(1)-signoff
pnr-$(1): $(PNR_DIR)/$(1)/final.gds pnr-$(1)-check
pnr-$(1)-placed: $(PNR_DIR)/$(1)/reports/placed_timing.rpt pnr-$(1)-check
pnr-$(1)-trial: $(PNR_DIR)/$(1)/reports/trial_area.txt
pnr-$(1)-abstract: $(foreach corner,ss ff tt,$(PNR_DIR)/$(1)/abstract/$(1)_$(corner).lib) $(PNR_DIR)/$(1)/abstract/$(1).lef
pnr-$(1)-image: $(PNR_DIR)/$(1)/images/placed.png
pnr-$(1)-routed-image: doc/images/$(1)_routed.png
pnr-$(1)-check: $(PNR_DIR)/$(1)/placed.odb
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(PNR_DIR)/$(1)/placed.def \
	  --platform $(PLATFORM_DIR) --flow flow --limits signoff/$(1).limits.toml
pnr-$(1)-early: $(PNR_DIR)/$(1)/placed.odb
	signoff run signoff/$(1).toml --early $(PNR_DIR)/$(1)/placed.def --out $(BUILD)/signoff-early-placed/$(1)
# the whole sign-off of the routed partition, one run on the machine at a time
pnr-$(1)-signoff: $(PNR_DIR)/$(1)/final.gds
	@if pgrep -f "signoff [r]un" > /dev/null; then echo "another sign-off run is going"; exit 1; fi
	signoff run signoff/$(1).toml --out $(BUILD)/signoff/$(1)
endef

# The routed pictures show the memories and the M5 wires alone, since the
# cells and the other layers fill them and make them large.
image_width_slice := 340
image_width_alc := 200
routed_hidden := M1 M2 M3 M4 M6 V1 V2 V3 V4 V5 \
  Instances/StdCells/Combinational Instances/StdCells/Sequential \
  {Instances/StdCells/Buffers/Inverters/Timing opt.} Instances/StdCells/Buffers/Inverters/Netlist \
  {Instances/StdCells/Clock tree/Buffer/Inverter} {Instances/StdCells/Clock tree/Clock gate} \
  {Instances/StdCells/Level shifter} {Instances/Physical/Fill cell} Instances/Physical/Endcap \
  Instances/Physical/Welltap {Instances/Physical/Tie high/low}

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

.PHONY: pnr pnr-check pnr-abstract
pnr: $(foreach level,$(PNR_LEVELS),pnr-$(level))
pnr-check: $(foreach level,$(PNR_LEVELS),pnr-$(level)-check)
pnr-abstract: $(foreach level,$(PNR_LEVELS),pnr-$(level)-abstract)

# bad floorplans that the check must refuse
.PHONY: test-floorplan
test-floorplan:
	$(PYTHON) tests/floorplan/run.py
