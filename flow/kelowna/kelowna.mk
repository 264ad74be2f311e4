KELOWNA_DIR := $(PNR_DIR)/kelowna
PARTITION_LEFS := $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/abstract/$(level).lef)
PARTITION_SS := $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/abstract/$(level)_ss.lib)

# The top reads the partitions' abstracts and slow views in every stage, so
# a new view of either reruns it from the floorplan. KELOWNA_VIEWS names
# another folder of timing views (slice_ss.lib and so on), for a top that
# goes ahead of its partitions.
KELOWNA_VIEWS ?=
ifneq ($(KELOWNA_VIEWS),)
PARTITION_SS := $(foreach level,$(PNR_LEVELS),$(KELOWNA_VIEWS)/$(level)_ss.lib)
endif
KELOWNA_INPUTS := $(PARTITION_LEFS) $(PARTITION_SS)

# the top's stages take a hook file of their own beside the common one
KELOWNA_HOOKS := tools/pnr_hooks_top.tcl

# stage, script and the inputs beyond the level's settings
define kelowna_stage
$(KELOWNA_DIR)/$(1).odb: $(2) flow/kelowna/level.tcl flow/common/platform.tcl constraints/kelowna_func.sdc \
    $(PNR_HOOKS) $(KELOWNA_HOOKS) $(KELOWNA_INPUTS) $(3)
	@mkdir -p $$(@D)/logs
	@echo "layout kelowna $(1)"
	@start=$$$$(date +%s); \
	$(call pnr_run,kelowna,$(2),$(1),HOOKS=$(KELOWNA_HOOKS) VIEW_DIR=$(KELOWNA_VIEWS) \
	  NETLIST=$(SYNTH_DIR)/kelowna_base/synth.v); \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(KELOWNA_DIR)/logs/$(1).time
endef

# The top is laid out from the netlist of its layout base (tools/tools.mk),
# and the logic ECO after the timing ECO takes it to the RTL.
$(eval $(call kelowna_stage,floorplan,flow/kelowna/floorplan.tcl,flow/common/pins.tcl \
  flow/common/floorplan.tcl flow/kelowna/grid.tcl flow/kelowna/edges.tcl $(SYNTH_DIR)/kelowna_base/synth.v))
$(eval $(call kelowna_stage,scan_swap,flow/common/scan_swap.tcl,flow/common/scan.tcl $(KELOWNA_DIR)/floorplan.odb))
$(eval $(call kelowna_stage,place_global,flow/kelowna/place_global.tcl,flow/common/pins.tcl \
  flow/common/scan.tcl flow/kelowna/fences.tcl $(KELOWNA_DIR)/scan_swap.odb))
$(eval $(call kelowna_stage,scan_stitch,flow/kelowna/scan_stitch.tcl,flow/common/scan.tcl \
  flow/common/pins.tcl $(KELOWNA_DIR)/place_global.odb))
$(eval $(call kelowna_stage,placed,flow/kelowna/place_detail.tcl,flow/common/pins.tcl \
  flow/kelowna/fences.tcl flow/kelowna/strip.tcl $(KELOWNA_DIR)/scan_stitch.odb))

$(eval $(call kelowna_stage,cts,flow/kelowna/clock_tree.tcl,flow/common/pins.tcl flow/kelowna/strip.tcl \
  flow/kelowna/fences.tcl flow/kelowna/clock.tcl $(KELOWNA_DIR)/placed.odb))

$(eval $(call kelowna_stage,hold,flow/kelowna/hold.tcl,constraints/kelowna_shift.sdc flow/kelowna/clock.tcl \
  $(KELOWNA_DIR)/cts.odb))
$(eval $(call kelowna_stage,route_global,flow/kelowna/route_global.tcl,$(KELOWNA_DIR)/hold.odb))
$(eval $(call kelowna_stage,antenna,flow/common/antenna.tcl,$(KELOWNA_DIR)/route_global.odb))
$(eval $(call kelowna_stage,route,flow/kelowna/route_detail.tcl,$(KELOWNA_DIR)/antenna.odb))
$(eval $(call kelowna_stage,fill,flow/common/fill.tcl,$(KELOWNA_DIR)/route.odb))
$(eval $(call kelowna_stage,eco,flow/kelowna/eco.tcl,flow/common/checks.tcl $(KELOWNA_DIR)/fill.odb))
$(eval $(call kelowna_stage,logic_eco,flow/kelowna/logic_eco.tcl,flow/common/checks.tcl $(KELOWNA_DIR)/eco.odb))

