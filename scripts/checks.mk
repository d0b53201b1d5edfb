# OWN CHECKS
# Include after the stage variables of the top Makefile. The scan check reads
# the placed database and the chain report of the scan stage.
.PHONY: check-xsim check-scan check-clock check-vt check-fanout

check-xsim:
	scripts/reset_xsim.sh

check-scan: $(PLACE_DB)
	scripts/scan_shift_sim.sh $(PLACE_DB) $(BUILD)/scan/scan_chains.txt

# CLOCK, VT AND FANOUT
# These read the final database unless CHECK_DB names another, and build
# nothing. The clock check takes the SPEF written beside the database, or the
# one written with the views for the final database, and else estimates the
# wires from placement.
FINAL_DB ?= $(BUILD)/final/azb_final.odb
CHECK_DB ?= $(FINAL_DB)
CHECK_SPEF ?= $(firstword $(wildcard $(basename $(CHECK_DB)).spef) $(if $(filter $(FINAL_DB),$(CHECK_DB)),$(wildcard $(BUILD)/views/azb_top.spef)))

check-clock:
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) $(OPENROAD) scripts/check_clock.tcl

check-vt:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_vt.tcl

check-fanout:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_fanout.tcl

# BAD INPUTS
# Each own check runs once on an input broken on purpose, and must fail with
# the line that names the fault. The layout cases break a copy of a database
# with a script from tests/cases/bad_inputs. The clock case needs a built tree,
# so it reads the final database and runs with the sign-off, not in CI.
.PHONY: check-bad-inputs check-bad-clock
BAD_DIR := build/checks/bad_inputs
BAD_CASES := tests/cases/bad_inputs
comma := ,

define break_database
	@mkdir -p $(BAD_DIR)
	@BAD_SOURCE_DB=$(2) BAD_DB=$(BAD_DIR)/$(1).odb $(OPENROAD) $(BAD_CASES)/$(1).tcl >$(BAD_DIR)/$(1).edit.log 2>&1 || \
		{ tail -5 $(BAD_DIR)/$(1).edit.log; echo "bad input $(1): the database could not be broken"; exit 1; }
	@grep '^bad input:' $(BAD_DIR)/$(1).edit.log
endef

define expect_failure
	@if $(2) >$(BAD_DIR)/$(1).log 2>&1; then \
		echo "bad input $(1): the check passed"; exit 1; fi
	@grep -E -q '$(3)' $(BAD_DIR)/$(1).log || \
		{ tail -5 $(BAD_DIR)/$(1).log; echo "bad input $(1): the check failed without a line matching '$(3)'"; exit 1; }
	@echo "bad input $(1): failed as expected: $$(grep -E -m1 '$(3)' $(BAD_DIR)/$(1).log)"
endef

