BUILD ?= build
PYTHON ?= python3
STA ?= sta
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= $(BUILD)/signoff

# worst slack through each port group of the top, flat across both levels
# on the extraction of every level's sign-off run, one corner a session
PORT_SLACK_DIR ?= $(BUILD)/checks/port_slack
PORT_SLACK_CORNERS := SS FF

$(PORT_SLACK_DIR)/%.csv: scripts/port_slack.tcl constraints/kelowna_func.sdc \
    $(foreach level,kelowna slice alc,$(SIGNOFF_DIR)/$(level)/report.json)
	@mkdir -p $(@D)
	@echo "port slack $*"
	@rm -f $@ $@.part $@.inputs
	@CORNER=$* SIGNOFF_DIR=$(SIGNOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) OUT=$@ \
	  $(STA) -no_splash -threads 1 -exit scripts/port_slack.tcl > $(@D)/$*.log 2>&1; \
	  grep -E '^(PORT SLACK|port slack)' $(@D)/$*.log; \
	  grep -q '^PORT SLACK DONE' $(@D)/$*.log || { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }

.PHONY: port-slack
port-slack: $(foreach corner,$(PORT_SLACK_CORNERS),$(PORT_SLACK_DIR)/$(corner).csv)

# interface notes for the neighbours of the top
NOTES_DOC ?= doc/interface_notes.rst
NOTES_REPORT ?= $(SIGNOFF_DIR)/kelowna/report.json
NOTES_FLAT_DIR ?= $(BUILD)/checks/flat_timing
NOTES_LATENCY ?= $(BUILD)/checks/latency.txt

notes_options = --report $(1) --sdc constraints/kelowna_func.sdc \
  --config signoff/kelowna.toml --limits signoff/kelowna.limits.toml \
  --flat SS=$(NOTES_FLAT_DIR)/func-SS/ports.csv --flat FF=$(NOTES_FLAT_DIR)/func-FF/ports.csv \
  --port-slack SS=$(PORT_SLACK_DIR)/SS.csv --port-slack FF=$(PORT_SLACK_DIR)/FF.csv \
  --latency $(NOTES_LATENCY) --interface doc/interface.rst --plan doc/plan.rst

$(NOTES_DOC): scripts/interface_notes.py $(NOTES_REPORT) constraints/kelowna_func.sdc \
    signoff/kelowna.toml signoff/kelowna.limits.toml doc/interface.rst doc/plan.rst \
    $(NOTES_FLAT_DIR)/func-SS/ports.csv $(NOTES_FLAT_DIR)/func-FF/ports.csv $(NOTES_LATENCY) \
    $(foreach corner,$(PORT_SLACK_CORNERS),$(PORT_SLACK_DIR)/$(corner).csv)
	$(PYTHON) scripts/interface_notes.py $(call notes_options,$(NOTES_REPORT)) --out $@

.PHONY: interface-notes interface-notes-bad
interface-notes: $(NOTES_DOC)

# The generator on a copy of the sign-off report without its clocks check.
# The target passes only if the generator refuses it and names the check.
interface-notes-bad: $(NOTES_REPORT) $(foreach corner,$(PORT_SLACK_CORNERS),$(PORT_SLACK_DIR)/$(corner).csv)
	@work=$$(mktemp -d); trap 'rm -rf $$work' EXIT; \
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["clocks"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(NOTES_REPORT) $$work/report.json || exit 1; \
	if $(PYTHON) scripts/interface_notes.py $(call notes_options,$$work/report.json) --out $$work/notes.rst \
	    > $$work/log 2>&1; then \
	  cat $$work/log; echo "interface-notes-bad: the doctored report was accepted"; exit 1; fi; \
	cat $$work/log; \
	grep -q "no check 'clocks'" $$work/log || { echo "interface-notes-bad: failed for another reason"; exit 1; }; \
	test ! -e $$work/notes.rst || { echo "interface-notes-bad: a document was written"; exit 1; }; \
	echo "interface-notes-bad: refused"