# The final stage writes the database and DEF and times both modes on the
# extracted wires; the judge, a step of its own as at the partitions, holds
# the findings against the pending list. Unlike the partitions' judge it
# passes a layout that has findings, since some of the top's follow from the
# partitions' views, which sign-off judges again. Its verdict is kept in
# reports/final_judge.txt.
$(KELOWNA_DIR)/final.odb: flow/common/final.tcl flow/common/checks.tcl \
    flow/kelowna/level.tcl flow/common/platform.tcl $(PNR_HOOKS) $(KELOWNA_HOOKS) $(KELOWNA_INPUTS) \
    constraints/kelowna_func.sdc constraints/kelowna_shift.sdc $(KELOWNA_DIR)/logic_eco.odb
	@echo "layout kelowna final"
	@start=$$(date +%s); \
	$(call pnr_run,kelowna,flow/common/final.tcl,final,HOOKS=$(KELOWNA_HOOKS) VIEW_DIR=$(KELOWNA_VIEWS) \
	  FINAL_SOURCE=logic_eco); \
	echo "final $$(( $$(date +%s) - start )) s" > $(KELOWNA_DIR)/logs/final.time

$(KELOWNA_DIR)/reports/final_judge.txt: flow/common/judge.tcl $(KELOWNA_DIR)/final.odb $(wildcard signoff/pending)
	@$(TCLSH) flow/common/judge.tcl kelowna signoff/pending $(KELOWNA_DIR)/reports/final_findings.txt \
	  > $@ || true
	@cat $@

$(KELOWNA_DIR)/final.def: $(KELOWNA_DIR)/final.odb

# GDS: the routed DEF with the kit's cell layouts and the partitions' own
KELOWNA_LEFS = $(firstword $(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef)) \
  $(foreach vt,R L SL,$(firstword $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef))) \
  $(PARTITION_LEFS)
