HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)-work
HANDOFF_VIEWS ?= $(BUILD)/views
VIEWS_DIR ?= views
SIGNOFF_DIR ?= $(BUILD)/signoff
HANDOFF_LEVELS := kelowna slice alc
HANDOFF_CORNERS := ss tt ff
comma := ,

# views of the top, made as the partitions' are in flow.mk: one corner a
# session, from the constraints without the driving cells
$(KELOWNA_DIR)/abstract/view.sdc: constraints/kelowna_func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(KELOWNA_DIR)/abstract/kelowna_%.lib: flow/common/abstract.tcl $(KELOWNA_DIR)/final.odb $(KELOWNA_DIR)/abstract/view.sdc \
    $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/abstract/$(level)_%.lib) | $(KELOWNA_DIR)/reports/final_judge.txt
	@echo "layout kelowna view $*"
	@mkdir -p $(KELOWNA_DIR)/logs
	@$(call pnr_run,kelowna,flow/common/abstract.tcl,abstract_$*,HOOKS=$(KELOWNA_HOOKS) VIEW_DIR=$(KELOWNA_VIEWS) \
	  SDC=$(KELOWNA_DIR)/abstract/view.sdc CORNER=$*)

$(KELOWNA_DIR)/abstract/kelowna.cut.lef: $(KELOWNA_DIR)/abstract/kelowna_ss.lib

$(KELOWNA_DIR)/abstract/kelowna.lef: flow/common/abstract_edges.py $(KELOWNA_DIR)/abstract/kelowna.cut.lef $(KELOWNA_DIR)/final.gds
	@echo "layout kelowna abstract edges"
	@LEF_IN=$(KELOWNA_DIR)/abstract/kelowna.cut.lef GDS=$(KELOWNA_DIR)/final.gds LEF=$@ LEVEL=kelowna \
	$(KLAYOUT) -zz -r flow/common/abstract_edges.py > $(KELOWNA_DIR)/logs/abstract_edges.log 2>&1 \
	  || { rm -f $@; tail -20 $(KELOWNA_DIR)/logs/abstract_edges.log; exit 1; }
	@cat $(KELOWNA_DIR)/logs/abstract_edges.log

.PHONY: pnr-kelowna-abstract
pnr-kelowna-abstract: $(foreach corner,$(HANDOFF_CORNERS),$(KELOWNA_DIR)/abstract/kelowna_$(corner).lib) \
  $(KELOWNA_DIR)/abstract/kelowna.lef

# the hand-off folder
# Each file is copied or written with a note of where it came from, which
# the manifest collects.
handoff_note = mkdir -p $(HANDOFF_WORK) && echo "$(1)" > $(HANDOFF_WORK)/$(@F).source
handoff_copy = @echo "handoff $(@F)"; mkdir -p $(@D) && cp $< $@ && $(call handoff_note,$< ($(1)))

define handoff_level
$(HANDOFF_DIR)/$(1)_%.lib: $(PNR_DIR)/$(1)/abstract/$(1)_%.lib
	$$(call handoff_copy,flow/common/abstract.tcl$$(comma) the $$* corner alone loaded$$(comma) constraints without set_driving_cell)

$(HANDOFF_DIR)/$(1)_%.sdc: constraints/$(1)_%.sdc
	$$(call handoff_copy,committed constraints of the $$* mode$$(comma) which source /opt/signoff/sdc.tcl)

$(HANDOFF_DIR)/$(1).def: $(PNR_DIR)/$(1)/final.def
	$$(call handoff_copy,final stage$$(comma) flow/common/final.tcl)

$(HANDOFF_DIR)/$(1).gds: $(PNR_DIR)/$(1)/final.gds
	$$(call handoff_copy,$$(handoff_gds_$(1)))

