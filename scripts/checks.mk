# OWN CHECKS
# Include after the stage variables of the top Makefile. The scan check reads
# the placed database and the chain report of the scan stage.
.PHONY: check-xsim check-scan

check-xsim:
	scripts/reset_xsim.sh

check-scan: $(PLACE_DB)
	scripts/scan_shift_sim.sh $(PLACE_DB) $(BUILD)/scan/scan_chains.txt
