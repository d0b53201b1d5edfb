source flow/common.tcl
source flow/reports.tcl

read_db $::env(PLACE_DB)
read_timing_views {slow fast}
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The platform estimates clock wires at the average layer's resistance, while
# the tree routes on M5 and above.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]

# SRAM CLOCK GATES
# Each SRAM is clocked through a clock gate of its own. The gates come off the
# clock net here and hang on the register tree once it is built, so that the
# SRAM pins are clocked at the depth of the registers.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName]: the clock pin is not driven by a clock gate"
    }
    [[$inst findITerm clk] getNet] setSigType CLOCK
    set pin [$gate findITerm CLK]
    dict set sram_gates $inst [list $gate [$pin getNet]]
    $pin disconnect
}

# CLOCK TREE
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

proc clock_port_of {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        return [clock_port_of [$input getNet]]
    }
    return ""
}

# The port that clocks a net, when no clock gate lies on the way.
proc clock_is_free {net port} {
    foreach bterm [$net getBTerms] {
        return [expr {[$bterm getName] eq $port}]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        return [clock_is_free [[$driver findITerm A] getNet] $port]
    }
    return 0
}

# Leaf buffers of the ungated register tree of each clock
set leaves {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set drives_flops 0
    foreach iterm [[$output getNet] getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set drives_flops 1
            break
        }
    }
    if {!$drives_flops} continue
    set port [clock_port_of [$output getNet]]
    if {[clock_is_free [$output getNet] $port]} {
        dict lappend leaves $port $inst
    }
}