check-bad-inputs: $(PLACE_DB)
	$(call break_database,slvt_everywhere,$(PLACE_DB))
	$(call expect_failure,slvt_everywhere,$(MAKE) --no-print-directory check-vt CHECK_DB=$(BAD_DIR)/slvt_everywhere.odb,^SLVT on .* limit 35%)
	$(call break_database,flop_fanout,$(PLACE_DB))
	$(call expect_failure,flop_fanout,$(MAKE) --no-print-directory check-fanout CHECK_DB=$(BAD_DIR)/flop_fanout.odb,^worst flop fanout 3[0-9], limit 24)
	$(call break_database,broken_chain,$(PLACE_DB))
	$(call expect_failure,broken_chain,scripts/scan_shift_sim.sh $(BAD_DIR)/broken_chain.odb $(BUILD)/scan/scan_chains.txt,^scan_shift: (ERROR|FAIL).*chain)
	$(call break_database,mirrored_macro,$(PLACE_DB))
	$(call expect_failure,mirrored_macro,env CHECK_DB=$(BAD_DIR)/mirrored_macro.odb $(OPENROAD) scripts/check_floorplan.tcl,^FAIL buffer 0 .* is R0$(comma) expected MX)
	$(call break_database,moved_pin,$(PLACE_DB))
	$(call expect_failure,moved_pin,env CHECK_DB=$(BAD_DIR)/moved_pin.odb $(OPENROAD) scripts/check_floorplan.tcl,^FAIL port gm_valid on the west edge)
	$(call break_database,supply_strap_m5,$(PLACE_DB))
	$(call expect_failure,supply_strap_m5,env CHECK_DB=$(BAD_DIR)/supply_strap_m5.odb $(OPENROAD) scripts/check_floorplan.tcl,^FAIL VDD has a 10.0 um strap on M5)
	$(call break_database,cell_in_halo,$(PLACE_DB))
	$(call expect_failure,cell_in_halo,env CHECK_DB=$(BAD_DIR)/cell_in_halo.odb $(OPENROAD) scripts/check_floorplan.tcl,^FAIL 1 cells inside a macro halo)
	$(call break_database,narrow_core,$(PLACE_DB))
	$(call expect_failure,narrow_core,env CHECK_DB=$(BAD_DIR)/narrow_core.odb $(OPENROAD) scripts/check_floorplan.tcl,^FAIL core aspect 1\.225$(comma) expected 1\.30 wider than tall)
	$(call break_database,missing_logic,$(PLACE_DB))
	$(call expect_failure,missing_logic,env CHECK_DB=$(BAD_DIR)/missing_logic.odb $(OPENROAD) scripts/check_floorplan.tcl,^FAIL utilization 4[0-9]\.[0-9] %$(comma) expected from 51 % to the placement density)
	$(call break_database,no_taps,$(PLACE_DB))
	$(call expect_failure,no_taps,env CHECK_DB=$(BAD_DIR)/no_taps.odb $(OPENROAD) scripts/check_floorplan.tcl,^FAIL no tap cells)
	$(call break_database,open_channel,$(PLACE_DB))
	$(call expect_failure,open_channel,env CHECK_DB=$(BAD_DIR)/open_channel.odb $(OPENROAD) scripts/check_floorplan.tcl,^FAIL 3 soft blockages$(comma) expected one for each pin channel)
	$(call break_database,unchained_flop,$(PLACE_DB))
	$(call expect_failure,unchained_flop,env CHECK_DB=$(BAD_DIR)/unchained_flop.odb $(OPENROAD) scripts/check_floorplan.tcl,^FAIL [0-9]+ flops in chains$(comma) [0-9]+ scan flops placed)
	@echo "bad input: SIGNAL_LAYERS set to M2-M9"
	$(call expect_failure,signal_layers_m9,env SIGNAL_LAYERS=M2-M9 CHECK_DB=$(PLACE_DB) $(OPENROAD) scripts/check_floorplan.tcl,^FAIL signal layers reach M9)
	@rm -rf $(BAD_DIR)/reset_xsim && mkdir -p $(BAD_DIR)/reset_xsim
	@cp -r design.json rtl model tb $(BAD_DIR)/reset_xsim/
	@sed -i '/^ *gm_valid <= 1.b0;$$/d' $(BAD_DIR)/reset_xsim/rtl/azb_scoreboard.sv
	@! cmp -s rtl/azb_scoreboard.sv $(BAD_DIR)/reset_xsim/rtl/azb_scoreboard.sv || \
		{ echo "bad input reset_xsim: the reset of gm_valid was not found"; exit 1; }
	@echo "bad input: the scoreboard's gm_valid register has no reset"
	$(call expect_failure,reset_xsim,scripts/reset_xsim.sh $(BAD_DIR)/reset_xsim/design.json,^reset_xsim: ERROR .*gm_valid is .*x)

check-bad-clock: $(FINAL_DB)
	$(call break_database,late_clock,$(FINAL_DB))
	$(call expect_failure,late_clock,$(MAKE) --no-print-directory check-clock CHECK_DB=$(BAD_DIR)/late_clock.odb,clk SS: insertion [0-9.]+ ps over 350 ps)

# HAND-OFF VIEWS
# The abstract is held to the GDS, and each Liberty view to the routed netlist
# and SPEF under the func constraints. These read the views and build nothing.
# RESET CONES
# Storage without a reset must not see a reset pin through gates, because both
# synchronizers assert between clock edges. The bad case puts the ring reset
# back into the ring node's decode, which reaches the held bank's enable.
.PHONY: check-reset-cones check-bad-reset-cones
RESET_CONE_LIBS := $(addprefix --lib ,$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(MACRO_LIBS))

check-reset-cones:
	scripts/check_reset_cones.py $(RESET_CONE_LIBS) $(RTL_FILES)

