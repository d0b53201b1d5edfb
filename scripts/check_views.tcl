proc fail {message} {
    puts "check_views: FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "no file at $path"
    }
    return $path
}

# The Liberty views are written from the func constraints, so the ports are
# compared in that mode. A difference in slack at a port beyond the tolerance
# fails, with the derates of both views set to 1. The model is written
# without the derates, so the difference with them is reported only. The
# tolerance covers what the model's scalar constraints leave out: the
# driver's delay, which the model omits by design, and the spread of a
# port's transition over its loads. With a sharp edge at every data input
# (the views up to run r17) that reached 10.07 ps at res_data[38] in r17;
# the views now take each input's transition under the SDC's BUFx4.
set views [setting VIEWS_DIR]
set corner [setting VIEW_CORNER]
set side [setting CHECK_SIDE]
set work [setting CHECK_DIR]
set mode func
set tolerance [setting VIEW_TOLERANCE 10.0]
file mkdir $work
set table_file $work/ports_$corner.txt

if {$corner ni {slow fast}} {
    fail "VIEW_CORNER is '$corner', not slow or fast"
}
set libs [expr {$corner eq "slow" ? [setting SLOW_LIBS] : [setting FAST_LIBS]}]
set mode_sdc [need_file $views/azb_top_$mode.sdc]

# A command of the SDC a list element, continuation lines joined.
proc sdc_commands {path} {
    set source [open $path]
    set text [string map [list "\\\n" " "] [read $source]]
    close $source
    set commands {}
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} continue
        set command [string trim $command]
        if {$command ne "" && ![string match "#*" $command]} {
            lappend commands $command
        }
        set command ""
    }
    if {[string trim $command] ne ""} {
        fail "incomplete command at the end of $path"
    }
    return $commands
}

set constant_ports {}
foreach command [sdc_commands $mode_sdc] {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]*)\}\]$} $command -> port]} {
        lappend constant_ports $port
    }
}

# PORT SLACKS
# Worst setup and hold slack of the paths that start or end at each port, by
# port bit. The clock ports are left out, and so are the ports that the mode
# holds constant, whose slack the timer gives although no path starts there.
proc port_slacks {} {
    set skipped $::constant_ports
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend skipped [get_full_name $source]
        }
    }
    set slacks {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $skipped} continue
        dict set slacks $name [list [get_property $port direction] \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}

proc unbounded {slack} {
    return [expr {![string is double -strict $slack] || abs($slack) > 1e20}]
}

# Rising arrival of a clock pin, late or early.
proc clock_arrival {pin side} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set time [sta::time_sta_ui [[$paths next] arrival]]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
        }
    }
    $paths finish
    if {$found eq ""} {
        fail "no clock arrival at $pin"
    }
    return $found
}

proc clock_insertion {} {
    sta::redirect_string_begin
    report_clock_latency -clocks clk -include_internal_latency -digits 3
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $text -> early late]} {
        fail "no clk latency in:\n$text"
    }
    return [list $early $late]
}

proc write_table {path content} {
    set output [open $path w]
    puts $output $content
    close $output
}

foreach lib $libs {
    read_liberty [need_file $lib]
}

if {$side eq "netlist"} {
    # NETLIST AND PARASITICS
    foreach lib [setting MACRO_LIBS] {
        read_liberty [need_file $lib]
    }
    read_verilog [need_file $views/azb_top.v]
    link_design azb_top
    read_spef [need_file $views/azb_top.spef]
    read_sdc $mode_sdc

    # REFERENCE PINS
    # The port budgets count from a register's clock pin. Its late arrival
    # serves the max delays and its early arrival the min delays.
    proc reference_arrivals {mode_sdc} {
        set references {}
        foreach command [sdc_commands $mode_sdc] {
            if {[regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $command -> pin] && ![dict exists $references $pin]} {
                dict set references $pin [list [clock_arrival $pin max] [clock_arrival $pin min]]
            }
        }
        return $references
    }

    set table {}
    foreach label {derated nominal} {
        if {$label eq "nominal"} {
            unset_timing_derate
        }
        dict set table $label [list references [reference_arrivals $mode_sdc] slacks [port_slacks] insertion [clock_insertion]]
    }
    write_table $table_file $table
    puts "check_views: $corner netlist: [dict size [dict get $table nominal slacks]] ports"
    exit 0
} elseif {$side ne "liberty"} {
    fail "CHECK_SIDE is '$side', not netlist or liberty"
}

