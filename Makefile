BUILD ?= build
PYTHON ?= python3
JOBS ?= 4

include tools/tools.mk
include flow/flow.mk
include flow/pictures.mk
include flow/kelowna/kelowna.mk
include model/cases.mk
include tests/pairs/pairs.mk
include tests/regreset/regreset.mk
include tests/regtime/regtime.mk
include scripts/checks_targets.mk
include scripts/checks.mk
include scripts/resets.mk
include flow/handoff.mk
include scripts/notes.mk
include scripts/edge.mk

RTL_PACKAGE := rtl/common/kelowna_pkg.sv
RTL_FILES := $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/alc/*.sv rtl/top/*.sv)))
MODEL_FILES := $(sort $(wildcard models/*.v))

.PHONY: all lint lanes lanes2 bench coverage mutants early model ci signoff

all: bench pnr

# lint and elaboration at every lane count
# LANES is set in one package, so the other sizes elaborate from a copy of it.
lint: lanes

lanes: $(foreach n,2 3 4,$(BUILD)/lanes/$(n)/lint.ok)

$(BUILD)/lanes/%/lint.ok: $(RTL_PACKAGE) $(RTL_FILES) $(MODEL_FILES)
	@mkdir -p $(@D)
	sed 's/localparam int LANES = 4;/localparam int LANES = $*;/' $(RTL_PACKAGE) > $(@D)/kelowna_pkg.sv
	grep -q 'LANES = $*;' $(@D)/kelowna_pkg.sv
	verilator --lint-only -Wall --top-module kelowna rtl/lint.vlt $(@D)/kelowna_pkg.sv $(RTL_FILES) $(MODEL_FILES) > $(@D)/lint.log 2>&1 \
	  || { cat $(@D)/lint.log; exit 1; }
	touch $@

# sign-off checks on the sources
bench:
	signoff run signoff/kelowna.toml --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/kelowna.toml --only mutants -j $(JOBS) --out $(BUILD)/signoff/mutants

# constraints and taps of each placed level
early: $(foreach level,$(PNR_LEVELS),pnr-$(level)-early)

# protocol models, outside CI
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model/murphi

# storage per pixel at LANES = 2, on a package copy
lanes2:
	BUILD_DIR=$(abspath $(BUILD)) bash tests/lanes2/run.sh

# every level to GDS, a whole sign-off run of each, and the project's own
# checks on them
signoff:
	bash scripts/signoff.sh

# every check of a landing
ci:
	bash scripts/ci.sh

coverage:
	signoff run signoff/kelowna.toml --only coverage --out $(BUILD)/signoff/coverage
