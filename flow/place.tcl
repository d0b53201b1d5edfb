source flow/common.tcl

read_db $::env(SCAN_DB)
read_timing_views {slow fast}
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5

estimate_parasitics -placement

# ELECTRICAL REPAIR
# The test controls are constant in functional mode, and repair would leave
# their nets unbuffered: they are repaired as live nets and then held again.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report_file $::env(REPORT_DIR)/place_timing.txt
report_worst_slack -max > $report_file
report_tns >> $report_file
report_worst_slack -min >> $report_file
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/place_electrical.txt
report_design_area

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set vt_report [open $::env(REPORT_DIR)/place_vt.txt w]
puts $vt_report [format "cells %d  SLVT %d  (%.1f %%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $vt_report

# CHECKPOINT
write_db $::env(STAGE_DIR)/azb_place.odb
