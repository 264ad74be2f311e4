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
