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

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. They come off the clock net here and hang on
# the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks $inst [$pin getNet]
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

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# input of the nearest leaf buffer, so that the pin is clocked at the same
# depth as the registers. Hung on a leaf net, the far decision buffers were
# clocked 110 ps after the registers. The SRAM clock pin is a heavy load, so
# the buffer is of the root's size.
set index 0
dict for {sram root} $sram_clocks {
    set pin [$sram findITerm clk]
    set port [[lindex [$root getBTerms] 0] getName]
    lassign [$pin getAvgXY] found x y
    set leaf [nearest_leaf [dict get $leaves $port] $x $y]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {$x - [ord::microns_to_dbu 3.0]}] $y
    $buffer setPlacementStatus PLACED
    puts "[$sram getName] clocked by [$buffer getName] beside [$leaf getName]"
    incr index
}
global_connect

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that port delays count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# RESET SYNCHRONIZERS
# The pin reset may rise 20 ps after the mean clock arrival, and the clear
# pins of the synchronizers have a removal time, so those flops must be
# clocked ahead of the mean. The tree balances the ungated registers late,
# so each synchronizer takes the clock of the nearest clock gate instead.
# Delay in front of the clear pin would not serve, because the asserting edge
# reaches every register of the domain through that pin. Taken one buffer
# before the registers, they missed removal at FF by 35 ps.
foreach inst [$block getInsts] {
    if {![string match DFFASRHQN* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set nearest ""
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set net [[$gate findITerm CLK] getNet]
        if {![clock_is_free $net [clock_port_of [$pin getNet]]]} continue
        lassign [$gate getLocation] gate_x gate_y
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} continue
    $pin disconnect
    $pin connect $nearest
    puts "[$inst getName] clocked from [$nearest getName]"
}
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
