# equivalence of each level's routed netlist with its RTL
EQUIV_DIR := $(BUILD)/equiv
EQUIV_JOB := tools/equiv_job.yaml
EQUIV_THREADS := 4
EQUIV_WALL_S := 300
EQUIV_LEVELS := slice alc kelowna
PNR_DIR ?= $(BUILD)/pnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# kit libraries at the slow corner, the oldest issue of each, as the layout reads them
equiv_kit_libs := $(foreach group,INVBUF AO OA SIMPLE SEQ,$(foreach vt,R L SL, \
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))))
equiv_libs = $(realpath $(equiv_kit_libs) $(foreach macro,$(macros_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib))

equiv_package := rtl/common/kelowna_pkg.sv
equiv_sources_slice := $(equiv_package) $(filter-out $(equiv_package),$(sort $(RTL_SLICE)))
equiv_sources_alc := $(equiv_package) $(filter-out $(equiv_package),$(sort $(RTL_ALC)))
equiv_sources_kelowna := $(equiv_package) $(filter-out $(equiv_package),$(sort $(RTL_TOP)))

# the top's partitions are compared at their pins
equiv_boxes_kelowna := slice alc

equiv_clocks_slice := clk
equiv_clocks_alc := clk
equiv_clocks_kelowna := clk clk_reg

# With two clocks the control rule must be off, so glitches on clocks and
# resets and the crossings between clk and clk_reg go unchecked here.
equiv_keys_kelowna := 'control_rule: off'

comma := ,
equiv_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(1))))

define equiv_level
# The check takes the routed database as it stands and starts no layout,
# so the netlist is written afresh on every call.
.PHONY: equiv-$(1)-netlist
equiv-$(1)-netlist:
	@test -f $(PNR_DIR)/$(1)/final.odb || { echo "no routed database $(PNR_DIR)/$(1)/final.odb"; exit 1; }
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	@echo "equivalence $(1) netlist"
	@DATABASE=$(PNR_DIR)/$(1)/final.odb NETLIST=$(EQUIV_DIR)/$(1)/final.v COMPARED=$(EQUIV_DIR)/$(1)/in/net.v \
	$(PNR_EXE) -threads $(EQUIV_THREADS) -exit flow/common/netlist.tcl > $(EQUIV_DIR)/$(1)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/$(1)/netlist.log; exit 1; }

# The partitions' scan inputs are cut from the box instances, as in the
# netlist's copy.
$(EQUIV_DIR)/$(1)/in/ref.v: $(equiv_sources_$(1)) tools/equiv.mk
	@mkdir -p $$(@D)
	@echo "equivalence $(1) reference"
	@test $$(words $$(equiv_kit_libs)) -eq 15 || { echo "kit libraries missing under $(PLATFORM_DIR)"; exit 1; }
	@$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(call equiv_libs,$(1))) $(addprefix --blackbox ,$(equiv_boxes_$(1))) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/$(1)/rtl_findings.txt -o $(EQUIV_DIR)/$(1)/rtl.v \
	  $(equiv_sources_$(1)) > $(EQUIV_DIR)/$(1)/rtl.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/$(1)/rtl.log; exit 1; }
	@sed 's/^\( *\)\.scan_in(.*)\(,\{0,1\}\)$$$$/\1.scan_in()\2/' $(EQUIV_DIR)/$(1)/rtl.v > $$@
	@cp $(EQUIV_DIR)/$(1)/rtl.v.boxes $$@.boxes

$(EQUIV_DIR)/$(1)/job.yaml: $(EQUIV_JOB) tools/equiv.mk
	@mkdir -p $$(@D)
	@sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$$(call equiv_list,$$(call equiv_libs,$(1)))|" \
	  -e "s|@CLOCKS@|$$(call equiv_list,$(equiv_clocks_$(1)))|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" $(EQUIV_JOB) > $$@
	@$(if $(equiv_keys_$(1)),printf '%s\n' $(equiv_keys_$(1)) >> $$@,true)

# The checker refuses paths through links and inputs beside its job, so it
# runs in the real folder with its inputs in in/. Only exit 0 is a proof.
.PHONY: equiv-$(1)
equiv-$(1): equiv-$(1)-netlist $(EQUIV_DIR)/$(1)/job.yaml $(EQUIV_DIR)/$(1)/in/ref.v
	@echo "equivalence $(1)"
	@cd "$$$$(realpath $(EQUIV_DIR)/$(1))" || exit 1; \
	rm -f run.log run.time report.json check.log; \
	start=$$$$(date +%s); \
	$(EQUIV_RUN) job.yaml > run.log 2>&1; \
	status=$$$$?; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" > run.time; \
	grep -h 'Verdict:' run.log | sed 's/^.*\] //'; \
	cat run.time; \
	if [ $$$$status -ne 0 ]; then tail -20 run.log; exit 1; fi
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))

.PHONY: equiv equiv-faults
equiv: $(foreach level,$(EQUIV_LEVELS),equiv-$(level))

# The allocator's netlist with one gate changed must be found unequal
# (exit 1). A proof, no answer or a refused job fails the target.
EQUIV_FAULT_DIR := $(EQUIV_DIR)/faults
EQUIV_FAULT_LEVEL := alc

equiv-faults: tests/equiv/flip_gate.awk equiv-$(EQUIV_FAULT_LEVEL)-netlist $(EQUIV_DIR)/$(EQUIV_FAULT_LEVEL)/job.yaml \
    $(EQUIV_DIR)/$(EQUIV_FAULT_LEVEL)/in/ref.v
	@mkdir -p $(EQUIV_FAULT_DIR)/in
	@cp $(EQUIV_DIR)/$(EQUIV_FAULT_LEVEL)/in/ref.v $(EQUIV_DIR)/$(EQUIV_FAULT_LEVEL)/in/ref.v.boxes $(EQUIV_FAULT_DIR)/in/
	@cp $(EQUIV_DIR)/$(EQUIV_FAULT_LEVEL)/job.yaml $(EQUIV_FAULT_DIR)/
	awk -f tests/equiv/flip_gate.awk $(EQUIV_DIR)/$(EQUIV_FAULT_LEVEL)/in/net.v > $(EQUIV_FAULT_DIR)/in/net.v
	@diff $(EQUIV_DIR)/$(EQUIV_FAULT_LEVEL)/in/net.v $(EQUIV_FAULT_DIR)/in/net.v | grep '^>' \
	  || { echo "equiv-faults: no gate was changed"; exit 1; }
	@cd "$$(realpath $(EQUIV_FAULT_DIR))" || exit 1; \
	rm -f run.log report.json check.log; \
	$(EQUIV_RUN) job.yaml > run.log 2>&1; \
	status=$$?; \
	grep -h 'Verdict:' run.log | sed 's/^.*\] //'; \
	if [ $$status -eq 0 ]; then echo "equiv-faults: the changed netlist was proved equal"; exit 1; fi; \
	if [ $$status -ne 1 ]; then tail -20 run.log; echo "equiv-faults: failed for another reason (exit $$status)"; exit 1; fi
	@echo "equiv-faults: caught"
