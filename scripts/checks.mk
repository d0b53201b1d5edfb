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
