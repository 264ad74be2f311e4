BUILD ?= build
PYTHON ?= python3
STA ?= sta
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# EDGE_SOURCE is the build whose sign-off runs and flat timing are read.
# The edge slack sessions write to this build.
EDGE_SOURCE ?= $(BUILD)
EDGE_SIGNOFF := $(EDGE_SOURCE)/signoff
EDGE_FLAT := $(EDGE_SOURCE)/checks/flat_timing
EDGE_DIR := $(BUILD)/checks/edge_slack
EDGE_CORNERS := SS FF
EDGE_DOC ?= doc/edge_risks.rst
EDGE_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
comma := ,

EDGE_NETLISTS := $(foreach level,kelowna slice alc,$(EDGE_SIGNOFF)/$(level)/layout/final.v)
EDGE_SLACK := $(foreach corner,$(EDGE_CORNERS),$(EDGE_DIR)/$(corner)/edge_slack.csv)

# slack through the operand edge and along the stations, one corner a session
$(EDGE_DIR)/%/edge_slack.csv: scripts/edge_slack.tcl constraints/kelowna_func.sdc $(EDGE_NETLISTS) \
    $(foreach level,kelowna slice alc,$(EDGE_SIGNOFF)/$(level)/parasitics/%.spef)
	@mkdir -p $(@D)
	@echo "edge slack $*"
	@CORNER=$* SIGNOFF_DIR=$(EDGE_SIGNOFF) PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(@D) \
	  $(STA) -no_splash -threads 1 -exit scripts/edge_slack.tcl > $(@D).log 2>&1; \
	  status=$$?; grep -E '^(EDGE SLACK|edge slack)' $(@D).log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit $$status; fi

edge_risks = $(PYTHON) scripts/edge_risks.py \
  --top-def $(EDGE_SIGNOFF)/kelowna/layout/final.def --slice-def $(1) \
  --alc-def $(EDGE_SIGNOFF)/alc/layout/final.def --tech-lef $(EDGE_TECH_LEF) \
  $(foreach level,kelowna slice alc,--report $(level)=$(EDGE_SIGNOFF)/$(level)/report.json) \
  --layout-def $(EDGE_SOURCE)/pnr/kelowna/final.def \
  --flat SS=$(2) --flat FF=$(EDGE_FLAT)/func-FF/ports.csv \
  $(foreach corner,$(EDGE_CORNERS),--slack $(corner)=$(EDGE_DIR)/$(corner)/edge_slack.csv) \
  --build $(BUILD) --build $(EDGE_SOURCE) --out $(3)

$(EDGE_DOC): scripts/edge_risks.py scripts/pin_tables.py $(EDGE_SLACK) \
    $(EDGE_FLAT)/func-SS/ports.csv $(EDGE_FLAT)/func-FF/ports.csv
	$(call edge_risks,$(EDGE_SIGNOFF)/slice/layout/final.def,$(EDGE_FLAT)/func-SS/ports.csv,$@)

.PHONY: edge-risks edge-risks-bad
edge-risks: $(EDGE_DOC)

# doctored inputs that the generator must refuse, each with its message
# case, command that makes it in $$work, slice DEF, flat timing at SS, message
edge_refuse = @work=$$(mktemp -d) && trap 'rm -rf $$work' EXIT && $(2) && \
  if $(call edge_risks,$(3),$(4),$$work/edge_risks.rst) > $$work/log 2>&1; then \
    echo "edge-risks-bad: the generator accepted $(1)"; exit 1; \
  elif grep -q '$(5)' $$work/log; then \
    echo "edge-risks-bad: $(1) refused: $$(tail -1 $$work/log)"; \
  else \
    echo "edge-risks-bad: $(1) refused for another reason"; cat $$work/log; exit 1; \
  fi

edge-risks-bad:
	$(call edge_refuse,a slice DEF without TRACKS, \
	  grep -v '^TRACKS' $(EDGE_SIGNOFF)/slice/layout/final.def > $$work/slice.def, \
	  $$work/slice.def,$(EDGE_FLAT)/func-SS/ports.csv,no TRACKS)
	$(call edge_refuse,flat timing at SS without the result inputs, \
	  grep -v '^slice$(comma)results$(comma)' $(EDGE_FLAT)/func-SS/ports.csv > $$work/ports.csv, \
	  $(EDGE_SIGNOFF)/slice/layout/final.def,$$work/ports.csv,no row for slice results)
