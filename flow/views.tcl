source flow/common.tcl

read_db $::env(FINAL_DB)
set views $::env(VIEWS_DIR)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set ::clock_tree_built 1

if {$corner eq ""} {
    # ABSTRACT, NETLIST AND PARASITICS
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $views/azb_top.lef
        write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $views/azb_top.v
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $views/azb_top.spef
    }

    # CONSTRAINTS
    # One SDC a mode, each from a session of its own, since the timer keeps
    # one set of constraints. The port budgets keep the reference pins chosen
    # at SS.
    read_timing_views
    read_sdc $::env([string toupper $mode]_SDC)
    read_spef $views/azb_top.spef
    write_sdc -digits 3 -no_timestamp $views/azb_top_$mode.sdc
    exit
}

set early [expr {[info exists ::env(VIEW_EARLY)] && $::env(VIEW_EARLY)}]

# LIBERTY
# One corner a session, and no driving cell on the inputs: the parent's own
# drivers would otherwise be counted twice in every arc. Each input keeps
# the transition that the SDC's BUFx4 gives it in the routed netlist
# (flow/view_slews.tcl, in a session of its own), since the writer's
# constraint tables are scalars at the transition of the model's session.
# With a sharp edge at every input pin, an input behind a buffer chain read
# up to 10.1 ps faster than behind the SDC's BUFx4 (res_data[38], run r17).
set slew_file $::env(STAGE_DIR)/input_slews.txt
if {[catch {exec env SLEW_FILE=$slew_file openroad -no_init -no_splash -exit flow/view_slews.tcl >@ stdout 2>@ stderr} message]} {
    puts "Error: flow/view_slews.tcl: $message"
    exit 1
}
set transitions {}
set source [open $slew_file]
foreach line [split [string trim [read $source]] \n] {
    lassign $line port rise_max fall_max rise_min fall_min
    foreach {edge limit value} [list rise max $rise_max fall max $fall_max rise min $rise_min fall min $fall_min] {
        lappend transitions "set_input_transition -$edge -$limit $value \[get_ports {$port}\]"
    }
}
close $source
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set source [open $::env(FUNC_SDC)]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
if {$early} {
    # Liberty arcs hold the raw delays, so the early view drops the exceptions.
    set constraints [string map [list "\\\n" " "] $constraints]
    regsub -all -line {^set_(false_path|max_delay|min_delay|multicycle_path) .*$} $constraints {} constraints
    set corner ${corner}_early
}
append constraints "\n# Input transitions under the SDC's drive (flow/view_slews.tcl)\n" [join $transitions \n] "\n"
set model_sdc $views/azb_top_model_$corner.sdc
set output [open $model_sdc w]
puts $output $constraints
close $output
read_sdc $model_sdc
read_spef $views/azb_top.spef

# The clocks are propagated, so every setup, hold and clock-to-output arc
# counts from the edge at the clock pin and includes the insertion delay.
# The model also states the insertion itself as min_clock_tree_path and
# max_clock_tree_path arcs on clk and ring_clk, which the chip's clock tree
# builder balances against unless told -no_insertion_delay. The model is
# written without the derates, which it sets aside. Its clock-to-output arcs
# hold the longest path only, since the writer keeps no shortest-path table,
# so this late view serves setup and the early view below serves hold. VDD
# and VSS come out as plain input pins.
if {!$early} {
    write_timing_model -library_name azb_top_$corner $views/azb_top_$corner.lib
    exit
}

# EARLIEST OUTPUT TIMES
# The early view is the late one with every output arc rewritten from the
# shortest path: the arrival from the clock edge at its port, or the delay
# from the reset port, at each load of the table, and the fastest transition
# at the port. The chip reads it with read_liberty -min (set_min_library).
unset_timing_derate
set late_name [string range $corner 0 end-6]
set source [open $views/azb_top_$late_name.lib]
set lines [split [read $source] "\n"]
close $source

proc early_value {port related type kind load} {
    set edge [expr {[string match *rise* $kind] ? "rise" : "fall"}]
    set key [list $port $related $type $kind $load]
    if {[dict exists $::early_values $key]} {
        return [dict get $::early_values $key]
    }
    if {[string match *transition $kind]} {
        set value [get_property [get_ports $port] slew_min_$edge]
    } else {
        # The resets' input delays count from clk and ring_clk, so a clock's
        # earliest path that starts at a port is passed over.
        set from [expr {$type eq "combinational" ? [get_ports $related] : [get_clocks $related]}]
        set value ""
        foreach path_end [find_timing_paths -path_delay min -from $from -${edge}_to [get_ports $port] \
                              -endpoint_path_count 20 -unique_paths_to_endpoint] {
            set path [$path_end path]
            set start [get_full_name [[$path start_path] pin]]
            if {$type eq "combinational"} {
                set value [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[$path start_path] arrival]]}]
                break
            }
            if {[llength [get_ports -quiet $start]] == 0} {
                set value [sta::time_sta_ui [$path arrival]]
                break
            }
        }
        if {$value eq ""} {
            puts "Error: no $edge path from $related to $port"
            exit 1
        }
    }
    dict set ::early_values $key $value
    return $value
}

set ::early_values [dict create]
set output [open $views/azb_top_$corner.lib w]
set pin ""
set direction ""
set arcs 0
set current_load ""
foreach line $lines {
    if {[regexp {^library \(azb_top_} $line]} {
        set line "library (azb_top_$corner) \{"
    } elseif {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set direction ""
    } elseif {[regexp {^      direction : (\w+);} $line -> direction]} {
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> kind]} {
    } elseif {[regexp {^(\s+)index_1\("([^"]+)"\);} $line -> indent loads]} {
        set loads [lmap load [split $loads ,] {string trim $load}]
    } elseif {$direction eq "output" && [regexp {^(\s+)values\("[^"]+"\);} $line -> indent]} {
        if {$type ni {rising_edge combinational}} {
            puts "Error: output $pin has an arc of type $type"
            exit 1
        }
        set values {}
        foreach load $loads {
            if {$load ne $current_load} {
                set_load $load [all_outputs]
                set current_load $load
            }
            lappend values [format %.5f [early_value $pin $related $type $kind $load]]
        }
        set line "${indent}values(\"[join $values ,]\");"
        incr arcs
    }
    puts $output $line
}
close $output
puts "early view: $arcs output tables rewritten"