$(HANDOFF_DIR)/$(1).v: flow/common/netlist.tcl $(PNR_DIR)/$(1)/final.odb | $(PNR_DIR)/$(1)/reports/final_judge.txt
	@echo "handoff $$(@F)"
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	@DATABASE=$(PNR_DIR)/$(1)/final.odb NETLIST=$$@ COMPARED=$(HANDOFF_WORK)/$(1)_compared.v \
	$(PNR_EXE) -threads $(PNR_THREADS) -exit flow/common/netlist.tcl > $(HANDOFF_WORK)/logs/$(1)_netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/$(1)_netlist.log; exit 1; }
	@$$(call handoff_note,$(PNR_DIR)/$(1)/final.odb (flow/common/netlist.tcl$$(comma) physical-only cells left out))

# The sign-off run's parasitics are taken when its report lists this very
# DEF among its inputs, else the layout's own extraction serves every corner.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)_$(corner).spef) &: scripts/handoff.py \
    $(PNR_DIR)/$(1)/final.def $(PNR_DIR)/$(1)/final.spef $(wildcard $(SIGNOFF_DIR)/$(1)/report.json)
	@echo "handoff $(1) parasitics"
	@$(PYTHON) scripts/handoff.py spef --level $(1) --def $(PNR_DIR)/$(1)/final.def \
	  --extracted $(PNR_DIR)/$(1)/final.spef --signoff $(SIGNOFF_DIR)/$(1) --out $(HANDOFF_DIR) --notes $(HANDOFF_WORK)

$(HANDOFF_VIEWS)/$(1).lef: $(HANDOFF_DIR)/$(1).lef scripts/handoff.py
	$$(call view_mark,$(handoff_lef_$(1)))

$(HANDOFF_VIEWS)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)_%.lib scripts/handoff.py
	$$(call view_mark,flow/common/abstract.tcl)
endef

handoff_gds_slice := flow/common/gds.py
handoff_gds_alc := flow/common/gds.py
handoff_gds_kelowna := flow/kelowna/gds.py$(comma) with the partitions' GDS in place
handoff_lef_slice := flow/common/abstract.tcl
handoff_lef_alc := flow/common/abstract.tcl
handoff_lef_kelowna := flow/common/abstract.tcl and scripts/handoff.py notch

# The partitions' abstracts go over as written. The top's is cut back to its
# L outline, since the kit's technology has no OVERLAP layer and the
# abstract covers the whole box on every layer, the sequencer's notch too.
$(HANDOFF_DIR)/slice.lef: $(PNR_DIR)/slice/abstract/slice.lef
	$(call handoff_copy,flow/common/abstract.tcl at SS$(comma) M3 past the outline added by flow/common/abstract_edges.py)

$(HANDOFF_DIR)/alc.lef: $(PNR_DIR)/alc/abstract/alc.lef
	$(call handoff_copy,flow/common/abstract.tcl at SS$(comma) M3 past the outline added by flow/common/abstract_edges.py)

$(HANDOFF_DIR)/kelowna.lef: $(KELOWNA_DIR)/abstract/kelowna.lef $(KELOWNA_DIR)/final.def scripts/handoff.py scripts/pin_tables.py
	@echo "handoff $(@F)"
	@mkdir -p $(@D)
	@$(PYTHON) scripts/handoff.py notch --lef $< --def $(KELOWNA_DIR)/final.def --out $@
	@$(call handoff_note,$< (flow/common/abstract.tcl at SS$(comma) M3 past the outline added by flow/common/abstract_edges.py$(comma) obstructions cut out of the notch of $(KELOWNA_DIR)/final.def))

view_mark = @echo "view $(@F)"; mkdir -p $(@D) && $(PYTHON) scripts/handoff.py mark $< $@ --generator "$(1) (make handoff)"

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS), \
  $(addprefix $(HANDOFF_DIR)/$(level),.lef .v .def .gds _func.sdc _shift.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)))
HANDOFF_VIEW_FILES := $(foreach level,$(HANDOFF_LEVELS), \
  $(addprefix $(HANDOFF_VIEWS)/$(level),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))) \
  $(HANDOFF_VIEWS)/manifest.txt

$(HANDOFF_DIR)/manifest.txt: scripts/handoff.py $(HANDOFF_FILES)
	@echo "handoff manifest"
	@$(PYTHON) scripts/handoff.py manifest --notes $(HANDOFF_WORK) --out $@ $(HANDOFF_FILES)

