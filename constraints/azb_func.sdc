# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan shift and the reset bypass are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The asserting edge of each reset reaches the handshake outputs through the
# synchronizers' clear pins, and the timer skips clear and preset arcs unless told.
set sta_preset_clear_arcs_enabled 1

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# residual stream
set residual_inputs [get_ports {res_valid res_first res_qp* res_data*}]
set_input_delay {*}$core_edge -max 400 $residual_inputs
set_input_delay {*}$core_edge -min 20 $residual_inputs
set_output_delay {*}$core_edge -max 400 [get_ports res_credit]
set_output_delay {*}$core_edge -min 0 [get_ports res_credit]

# reconstruction controller link
set_input_delay {*}$core_edge -max 490 [get_ports {rc_valid rc_data*}]
set_input_delay {*}$core_edge -min 20 [get_ports {rc_valid rc_data*}]
set_output_delay {*}$core_edge -max 490 [get_ports rc_ready]
set_output_delay {*}$core_edge -min 0 [get_ports rc_ready]

# gate-mask stream
set gate_mask_outputs [get_ports {gm_valid gm_tag* gm_lanes* gm_forced gm_data*}]
set_input_delay {*}$core_edge -max 445 [get_ports gm_ready]
set_input_delay {*}$core_edge -min 20 [get_ports gm_ready]
set_output_delay {*}$core_edge -max 445 $gate_mask_outputs
set_output_delay {*}$core_edge -min 0 $gate_mask_outputs

# register ring
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_edge -max 1600 $ring_inputs
set_input_delay {*}$ring_edge -min 20 $ring_inputs
set_output_delay {*}$ring_edge -max 1600 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# reset, test and scan
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat rst_n scan_en test_mode $core_chain_inputs]]
set core_scan_outputs [get_ports $core_chain_outputs]
set_input_delay {*}$core_edge -max 445 $core_test_inputs
set_input_delay {*}$core_edge -min 20 $core_test_inputs
set_output_delay {*}$core_edge -max 445 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$ring_edge -max 445 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_edge -min 20 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_edge -max 445 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[16]}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing goes through a two-flop
# synchronizer or is held stable behind one, so it is bounded to one core period.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESET MASK
set reset_clears [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"] -filter "direction == input && name == RESETN"]

# The falling edge of rst_n forces the handshake outputs low through the
# synchronizer's clear at once, while the controller is reset by the same pin.
# It is bounded to one period beyond the two port budgets, and the release
# stays a clocked path timed to the ports.
set_max_delay 1778 -ignore_clock_latency -fall_from [get_ports rst_n] -through $reset_clears -to [get_ports {res_credit rc_ready gm_valid}]
set_false_path -hold -fall_from [get_ports rst_n] -through $reset_clears -to [get_ports {res_credit rc_ready gm_valid}]

# The same holds for ring_rst_n and ring_out_valid on the ring clock.
set_max_delay 7200 -ignore_clock_latency -fall_from [get_ports ring_rst_n] -through $reset_clears -to [get_ports ring_out_valid]
set_false_path -hold -fall_from [get_ports ring_rst_n] -through $reset_clears -to [get_ports ring_out_valid]