$(KELOWNA_DIR)/final.gds: flow/kelowna/gds.py $(KELOWNA_DIR)/final.odb \
    $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/final.gds) | $(KELOWNA_DIR)/reports/final_judge.txt
	@echo "layout kelowna gds"
	@LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF=$(KELOWNA_DIR)/final.def GDS=$@ ALLOW_EMPTY="fake*" \
	LEFS="$(KELOWNA_LEFS)" \
	CELL_GDS="$(foreach vt,R L SL,$(firstword $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_*.gds)))" \
	PARTITION_GDS="$(foreach level,$(PNR_LEVELS),$(level)=$(PNR_DIR)/$(level)/final.gds)" \
	$(KLAYOUT) -zz -r flow/kelowna/gds.py > $(KELOWNA_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(KELOWNA_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(KELOWNA_DIR)/logs/gds.log

# clock arrivals at both corners, each in a session of its own
KELOWNA_CLOCK_STAGE ?= final
$(KELOWNA_DIR)/reports/clock_$(KELOWNA_CLOCK_STAGE)_%.txt: flow/kelowna/clock_report.tcl flow/kelowna/clock.tcl \
    $(KELOWNA_DIR)/$(KELOWNA_CLOCK_STAGE).odb
	@echo "layout kelowna clocks $*"
	@$(call pnr_run,kelowna,flow/kelowna/clock_report.tcl,clock_$*,HOOKS=$(KELOWNA_HOOKS) VIEW_DIR=$(KELOWNA_VIEWS) \
	  CORNER=$(shell echo $* | tr a-z A-Z) STAGE=$(KELOWNA_CLOCK_STAGE))
	@cat $@

$(KELOWNA_DIR)/placed.def: $(KELOWNA_DIR)/placed.odb

# placed timing at SS, ideal clocks with the constraints' derates and uncertainty
$(KELOWNA_DIR)/reports/placed_timing.rpt: flow/common/timing.tcl flow/kelowna/level.tcl $(KELOWNA_INPUTS) \
  $(KELOWNA_DIR)/placed.odb
	@echo "layout kelowna placed timing"
	@$(call pnr_run,kelowna,flow/common/timing.tcl,timing,HOOKS=$(KELOWNA_HOOKS) VIEW_DIR=$(KELOWNA_VIEWS))
	@head -3 $@

# a first global route on a copy of the placed design, for the strip
$(KELOWNA_DIR)/reports/congestion.txt: flow/kelowna/congestion.tcl flow/kelowna/strip.tcl flow/kelowna/level.tcl $(KELOWNA_INPUTS) \
  $(KELOWNA_DIR)/placed.odb
	@echo "layout kelowna congestion"
	@$(call pnr_run,kelowna,flow/kelowna/congestion.tcl,congestion,HOOKS=$(KELOWNA_HOOKS) VIEW_DIR=$(KELOWNA_VIEWS))
	@cat $@

$(KELOWNA_DIR)/images/placed.png: flow/kelowna/image.tcl $(KELOWNA_DIR)/placed.def
	@echo "layout kelowna picture"
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_LEFS="$(PARTITION_LEFS)" \
	DEF=$(KELOWNA_DIR)/placed.def IMAGE=$@ WIDTH=900 \
	$(OPENROAD) -threads $(PNR_THREADS) -exit flow/kelowna/image.tcl > $(KELOWNA_DIR)/logs/image.log 2>&1 \
	  || { tail -20 $(KELOWNA_DIR)/logs/image.log; exit 1; }

doc/images/kelowna_placed.png: $(KELOWNA_DIR)/images/placed.png
	cp $< $@

# the routed top by its upper wires, small
doc/images/kelowna_routed.png: flow/kelowna/image.tcl $(KELOWNA_DIR)/final.def
	@echo "layout kelowna routed picture"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_LEFS="$(PARTITION_LEFS)" \
	DEF=$(KELOWNA_DIR)/final.def IMAGE=$@ WIDTH=900 SHOWN="M4 M5 M6 M7" \
	$(OPENROAD) -threads $(PNR_THREADS) -exit flow/kelowna/image.tcl > $(KELOWNA_DIR)/logs/image_routed.log 2>&1 \
	  || { tail -20 $(KELOWNA_DIR)/logs/image_routed.log; exit 1; }

.PHONY: pnr-kelowna pnr-kelowna-placed pnr-kelowna-congestion pnr-kelowna-image pnr-kelowna-early
.PHONY: pnr-kelowna-routed-image
pnr-kelowna: $(KELOWNA_DIR)/final.gds
pnr-kelowna-placed: $(KELOWNA_DIR)/reports/placed_timing.rpt
pnr-kelowna-routed-image: doc/images/kelowna_routed.png
.PHONY: pnr-kelowna-clocks
pnr-kelowna-clocks: $(foreach corner,ss ff,$(KELOWNA_DIR)/reports/clock_$(KELOWNA_CLOCK_STAGE)_$(corner).txt)
pnr-kelowna-congestion: $(KELOWNA_DIR)/reports/congestion.txt
pnr-kelowna-image: doc/images/kelowna_placed.png
pnr-kelowna-early: $(KELOWNA_DIR)/placed.def
	signoff run signoff/kelowna.toml --early $< --out $(BUILD)/signoff-early-placed/kelowna -j $(PNR_THREADS)

# the router's own static drop estimate of the top's rows (not a sign-off
# figure), for judging supply grids between layouts
.PHONY: pnr-kelowna-drop
pnr-kelowna-drop: $(KELOWNA_DIR)/reports/final_drop.txt
$(KELOWNA_DIR)/reports/final_drop.txt: flow/kelowna/drop.tcl $(KELOWNA_DIR)/final.odb
	@$(call pnr_run,kelowna,flow/kelowna/drop.tcl,drop,HOOKS=$(KELOWNA_HOOKS) VIEW_DIR=$(KELOWNA_VIEWS))

# the sign-off's static drop of the top's VDD pins (the partitions' supply
# pins among them), 1 um a pixel, red at 14 mV (the top's 2%), from the top's
# whole sign-off run
KELOWNA_SIGNOFF_IR ?= $(BUILD)/signoff/kelowna/ir
.PHONY: kelowna-drop-map
kelowna-drop-map: doc/images/kelowna_drop_vdd.png
doc/images/kelowna_drop_vdd.png: scripts/drop_map.py $(KELOWNA_SIGNOFF_IR)/VDD.voltage.csv
	$(PYTHON) scripts/drop_map.py $(KELOWNA_SIGNOFF_IR)/VDD.voltage.csv $@ --supply 0.7 \
	  --width 729.216 --height 227.88 --scale 14
