source flow/common.tcl

read_db $::env(FINAL_DB)
set views $::env(VIEWS_DIR)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set ::clock_tree_built 1

# ABSTRACT, NETLIST, PARASITICS AND CONSTRAINTS
if {$corner eq ""} {
    write_abstract_lef -bloat_occupied_layers $views/azb_top.lef
    write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $views/azb_top.v
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/azb_top.spef

    read_timing_views
    read_sdc $::env(FUNC_SDC)
    read_spef $views/azb_top.spef
    write_sdc -digits 3 $views/azb_top.sdc
    exit
}

# LIBERTY
# One corner a session, and no driving cell on the inputs: the parent's own
# drivers would otherwise be counted twice in every arc.
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set source [open $::env(FUNC_SDC)]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set model_sdc $views/azb_top_model_$corner.sdc
set output [open $model_sdc w]
puts $output $constraints
close $output
read_sdc $model_sdc
read_spef $views/azb_top.spef
write_timing_model -library_name azb_top_$corner $views/azb_top_$corner.lib
