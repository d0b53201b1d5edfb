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
