SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export FLOW_HOME ?= /opt/orfs/flow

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
export ROUTE_DB := $(BUILD)/route/azb_route.odb
export ROUTE_SPEF := $(BUILD)/route/azb_route.spef
export ECO_DB := $(BUILD)/eco/azb_eco.odb
export FINAL_DB := $(BUILD)/final/azb_final.odb
export FINAL_GDS := $(BUILD)/final/azb_final.gds
export VIEWS_DIR := $(BUILD)/views

.PHONY: all synth floorplan scan place cts route eco final views signoff ci ci-flow check-floorplan early clean FORCE
all: place

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_GDS)
views: $(VIEWS_DIR)/azb_top.lef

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
ROUTE_SETTINGS := $(CTS_SETTINGS) $(call section,ROUTING)
ECO_SETTINGS := $(ROUTE_SETTINGS) $(call section,ECO)
FINAL_SETTINGS := $(COMMON_SETTINGS) $(call section,FINISH)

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
	$(call stamp,$(SYNTH_NETLIST) flow/common.tcl flow/floorplan.tcl flow/power_grid.tcl,$(FLOORPLAN_SETTINGS))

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
	$(call stamp,$(PLACE_DB) $(FUNC_SDC) flow/common.tcl flow/reports.tcl flow/cts.tcl,$(CTS_SETTINGS))

$(CTS_DB): $(BUILD)/cts/inputs.sha256
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

# ROUTING
$(BUILD)/route/inputs.sha256: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(FUNC_SDC) flow/common.tcl flow/reports.tcl flow/route.tcl,$(ROUTE_SETTINGS))

$(ROUTE_DB): $(BUILD)/route/inputs.sha256
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

# ECO
# The stage passes the routed database on unchanged when it meets timing.
$(BUILD)/eco/inputs.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(ROUTE_SPEF) $(FUNC_SDC) flow/common.tcl flow/reports.tcl flow/eco.tcl flow/eco_run.sh,$(ECO_SETTINGS))

$(ECO_DB): $(BUILD)/eco/inputs.sha256
	$(call run_stage,eco,flow/eco_run.sh)

# FINISH
$(BUILD)/final/inputs.sha256: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) flow/common.tcl flow/finish.tcl,$(FINAL_SETTINGS))

$(FINAL_GDS): $(BUILD)/final/inputs.sha256
	$(call run_stage,final,$(OPENROAD) flow/finish.tcl)

# HAND-OFF VIEWS
# Each Liberty view is written in a session of its own corner, since a
# session with both gives the fast view the slow clock-to-output. The early
# views, for hold at the chip, follow from the late ones. The SDC of
# each mode is written in a session of its own too.
$(BUILD)/views/inputs.sha256: $(FINAL_GDS) FORCE
	$(call stamp,$(FINAL_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/common.tcl flow/views.tcl flow/view_slews.tcl,$(FINAL_SETTINGS))

$(VIEWS_DIR)/azb_top.lef: $(BUILD)/views/inputs.sha256
	@mkdir -p $(BUILD)/views_shift $(BUILD)/views_slow $(BUILD)/views_fast $(BUILD)/views_slow_early $(BUILD)/views_fast_early
	$(call run_stage,views,$(OPENROAD) flow/views.tcl)
	$(call run_stage,views_shift,env VIEW_MODE=shift $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_slow,env VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_fast,env VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_slow_early,env VIEW_CORNER=slow VIEW_EARLY=1 $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_fast_early,env VIEW_CORNER=fast VIEW_EARLY=1 $(OPENROAD) flow/views.tcl)

# GRID PROBE
# The grid of the current settings on another database, for IR runs before a
# rebuild: make grid-probe PROBE_IN=FILE.odb PROBE_OUT=FILE.odb
.PHONY: grid-probe
grid-probe:
	$(OPENROAD) scripts/grid_probe.tcl

# IR SWEEP
# Static drop at bump alignments over the whole bump period, one sign-off
# run each, outside CI. It takes about an hour at six runs side by side.
# make ir-sweep [SWEEP_DB=FILE.odb SWEEP_SYNTH=FILE.v SWEEP_GDS=FILE.gds]
SWEEP_DB ?= $(FINAL_DB)
SWEEP_SYNTH ?= $(BUILD)/synth/azb_synth.v
SWEEP_GDS ?= $(FINAL_GDS)
SWEEP_OUT ?= $(BUILD)/ir_sweep
SWEEP_JOBS ?= 6
SWEEP_SOURCE ?= the final database of this build
.PHONY: ir-sweep power-split
ir-sweep:
	scripts/ir_sweep.py --odb $(SWEEP_DB) --synth $(SWEEP_SYNTH) --gds $(SWEEP_GDS) --out $(SWEEP_OUT) --jobs $(SWEEP_JOBS) --threads 2 --source '$(SWEEP_SOURCE)' $(SWEEP_ARGS)

# workload power by group, kind and Vt class, from the sign-off's power folder
power-split:
	scripts/power_split.py build/signoff/azb/power

# SIGN-OFF
# The whole build to the views, the sign-off command, and the project's own
# checks, which run even when sign-off fails. The sub-make sits in a variable
# so that a dry run does not start the sign-off command.
own_checks = $(MAKE) -k check-xsim check-reset-cones check-bad-reset-cones check-scan check-clock check-vt check-fanout check-views check-bad-inputs check-bad-clock check-bad-views check-ir-share check-bad-ir-share

signoff: views
	status=0; \
	signoff run signoff/azb.toml -j $(THREADS) || status=1; \
	$(own_checks) || status=1; \
	exit $$status

# CHECKS
check-floorplan: $(PLACE_DB)
	CHECK_DB=$(PLACE_DB) $(OPENROAD) scripts/check_floorplan.tcl

early: $(PLACE_DB)
	signoff run signoff/azb.toml --early $(PLACE_DB)

# CONTINUOUS INTEGRATION
# The flow runs through global placement, where the chains are stitched, and
# on through legalization, so that the checks see every cell on a site. The
# own checks then run once more on broken copies, and must fail.
ci-flow: check-reset-cones check-bad-reset-cones check-floorplan early check-bad-inputs check-bad-ir-sweep

ci:
	signoff run signoff/azb.toml --only lock,design,bench,coverage,mutants
	$(MAKE) ci-flow

clean:
	rm -rf $(BUILD)

include model/murphi/model.mk
include scripts/checks.mk