check-bad-reset-cones:
	@mkdir -p $(BAD_DIR)
	@sed 's/assign access = in_valid &/assign access = in_valid \& ~ring_rst \&/' rtl/azb_ring_node.sv >$(BAD_DIR)/azb_ring_node.sv
	@grep -q 'assign access = in_valid & ~ring_rst &' $(BAD_DIR)/azb_ring_node.sv || \
		{ echo "bad input reset_in_decode: the ring node could not be broken"; exit 1; }
	@echo "bad input: ring_rst put back into the ring node's access decode"
	$(call expect_failure,reset_in_decode,scripts/check_reset_cones.py $(RESET_CONE_LIBS) $(subst rtl/azb_ring_node.sv,$(BAD_DIR)/azb_ring_node.sv,$(RTL_FILES)),^check_reset_cones: FAIL a reset pin reaches port EN of .*held_offset)

.PHONY: check-views check-views-abstract check-views-timing check-bad-views
VIEWS_CHECK_DIR ?= build/checks/views
VIEWS_CORNERS ?= slow fast
VIEWS_PYTHON := $(or $(PYTHON_EXE),python3)
STA := sta -no_init -no_splash -threads $(THREADS) -exit

check-views:
	@status=0; \
	$(MAKE) --no-print-directory check-views-abstract || status=1; \
	$(MAKE) --no-print-directory check-views-timing || status=1; \
	exit $$status

check-views-abstract:
	$(VIEWS_PYTHON) scripts/check_views.py $(VIEWS_DIR)/azb_top.lef $(FINAL_GDS)

# The netlist side writes the port slacks that the Liberty side compares.
check-views-timing:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
		rm -f $(VIEWS_CHECK_DIR)/ports_$$corner.txt; \
		for side in netlist liberty; do \
			log=$(VIEWS_CHECK_DIR)/$${corner}_$$side.log; \
			CHECK_SIDE=$$side VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_CHECK_DIR) \
				$(STA) scripts/check_views.tcl >$$log 2>&1 || status=1; \
			grep '^check_views:' $$log || { tail -5 $$log; echo "check_views: FAIL $$corner $$side gave no result ($$log)"; status=1; }; \
		done; \
	done; \
	exit $$status