# MODEL IN A CONTEXT
# The Liberty cell is placed in a top of its own, whose ports connect
# straight to the cell's pins.
set source [open [need_file $table_file]]
set netlist [read $source]
close $source
# The late view serves setup and the early view hold, as the chip reads them.
read_liberty -max [need_file $views/azb_top_$corner.lib]
read_liberty -min [need_file $views/azb_top_${corner}_early.lib]
foreach library [list azb_top_$corner azb_top_${corner}_early] {
    if {[llength [get_lib_cells -quiet $library/azb_top]] != 1} {
        fail "the views have no cell azb_top in a library $library"
    }
}

# The pins come as bus members and as the buses themselves.
set buses {}
set singles {}
foreach pin [get_lib_pins azb_top_$corner/azb_top/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
        dict lappend buses $bus $index
        dict set directions $bus $direction
    } else {
        lappend singles $name
        dict set directions $name $direction
    }
}
set singles [lmap name $singles {expr {[dict exists $buses $name] ? [continue] : $name}}]
set declarations {}
set connections {}
foreach name $singles {
    lappend declarations "  [dict get $directions $name] $name;"
    lappend connections ".$name\($name\)"
}
dict for {bus indices} $buses {
    set indices [lsort -integer -unique $indices]
    lappend declarations "  [dict get $directions $bus] \[[lindex $indices end]:[lindex $indices 0]\] $bus;"
    lappend connections ".$bus\($bus\)"
}
set ports [concat $singles [dict keys $buses]]
set context $work/azb_top_context.v
write_table $context "module azb_top_context ([join $ports {, }]);
[join $declarations "\n"]
  azb_top u_block ([join $connections {, }]);
endmodule"
read_verilog $context
link_design azb_top_context

# CONTEXT CONSTRAINTS
# The mode's SDC with the budgets counted from the clock pin instead of the
# reference register, and the SRAM derates dropped, since the context has no
# SRAM. The reset exceptions lose their internal pins and cover both edges of
# the reset: the model's arc from a reset pin is non-unate, so a rising reset
# reaches the outputs through it too, while the netlist has no such path.
proc context_commands {commands references} {
    set context {}
    foreach command $commands {
        if {[string match "set_timing_derate *get_lib_cells*" $command]} continue
        if {[regexp {^set_(input|output)_delay ([-0-9.]+) (.*)\-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $command -> kind delay before pin after]} {
            if {![dict exists $references $pin]} {
                fail "reference pin $pin has no arrival from the netlist"
            }
            set arrival [lindex [dict get $references $pin] [expr {[string match "*-min*" $before] ? 1 : 0}]]
            set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
            set command "set_${kind}_delay [format %.3f $delay] $before$after"
        }
        if {[regsub -all {\-through\s+\[list(\s+\[get_pins \{[^\}]*\}\])+\s*\]} $command {} command]
            + [regsub -all {\-through\s+\[get_pins \{[^\}]*\}\]} $command {} command]} {
            regsub {\-fall_from } $command {-from } command
        }
        if {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $command]} {
            fail "cannot carry over to the Liberty view: [string range $command 0 160]"
        }
        lappend context $command
    }
    return $context
}

# The derated pass reads the whole SDC, the nominal pass only the port delays
# again, counted from the nominal arrivals and without -add_delay, so that
# they replace the first ones.
set commands [sdc_commands $mode_sdc]
set model {}
foreach label {derated nominal} {
    set context [context_commands $commands [dict get $netlist $label references]]
    if {$label eq "nominal"} {
        unset_timing_derate
        set context [lmap command [lsearch -all -inline -regexp $context {^set_(input|output)_delay }] {
            string map {" -add_delay" ""} $command
        }]
    }
    set context_sdc $work/azb_top_context_${corner}_$label.sdc
    write_table $context_sdc [join $context "\n"]
    read_sdc $context_sdc
    dict set model $label [list slacks [port_slacks] insertion [clock_insertion]]
}

