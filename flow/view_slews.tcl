# The transition at each data input port of the block under the func SDC's drive
# (set_driving_cell), at one corner, from the final netlist and the views'
# SPEF. flow/views.tcl runs it as a session of its own, since the model's
# session must not carry the drive: it writes the model without the
# driver's delay, and gives each input these transitions instead.
source flow/common.tcl

set corner $::env(VIEW_CORNER)
read_db $::env(FINAL_DB)
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(VIEWS_DIR)/azb_top.spef

# The clock ports keep a sharp edge, as in release 1.2's views: the chip's
# clock tree drives them, and the model's insertion arcs, which that tree
# balances against, matched the netlist's within 3 ps so.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set output [open $::env(SLEW_FILE) w]
set count 0
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set values {}
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        set value [get_property $port $property]
        if {![string is double -strict $value] || $value <= 0} {
            puts "Error: $property of [get_full_name $port] is '$value'"
            exit 1
        }
        lappend values [format %.3f $value]
    }
    puts $output [concat [list [get_full_name $port]] $values]
    incr count
}
close $output
if {$count == 0} {
    puts "Error: no input port"
    exit 1
}
puts "view_slews: $count input ports"