$(HANDOFF_VIEWS)/manifest.txt: $(HANDOFF_DIR)/manifest.txt scripts/handoff.py
	$(call view_mark,scripts/handoff.py manifest)

# The marked copies in the build are what sign-off compares the committed
# views with ([[rebuilt]]), so both are made here and views only copies.
# The LEF and Liberty views need no sign-off run, and make signoff builds
# them ahead of the runs (views-built); the manifest lists the sign-off
# runs' parasitics, so it is made after them and not compared by the runs.
# The top's Liberty views (some 20 MB a corner) stay in the hand-off folder
# alone, where the manifest gives their size and checksum.
COMMITTED_VIEW_FILES := $(filter-out $(HANDOFF_VIEWS)/kelowna_%.lib,$(HANDOFF_VIEW_FILES))
VIEW_BUILT_FILES := $(filter-out %/manifest.txt,$(COMMITTED_VIEW_FILES))
.PHONY: handoff views views-built views-lib
views-built: $(VIEW_BUILT_FILES)

handoff: $(HANDOFF_DIR)/manifest.txt $(HANDOFF_VIEW_FILES)

views: handoff
	@mkdir -p $(VIEWS_DIR)
	cp $(COMMITTED_VIEW_FILES) $(VIEWS_DIR)/

# the LEF and Liberty views alone, which need no sign-off run
views-lib: views-built
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEW_BUILT_FILES) $(VIEWS_DIR)/

# pin tables of the top's edges for the sequencer, the ALU and the left edge
PINS_DEF ?= $(KELOWNA_DIR)/final.def
PINS_LEFS ?= $(PARTITION_LEFS)
PINS_DOC ?= doc/pins.rst

$(PINS_DOC): scripts/pin_tables.py $(PINS_DEF) $(PINS_LEFS)
	$(PYTHON) scripts/pin_tables.py --def $(PINS_DEF) $(addprefix --lef ,$(PINS_LEFS)) --site-master slice --out $@

.PHONY: pin-tables
pin-tables: $(PINS_DOC)

# the hand-off folder against the committed manifest, file by file
.PHONY: handoff-check handoff-check-bad
handoff-check: handoff
	$(PYTHON) scripts/handoff.py compare --manifest $(VIEWS_DIR)/manifest.txt --folder $(HANDOFF_DIR)

# A small folder against its own manifest, then with one file changed at
# the same size. The target passes only if that file is named as differing.
handoff-check-bad:
	@work=$$(mktemp -d); trap 'rm -rf $$work' EXIT; mkdir -p $$work/folder; \
	printf 'one\n' > $$work/folder/a.txt; printf 'two\n' > $$work/folder/b.txt; \
	$(PYTHON) scripts/handoff.py manifest --notes $$work/notes --out $$work/good.txt $$work/folder/a.txt $$work/folder/b.txt \
	  > /dev/null 2>&1 && { echo "handoff-check-bad: the manifest was written without notes"; exit 1; }; \
	mkdir -p $$work/notes; echo test > $$work/notes/a.txt.source; echo test > $$work/notes/b.txt.source; \
	$(PYTHON) scripts/handoff.py manifest --notes $$work/notes --out $$work/good.txt $$work/folder/a.txt $$work/folder/b.txt > /dev/null || exit 1; \
	$(PYTHON) scripts/handoff.py compare --manifest $$work/good.txt --folder $$work/folder || exit 1; \
	printf 'twx\n' > $$work/folder/b.txt; \
	if $(PYTHON) scripts/handoff.py compare --manifest $$work/good.txt --folder $$work/folder > $$work/log 2>&1; then \
	  cat $$work/log; echo "handoff-check-bad: a changed file was accepted"; exit 1; fi; \
	cat $$work/log; grep -q "differs: b.txt" $$work/log || { echo "handoff-check-bad: failed for another reason"; exit 1; }; \
	echo "handoff-check-bad: refused"