proc nearest_leaf {leaves x y} {
    set best ""
    foreach inst $leaves {
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Each SRAM clock gate is placed beside its SRAM's clock pin and fed from the
# input of the nearest leaf buffer, so that the pin is clocked at nearly the
# depth of the registers. Hung on a leaf net, the far decision buffers were
# clocked 110 ps after the registers. The SRAM clock pin is a heavy load for
# the wrapper's x2 gate, which reached it 60 ps behind the registers beside it
# (362 ps of insertion at SS), so the gate is swapped for the x5 SLVT one of
# the same function. Feeding the gates from higher nets of the tree, or from
# a buffer of their own beside the driver of the leaf's input, gained at most
# 10 ps on the SRAM pins and made the registers near the issue lists or the
# reset synchronizers earlier or later, so the skew grew.
dict for {sram entry} $sram_gates {
    lassign $entry gate root
    set port [[lindex [$root getBTerms] 0] getName]
    lassign [[$sram findITerm clk] getAvgXY] found x y
    set leaf [nearest_leaf [dict get $leaves $port] $x $y]
    $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
    [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
    $gate setLocation [expr {$x - [ord::microns_to_dbu 3.0]}] $y
    $gate setPlacementStatus PLACED
    puts "[$sram getName] clocked by [$gate getName] beside [$leaf getName]"
}
global_connect

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that port delays count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

estimate_parasitics -placement

# RESET SYNCHRONIZERS
# The pin reset may rise 20 ps after the mean clock arrival, and the clear
# pins of the synchronizers have a removal time. Delay in front of a clear
# pin would slow the asserting edge, which reaches the registers of the
# domain through that pin with no setup slack to spare (five buffers there
# took setup to -114 ps). So a synchronizer that misses removal is clocked
# early instead, from the latest net of its register tree that gives its
# clear pin the hold margin at FF. The clock gates' input nets, which served
# in run r04, came 50 ps ahead of the earliest register here and took the
# skew to 102 ps.
proc removal_slack {flop} {
    estimate_parasitics -placement
    return [get_property [get_pins [$flop getName]/RESETN] slack_min]
}
# The latest of the taps (ordered from late to early) that gives the clear
# pin its removal margin, or "" when none does; removal slack only grows with
# an earlier clock. The flop's clock pin is left disconnected.
proc latest_holding_tap {flop taps} {
    set clock_pin [$flop findITerm CLK]
    set low 0
    set high [expr {[llength $taps] - 1}]
    set chosen ""
    while {$low <= $high} {
        set middle [expr {($low + $high) / 2}]
        $clock_pin disconnect
        $clock_pin connect [lindex $taps $middle]
        if {[removal_slack $flop] >= $::env(HOLD_MARGIN)} {
            set chosen [lindex $taps $middle]
            set high [expr {$middle - 1}]
        } else {
            set low [expr {$middle + 1}]
        }
    }
    $clock_pin disconnect
    return $chosen
}

# Nets of the register tree with the arrival of their driver, latest first.
proc clock_tree_nets {} {
    set tree_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            set net [[$inst findITerm Y] getNet]
            if {[$net getSigType] ne "CLOCK"} continue
        } else {
            continue
        }
        set driver [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0]
        if {$driver eq ""} continue
        lappend tree_nets [list [get_property $driver arrival_max_rise] $net]
    }
    return [lsort -real -decreasing -index 0 [lsort -unique $tree_nets]]
}
set sync_leaves {}
set tree_nets [clock_tree_nets]
foreach flop [$block getInsts] {
    if {![string match DFFASRHQN* [[$flop getMaster] getName]]} continue
    if {[removal_slack $flop] >= $::env(HOLD_MARGIN)} continue
    set clock_pin [$flop findITerm CLK]
    set leaf [$clock_pin getNet]
    set port [clock_port_of $leaf]
    set own_arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
    set taps {}
    foreach tap $tree_nets {
        lassign $tap arrival net
        if {$arrival < $own_arrival && [clock_is_free $net $port]} {
            lappend taps $net
        }
    }
    set chosen [latest_holding_tap $flop $taps]
    dict set sync_leaves [$flop getName] $leaf
    if {$chosen eq ""} {
        $clock_pin connect $leaf
        puts "[$flop getName]: no tap gives removal its margin"
        continue
    }
    $clock_pin connect $chosen
    puts "[$flop getName] clocked from [$chosen getName], removal slack [removal_slack $flop] ps"
}

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# RESET SYNCHRONIZERS AFTER HOLD REPAIR
# Hold repair delays the reset pin's net for a synchronizer that no tap
# serves, and a buffer ahead of the shared input buffer delays the reset at
# the other synchronizers too. In run r15 it put a hold buffer there for
# capture_reg, after which release_n_reg, clocked 67 ps ahead of the mean for
# removal, had 33.6 ps of removal slack at FF, and it led the mean by 65.5 ps
# after routing against the port skew of 44.45 ps. Each synchronizer clocked
# from a tap now moves to the latest net, up to its own leaf, that still
# gives removal its margin, and timing is repaired again.
set moved 0
set tree_nets [clock_tree_nets]
dict for {name leaf} $sync_leaves {
    set flop [$block findInst $name]
    set clock_pin [$flop findITerm CLK]
    set current [$clock_pin getNet]
    if {$current eq $leaf} continue
    estimate_parasitics -placement
    set own_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set port [clock_port_of $leaf]
    set taps [list $leaf]
    foreach tap $tree_nets {
        lassign $tap arrival net
        if {$net ne $leaf && $net ne $current && $arrival > $own_arrival && [clock_is_free $net $port]} {
            lappend taps $net
        }
    }
    set leaf_driver [lindex [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == output"] 0]
    set leaf_arrival [get_property $leaf_driver arrival_max_rise]
    set later {}
    foreach net $taps {
        if {$net eq $leaf} {
            lappend later $net
            continue
        }
        set driver [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0]
        if {[get_property $driver arrival_max_rise] < $leaf_arrival} {
            lappend later $net
        }
    }
    set chosen [latest_holding_tap $flop $later]
    if {$chosen eq ""} {
        $clock_pin connect $current
        puts "$name stays on [$current getName], removal slack [removal_slack $flop] ps"
        continue
    }
    $clock_pin connect $chosen
    incr moved
    puts "$name moved to [$chosen getName], removal slack [removal_slack $flop] ps"
}
if {$moved} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report_file $::env(REPORT_DIR)/cts_timing.txt
report_worst_slack -max > $report_file
report_tns >> $report_file
report_worst_slack -min >> $report_file
report_clock_skew >> $report_file
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end >> $report_file

set latency [open $::env(REPORT_DIR)/cts_latency.txt w]
foreach corner {slow fast} {
    puts $latency "$corner: clk mean arrival [mean_clock_arrival clk $corner] ps, ring_clk [mean_clock_arrival ring_clk $corner] ps"
}
close $latency
report_clock_arrivals $::env(REPORT_DIR)/cts_arrivals.txt
report_design_area

# CHECKPOINT
write_db $::env(STAGE_DIR)/azb_cts.odb
