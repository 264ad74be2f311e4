BUILD ?= build
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_DIR ?= $(BUILD)/pnr
SIGNOFF_DIR ?= $(BUILD)/signoff
CHECKS_DIR := $(BUILD)/checks

# floorplan and scan of the placed top
# The check judges the placed top as it stands and starts no layout, since
# the top's placement depends on both partitions' routed views.
TOP_PARTITION_LEFS := $(PNR_DIR)/slice/abstract/slice.lef $(PNR_DIR)/alc/abstract/alc.lef

.PHONY: pnr-kelowna-check
pnr-kelowna-check:
	$(PYTHON) scripts/check_floorplan.py --level kelowna --def $(PNR_DIR)/kelowna/placed.def \
	  --platform $(PLATFORM_DIR) --flow flow --limits signoff/kelowna.limits.toml \
	  $(addprefix --macro-lef ,$(TOP_PARTITION_LEFS))

# targets that sign-off does not judge
# The testbench's logs come from the top's whole sign-off run when there is
# one, else from the sign-off bench run.
BENCH_LOGS ?= $(firstword $(wildcard $(SIGNOFF_DIR)/kelowna/bench $(SIGNOFF_DIR)/bench/bench))

.PHONY: targets targets-slvt targets-utilization targets-latency targets-ir test-targets
targets: targets-slvt targets-utilization targets-latency targets-ir

targets-slvt:
	$(PYTHON) scripts/check_targets.py slvt --pnr $(PNR_DIR) --levels slice alc kelowna \
	  --report $(CHECKS_DIR)/slvt.txt

targets-utilization:
	$(PYTHON) scripts/check_targets.py utilization --pnr $(PNR_DIR) --platform $(PLATFORM_DIR) \
	  --levels slice alc --report $(CHECKS_DIR)/utilization.txt

targets-latency:
	$(PYTHON) scripts/check_targets.py latency --logs "$(BENCH_LOGS)" --report $(CHECKS_DIR)/latency.txt

targets-ir:
	$(PYTHON) scripts/check_targets.py ir --signoff $(SIGNOFF_DIR) --top kelowna --partitions slice alc \
	  --report $(CHECKS_DIR)/ir.txt

# the top's rows: each stretch of rail that lies farther from a strap than
# the rows between two pairs, with its cells and its worst drop in the top's
# whole sign-off run (a report, not a check)
.PHONY: row-runs
row-runs:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/row_runs.py $(PNR_DIR)/kelowna/final.def $(SIGNOFF_DIR)/kelowna/ir > $(CHECKS_DIR)/row_runs.txt
	@cat $(CHECKS_DIR)/row_runs.txt

# inputs that the target checks must refuse
test-targets:
	$(PYTHON) tests/targets/run.py

# flat timing of both levels on the netlists and parasitics of the levels'
# whole sign-off runs, one mode and corner a session
STA ?= sta
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_SESSIONS := func-SS shift-SS func-FF shift-FF

# session, sign-off folder, output folder, parasitics
flat_timing = @mkdir -p $(3); \
  echo "flat timing $(1)"; \
  MODE=$(word 1,$(subst -, ,$(1))) CORNER=$(word 2,$(subst -, ,$(1))) SIGNOFF_DIR=$(2) OUT=$(3)/$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(4) \
  $(STA) -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(3)/$(1).log 2>&1; \
  status=$$?; grep -E '^(FAIL|FLAT|flat timing|TRIAL)' $(3)/$(1).log; exit $$status

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_SESSIONS))
flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	$(call flat_timing,$*,$(SIGNOFF_DIR),$(FLAT_DIR),extracted)

# The same script on the netlists of the early sign-off runs of the placed
# levels, without parasitics. It shows only that the script runs.
.PHONY: flat-timing-trial
flat-timing-trial:
	$(call flat_timing,func-SS,$(BUILD)/signoff-early-placed,$(CHECKS_DIR)/flat_timing_trial,none)
	$(call flat_timing,shift-FF,$(BUILD)/signoff-early-placed,$(CHECKS_DIR)/flat_timing_trial,none)

# the top's DRC windows of the whole sign-off run and of further draws
# (signoff run --only drc --seed N), told by their content
DRC_RUNS ?= default=$(SIGNOFF_DIR)/kelowna
PYTHON_EXE ?= python3
DRC_WINDOWS := $(CHECKS_DIR)/drc_windows.txt
DIE_WIDTH_UM := 729.216
DIE_HEIGHT_UM := 227.88

.PHONY: drc-windows drc-windows-bad
drc-windows:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/drc_windows.py --width $(DIE_WIDTH_UM) --height $(DIE_HEIGHT_UM) --out $(DRC_WINDOWS) $(DRC_RUNS)

# a run folder without its drc folder must be refused
drc-windows-bad:
	@work=$$(mktemp -d); trap 'rm -rf $$work' EXIT; mkdir -p $$work/run; echo '{}' > $$work/run/report.json; \
	if $(PYTHON_EXE) scripts/drc_windows.py --width $(DIE_WIDTH_UM) --height $(DIE_HEIGHT_UM) --out $$work/out.txt \
	    bad=$$work/run > $$work/log 2>&1; then cat $$work/log; echo "drc-windows-bad: accepted"; exit 1; fi; \
	cat $$work/log; grep -q "no window GDS" $$work/log && test ! -e $$work/out.txt && echo "drc-windows-bad: refused"