# A LEF with one pin moved, an SS Liberty with one setup arc changed, and an
# FF early Liberty with one output arc later.
check-bad-views:
	@rm -rf $(BAD_DIR)/views_moved_pin $(BAD_DIR)/views_changed_arc $(BAD_DIR)/views_late_output
	@mkdir -p $(BAD_DIR)/views_moved_pin $(BAD_DIR)/views_changed_arc $(BAD_DIR)/views_late_output
	@$(VIEWS_PYTHON) $(BAD_CASES)/views_moved_pin.py $(VIEWS_DIR)/azb_top.lef $(BAD_DIR)/views_moved_pin/azb_top.lef
	$(call expect_failure,views_moved_pin,$(VIEWS_PYTHON) scripts/check_views.py $(BAD_DIR)/views_moved_pin/azb_top.lef $(FINAL_GDS),^check_views: FAIL pin gm_valid is .* in the LEF and .* in the GDS)
	@for view in $(VIEWS_DIR)/*; do ln -s $$(realpath $$view) $(BAD_DIR)/views_changed_arc/; done
	@rm $(BAD_DIR)/views_changed_arc/azb_top_slow.lib
	@$(VIEWS_PYTHON) $(BAD_CASES)/views_changed_arc.py $(VIEWS_DIR)/azb_top_slow.lib $(BAD_DIR)/views_changed_arc/azb_top_slow.lib
	$(call expect_failure,views_changed_arc,$(MAKE) --no-print-directory check-views-timing VIEWS_CORNERS=slow VIEWS_DIR=$(BAD_DIR)/views_changed_arc VIEWS_CHECK_DIR=$(BAD_DIR)/views_changed_arc/check,^check_views: FAIL slow res_data setup differs by -?[0-9.]+ ps at res_data\[0\])
	@for view in $(VIEWS_DIR)/*; do ln -s $$(realpath $$view) $(BAD_DIR)/views_late_output/; done
	@rm $(BAD_DIR)/views_late_output/azb_top_fast_early.lib
	@$(VIEWS_PYTHON) $(BAD_CASES)/views_late_early_output.py $(VIEWS_DIR)/azb_top_fast_early.lib $(BAD_DIR)/views_late_output/azb_top_fast_early.lib
	$(call expect_failure,views_late_output,$(MAKE) --no-print-directory check-views-timing VIEWS_CORNERS=fast VIEWS_DIR=$(BAD_DIR)/views_late_output VIEWS_CHECK_DIR=$(BAD_DIR)/views_late_output/check,^check_views: FAIL fast res_credit min differs by -?[0-9.]+ ps at res_credit)

# IR DROP AT THE SPECIFIED SRAM POWER
# The sign-off charges each SRAM its view's power (about 3.2 mW), above the
# specified 1.5 and 0.8 mW, which the specification gives for IR analysis.
# Two more power and IR runs add power to one SRAM size each, and the drop
# with the specified power follows by superposition from the sign-off run's
# own folder. The two runs can fail on the drop, so only their reports are
# read.
.PHONY: check-ir-share check-bad-ir-share
IR_SHARE_DIR := build/checks/ir_share
IR_BASE ?= build/signoff/azb

check-ir-share:
	@mkdir -p $(IR_SHARE_DIR)
	-signoff run signoff/ir_share/sram64.toml --only power,ir -j $(THREADS) --out $(IR_SHARE_DIR)/sram64 > $(IR_SHARE_DIR)/sram64.log 2>&1
	-signoff run signoff/ir_share/sram32.toml --only power,ir -j $(THREADS) --out $(IR_SHARE_DIR)/sram32 > $(IR_SHARE_DIR)/sram32.log 2>&1
	@status=0; \
	for rail in VDD:0.7 VSS:0; do \
		scripts/ir_sram_share.py --net $${rail%:*} --supply $${rail#*:} --base $(IR_BASE) \
			--large $(IR_SHARE_DIR)/sram64 1.5 --small $(IR_SHARE_DIR)/sram32 0.8 || status=1; \
	done; \
	exit $$status

check-bad-ir-share: check-ir-share
	@rm -rf $(BAD_DIR)/ir_share && mkdir -p $(BAD_DIR)
	@$(BAD_CASES)/ir_share_low_terminal.py $(BAD_DIR)/ir_share $(IR_BASE) $(IR_SHARE_DIR)/sram64 $(IR_SHARE_DIR)/sram32
	$(call expect_failure,ir_share,scripts/ir_sram_share.py --net VDD --supply 0.7 --base $(BAD_DIR)/ir_share/base --large $(BAD_DIR)/ir_share/large 1.5 --small $(BAD_DIR)/ir_share/small 0.8,^ir_sram_share: FAIL VDD: worst [0-9.]+ mV)

# IR SWEEP AND POWER SPLIT
# Sign-off reports written here, without any run: a complete set reads, a
# missing report or an unread item fails the sweep, and a cell without a
# threshold-voltage class fails the power split.
.PHONY: check-bad-ir-sweep
check-bad-ir-sweep:
	@rm -rf $(BAD_DIR)/ir_sweep $(BAD_DIR)/power_split && mkdir -p $(BAD_DIR)
	@for kind in good missing unread; do $(BAD_CASES)/ir_sweep_runs.py $(BAD_DIR)/ir_sweep/$$kind $$kind; done
	scripts/ir_sweep.py --odb none.odb --out $(BAD_DIR)/ir_sweep/good --table-only --source 'a bad-input case'
	$(call expect_failure,ir_sweep_missing,scripts/ir_sweep.py --odb none.odb --out $(BAD_DIR)/ir_sweep/missing --table-only --source 'a bad-input case',^ir_sweep: FAIL a010p0_000p0: no ir check)
	$(call expect_failure,ir_sweep_unread,scripts/ir_sweep.py --odb none.odb --out $(BAD_DIR)/ir_sweep/unread --table-only --source 'a bad-input case',^ir_sweep: FAIL a020p0_020p0: unread item drop/VSS)
	@$(BAD_CASES)/power_split_input.py $(BAD_DIR)/power_split
	$(call expect_failure,power_split,scripts/power_split.py $(BAD_DIR)/power_split,^power_split: FAIL sum_gate: no threshold-voltage class)
