SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow

include flow/settings.mk

BUILD := build/azb
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES
export FUNC_SDC := constraints/azb_func.sdc
export SHIFT_SDC := constraints/azb_shift.sdc
export SYNTH_NETLIST := $(BUILD)/synth/azb_synth.v
export FLOORPLAN_DB := $(BUILD)/floorplan/azb_floorplan.odb
export SCAN_DB := $(BUILD)/scan/azb_scan.odb
export PLACE_DB := $(BUILD)/place/azb_place.odb
export CTS_DB := $(BUILD)/cts/azb_cts.odb

.PHONY: all synth floorplan scan place cts route final ci ci-flow check-floorplan early clean FORCE
all: place

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)

# STAGE STAMPS
# A stage runs again when the content of its inputs or the value of one of its
# settings changes, whatever the file dates say. The stamp is rewritten only
# when it changes. A stage reads the settings of its own sections of
# flow/settings.mk, the thread count aside.
section = $(filter-out THREADS,$(shell sed -n '/^# $(1)$$/,/^# [A-Z ]*$$/s/^export \([A-Z_0-9]*\) .*/\1/p' flow/settings.mk))
COMMON_SETTINGS := $(call section,DESIGN) $(call section,LIBRARIES)
SYNTH_SETTINGS := $(COMMON_SETTINGS) $(call section,SYNTHESIS)
FLOORPLAN_SETTINGS := $(COMMON_SETTINGS) $(call section,FLOORPLAN) $(call section,POWER GRID)
SCAN_SETTINGS := $(COMMON_SETTINGS) $(call section,SCAN) $(call section,PLACEMENT)
PLACE_SETTINGS := $(COMMON_SETTINGS) $(call section,PLACEMENT)
CTS_SETTINGS := $(PLACE_SETTINGS) $(call section,CLOCK TREE)

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach setting,$(2),echo '$(setting)=$($(setting))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Each stage runs in its own folder, with its log, reports and run time.
define run_stage
	@echo "$(1): running"
	@STAGE_DIR=$(BUILD)/$(1) REPORT_DIR=$(BUILD)/$(1) /usr/bin/time -f "%e s elapsed, %M kB" -o $(BUILD)/$(1)/runtime.txt \
		$(2) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }
	@echo "$(1): done in $$(cat $(BUILD)/$(1)/runtime.txt)"
endef

OPENROAD := openroad -no_init -no_splash -exit

# SYNTHESIS
$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,design.json $(RTL_FILES) flow/synth.tcl,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	$(call run_stage,synth,yosys -c flow/synth.tcl)

# FLOORPLAN
$(BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/common.tcl flow/floorplan.tcl,$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha256
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

# SCAN
$(BUILD)/scan/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(FUNC_SDC) flow/common.tcl flow/scan.tcl,$(SCAN_SETTINGS))

$(SCAN_DB): $(BUILD)/scan/inputs.sha256
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

# PLACEMENT
$(BUILD)/place/inputs.sha256: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) $(FUNC_SDC) flow/common.tcl flow/place.tcl,$(PLACE_SETTINGS))

$(PLACE_DB): $(BUILD)/place/inputs.sha256
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

# CLOCK TREE
$(BUILD)/cts/inputs.sha256: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(FUNC_SDC) flow/common.tcl flow/cts.tcl,$(CTS_SETTINGS))

$(CTS_DB): $(BUILD)/cts/inputs.sha256
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

# LATER STAGES
route final:
	@echo "$@: no script yet"; exit 1

# CHECKS
check-floorplan: $(PLACE_DB)
	CHECK_DB=$(PLACE_DB) $(OPENROAD) scripts/check_floorplan.tcl

early: $(PLACE_DB)
	signoff run signoff/azb.toml --early $(PLACE_DB)

# CONTINUOUS INTEGRATION
# The flow runs through global placement, where the chains are stitched, and
# on through legalization, so that the checks see every cell on a site.
ci-flow: check-floorplan early

ci:
	signoff run signoff/azb.toml --only lock,design,bench,coverage,mutants
	$(MAKE) ci-flow

clean:
	rm -rf $(BUILD)

include model/murphi/model.mk
include scripts/checks.mk
