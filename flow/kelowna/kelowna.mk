KELOWNA_DIR := $(PNR_DIR)/kelowna
PARTITION_LEFS := $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/abstract/$(level).lef)
PARTITION_SS := $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/abstract/$(level)_ss.lib)

# The top reads the partitions' abstracts and slow views in every stage, so
# a new view of either reruns it from the floorplan.
KELOWNA_INPUTS := $(PARTITION_LEFS) $(PARTITION_SS)

$(eval $(call pnr_stage,kelowna,floorplan,flow/kelowna/floorplan.tcl,$(KELOWNA_INPUTS) \
  flow/common/pins.tcl flow/common/floorplan.tcl flow/kelowna/grid.tcl flow/kelowna/edges.tcl \
  $(SYNTH_DIR)/kelowna/synth.v))
$(eval $(call pnr_stage,kelowna,scan_swap,flow/common/scan_swap.tcl,$(KELOWNA_INPUTS) \
  flow/common/scan.tcl $(KELOWNA_DIR)/floorplan.odb))
$(eval $(call pnr_stage,kelowna,place_global,flow/kelowna/place_global.tcl,$(KELOWNA_INPUTS) \
  flow/common/pins.tcl flow/common/scan.tcl flow/kelowna/fences.tcl $(KELOWNA_DIR)/scan_swap.odb))
$(eval $(call pnr_stage,kelowna,scan_stitch,flow/kelowna/scan_stitch.tcl,$(KELOWNA_INPUTS) \
  flow/common/scan.tcl $(KELOWNA_DIR)/place_global.odb))
$(eval $(call pnr_stage,kelowna,placed,flow/kelowna/place_detail.tcl,$(KELOWNA_INPUTS) \
  flow/common/pins.tcl flow/kelowna/fences.tcl $(KELOWNA_DIR)/scan_stitch.odb))

$(KELOWNA_DIR)/placed.def: $(KELOWNA_DIR)/placed.odb

# placed timing at SS, ideal clocks with the constraints' derates and uncertainty
$(KELOWNA_DIR)/reports/placed_timing.rpt: flow/common/timing.tcl flow/kelowna/level.tcl $(KELOWNA_INPUTS) \
  $(KELOWNA_DIR)/placed.odb
	@echo "layout kelowna placed timing"
	@$(call pnr_run,kelowna,flow/common/timing.tcl,timing)
	@head -3 $@

# a first global route on a copy of the placed design, for the strip
$(KELOWNA_DIR)/reports/congestion.txt: flow/kelowna/congestion.tcl flow/kelowna/level.tcl $(KELOWNA_INPUTS) \
  $(KELOWNA_DIR)/placed.odb
	@echo "layout kelowna congestion"
	@$(call pnr_run,kelowna,flow/kelowna/congestion.tcl,congestion)
	@cat $@

$(KELOWNA_DIR)/images/placed.png: flow/kelowna/image.tcl $(KELOWNA_DIR)/placed.def
	@echo "layout kelowna picture"
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_LEFS="$(PARTITION_LEFS)" \
	DEF=$(KELOWNA_DIR)/placed.def IMAGE=$@ WIDTH=1800 \
	$(OPENROAD) -threads $(PNR_THREADS) -exit flow/kelowna/image.tcl > $(KELOWNA_DIR)/logs/image.log 2>&1 \
	  || { tail -20 $(KELOWNA_DIR)/logs/image.log; exit 1; }

doc/images/kelowna_placed.png: $(KELOWNA_DIR)/images/placed.png
	cp $< $@

.PHONY: pnr-kelowna pnr-kelowna-congestion pnr-kelowna-image pnr-kelowna-early
pnr-kelowna: $(KELOWNA_DIR)/reports/placed_timing.rpt
pnr-kelowna-congestion: $(KELOWNA_DIR)/reports/congestion.txt
pnr-kelowna-image: doc/images/kelowna_placed.png
pnr-kelowna-early: $(KELOWNA_DIR)/placed.def
	signoff run signoff/kelowna.toml --early $< --out $(BUILD)/signoff-early-placed/kelowna -j $(PNR_THREADS)