# COMPARISON
# Ports are grouped by bus, or by name where a port has no bus.
set faults 0
set groups {}
foreach label {nominal derated} {
    set netlist_slacks [dict get $netlist $label slacks]
    set model_slacks [dict get $model $label slacks]
    foreach port [lsort -dictionary [dict keys $netlist_slacks]] {
        if {![dict exists $model_slacks $port]} {
            puts "check_views: FAIL port $port is missing from the Liberty"
            incr faults
            continue
        }
        lassign [dict get $netlist_slacks $port] direction netlist_setup netlist_hold
        lassign [dict get $model_slacks $port] model_direction model_setup model_hold
        if {$direction ne $model_direction} {
            puts "check_views: FAIL port $port is $direction in the netlist and $model_direction in the Liberty"
            incr faults
            continue
        }
        regsub {\[[0-9]+\]$} $port {} group
        set kinds [expr {$direction eq "input" ? {setup hold} : {max min}}]
        foreach kind $kinds netlist_slack [list $netlist_setup $netlist_hold] model_slack [list $model_setup $model_hold] {
            set key [list $label $group $direction $kind]
            if {[unbounded $netlist_slack] || [unbounded $model_slack]} {
                if {[unbounded $netlist_slack] != [unbounded $model_slack]} {
                    puts "check_views: FAIL $port $kind is constrained in one view only (netlist $netlist_slack, Liberty $model_slack)"
                    incr faults
                }
                if {![dict exists $groups $key]} {
                    dict set groups $key [list 0 "" 0]
                }
                continue
            }
            set difference [expr {$model_slack - $netlist_slack}]
            lassign [expr {[dict exists $groups $key] ? [dict get $groups $key] : [list 0 "" 0]}] worst worst_port count
            if {$worst_port eq "" || abs($difference) > abs($worst)} {
                set worst $difference
                set worst_port $port
            }
            dict set groups $key [list $worst $worst_port [incr count]]
        }
    }
    foreach port [dict keys $model_slacks] {
        if {[dict exists $netlist_slacks $port]} continue
        if {$port in {VDD VSS}} {
            if {$label eq "nominal"} {
                puts "check_views: note $port is an input pin of the Liberty and no port of the netlist"
            }
            continue
        }
        puts "check_views: FAIL port $port is in the Liberty only"
        incr faults
    }
}

# REPORT
puts "check_views: $corner, mode $mode, tolerance $tolerance ps on nominal slack (Liberty minus netlist)"
puts [format "check_views: %-8s %-16s %-6s %-5s %5s %9s  %s" derates group dir check ports worst port]
dict for {key value} $groups {
    lassign $key label group direction kind
    lassign $value worst worst_port count
    set mark ""
    if {$label eq "nominal" && $worst_port ne "" && abs($worst) > $tolerance} {
        set mark "  over tolerance"
    }
    puts [format "check_views: %-8s %-16s %-6s %-5s %5d %9s  %s%s" $label $group [string range $direction 0 2] $kind $count \
        [expr {$worst_port eq "" ? "-" : [format %.2f $worst]}] $worst_port $mark]
}
dict for {key value} $groups {
    lassign $key label group direction kind
    lassign $value worst worst_port
    if {$label eq "nominal" && $worst_port ne "" && abs($worst) > $tolerance} {
        puts "check_views: FAIL $corner $group $kind differs by [format %.2f $worst] ps at $worst_port, over $tolerance ps"
        incr faults
    }
}

# CLOCK INSERTION
# The netlist's clk latency at its registers against the Liberty's clock
# tree path, both behind the same driving cell at the clk pin.
foreach label {nominal derated} {
    lassign [dict get $netlist $label insertion] netlist_early netlist_late
    lassign [dict get $model $label insertion] model_early model_late
    puts [format "check_views: %s clk insertion %s: netlist %.1f to %.1f ps, Liberty %.1f to %.1f ps" \
        $corner $label $netlist_early $netlist_late $model_early $model_late]
    if {$label eq "nominal" && (abs($model_early - $netlist_early) > $tolerance || abs($model_late - $netlist_late) > $tolerance)} {
        puts "check_views: FAIL $corner clk insertion in the Liberty differs from the netlist's by more than $tolerance ps"
        incr faults
    }
}

if {$faults} {
    puts "check_views: FAIL $corner: $faults faults"
    exit 1
}
puts "check_views: PASS $corner"
