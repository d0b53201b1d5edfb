source flow/common.tcl
source flow/reports.tcl

read_db $::env(ROUTE_DB)
read_timing_views {slow fast}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
define_process_corner -ext_model_index 0 X

proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc report_slack {file} {
    report_worst_slack -max > $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end >> $file
}

# ROUTED TIMING
# The route stage's SPEF is read rather than extracted again, because
# extraction rewrites the wires of the database that this stage writes and
# drops the router's patches. Passed through after extraction, the database
# of run r06 had 205 M2 corner-spacing markers where the router had left none.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ROUTE_SPEF)
}
report_slack $::env(REPORT_DIR)/eco_before.txt
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts "routed: setup $setup_slack ps, hold $hold_slack ps"

# RESET SYNCHRONIZER LEAD
# The clock-tree stage clocks a reset synchronizer early when it misses
# removal. As a port register it must stay within the port skew of the mean
# arrival (5% of the period, 44.45 ps, midway between early and late at SS),
# which run r06 missed by 1.4 ps. Each synchronizer that leads the mean by
# more than SYNC_MAX_LEAD gets a clock buffer in front of its clock pin.
proc synchronizer_leads {} {
    set mean [mean_clock_arrival clk slow]
    set leads {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
        set name [sta::get_full_name $pin]
        if {![string match DFFASRHQN* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} continue
        dict set leads $name [expr {$mean - [sta::time_sta_ui [dict get $corners slow]]}]
    }
    return $leads
}
set late_pins {}
dict for {pin lead} [synchronizer_leads] {
    puts [format "%s leads the mean by %.1f ps" $pin $lead]
    if {$lead > $::env(SYNC_MAX_LEAD)} {
        lappend late_pins $pin
    }
}

# CLOCK LEAF SLEW
# The tree builder's clusters can leave a register far out on a leaf net: in
# run r20 the leaf clknet_leaf_13 of lane 3's clk_stage[2] gate drove 15
# registers spread over 91 um, and start2[0]_reg, 65 um from the leaf buffer
# at the end of the net's longest branch, read 79.9 ps at TT against the
# limit of 60 (87.7 ps at SS). Each leaf net with a register clock pin over
# ECO_CLOCK_SLEW at the slow corner is split once: the worst pin and the
# net's other register pins within ECO_CLOCK_GROUP_RADIUS of it move to a new
# leaf buffer, a copy of the net's driver on the driver's own input net. It is
# placed midway between the old buffer and the moved pins, so that the
# branch that the input net gains and the new leaf net share the length, and
# it adds no buffer in series: the moved pins keep the tree's depth. Cutting
# the far branch off also relieves the pins that stay on the old net, which
# saw the branch's load. A placement estimate on run r20's database gave the
# moved pin 20 to 36 ps and the pins left on the net under 40 ps at SS, with
# the other leaves of the same input net 3 to 6 ps later.
proc register_clock_pin {iterm} {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
        return 0
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        return 0
    }
    return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"}]
}
proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc slow_slew {iterm} {
    return [get_property [get_pins [$iterm getName]] slew_max]
}
set clock_splits {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst ""
    set worst_slew 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[register_clock_pin $iterm]} {
            set slew [slow_slew $iterm]
            if {$slew > $worst_slew} {
                set worst $iterm
                set worst_slew $slew
            }
        }
    }
    if {$worst eq "" || $worst_slew <= $::env(ECO_CLOCK_SLEW)} continue
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
        puts "Warning: [$net getName]: [$worst getName] reads $worst_slew ps at SS, and the net is not driven by a buffer; it is not split"
        continue
    }
    dict set clock_splits [$net getName] [list $net $driver $worst $worst_slew]
}
if {$setup_slack >= $::env(ECO_SETUP_MARGIN) && $hold_slack >= $::env(ECO_HOLD_MARGIN) && ![llength $late_pins] && ![dict size $clock_splits]} {
    puts "routed database meets timing, passed on unchanged"
    write_db $::env(ECO_DB)
    exit
}

# REPAIR
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc unchanged {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]}]
}

global_route -start_incremental
# One buffer for each pin, because the synchronizers can hang on different
# nets of the tree and insert_buffer takes loads of one net only (ODB-1200).
if {[llength $late_pins]} {
    set index 0
    foreach pin $late_pins {
        insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins [get_pins $pin] \
            -buffer_name eco_reset_clock_$index -net_name eco_reset_clock_net_$index
        incr index
    }
    dict for {pin lead} [synchronizer_leads] {
        puts [format "%s leads the mean by %.1f ps after the buffer" $pin $lead]
    }
}
# The clock leaves found above are split (CLOCK LEAF SLEW).
set split_index 0
set split_nets {}
dict for {name split} $clock_splits {
    lassign $split net driver worst worst_slew
    lassign [iterm_xy $worst] wx wy
    set group {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![register_clock_pin $iterm]} continue
        lassign [iterm_xy $iterm] x y
        if {abs($x - $wx) + abs($y - $wy) <= $::env(ECO_CLOCK_GROUP_RADIUS) * [$block getDbUnitsPerMicron]} {
            lappend group $iterm
            incr sum_x $x
            incr sum_y $y
        }
    }
    set old_buffer [$driver getInst]
    set input_net [[$old_buffer findITerm A] getNet]
    lassign [iterm_xy $driver] dx dy
    set x [expr {($dx + $sum_x / [llength $group]) / 2}]
    set y [expr {($dy + $sum_y / [llength $group]) / 2}]
    set buffer [odb::dbInst_create $block [$old_buffer getMaster] eco_clock_leaf_$split_index]
    set leaf [odb::dbNet_create $block eco_clock_leaf_net_$split_index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf
    }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend split_nets $net $input_net $leaf
    puts [format "clock leaf %s: %s reads %.1f ps at SS; %d pins move to eco_clock_leaf_%d at (%.2f, %.2f) on %s" \
        $name [$worst getName] $worst_slew [llength $group] $split_index [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] [$input_net getName]]
    incr split_index
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Unchanged cells are locked in legalization, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# Every net on a new, resized or moved cell is routed again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
# The nets of a split clock leaf lost or gained pins without a cell's change.
foreach net $split_nets {
    dict set changed [$net getName] $net
}
# Pins on which an earlier attempt of this stage found no access point: their
# nets are routed again as well.
set access_file $::env(STAGE_DIR)/access_pins.txt
set access_pins {}
if {[file readable $access_file]} {
    set channel [open $access_file r]
    set access_pins [split [string trim [read $channel]] \n]
    close $channel
}
foreach pin $access_pins {
    # The router gives the database's names, with their escapes.
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "access_pins.txt names $pin, which is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "access_pins.txt names $pin, which is not a connected pin"
    }
    dict set changed [[$iterm getNet] getName] [$iterm getNet]
    puts "ECO: $pin had no access point in an earlier attempt; [[$iterm getNet] getName] is routed again"
}
# The stage's last resort (flow/eco_run.sh): every signal and clock net is
# unrouted and routed again on its global-route guides.
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) == 1}]
if {$reroute_all} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
    puts "ECO: every net is routed again"
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt

# PIN ACCESS FAULTS
# On the route databases of runs r15 and r16 the router stopped in its second
# repair pass with DRT-1231 (a pin without access point) on the scan input
# of a flop that the ECO had not touched, whose net kept its old wires. An
# ECO router computes access points only for the pins of the nets that it
# routes, and that pass ripped up the old net to clear markers beside it.
# Padding the new cells, running pin access again, and destroying the net's
# wires and routing again in the same session (r16, stuck at 189 markers)
# did not serve. So the stage writes the pins that the router names to
# access_pins.txt and exits with status 3; flow/eco_run.sh then runs the
# stage again, which repeats the same repair and unroutes those pins' nets
# with the others before routing.
proc access_fault_pins {log_file} {
    set pins {}
    if {![file readable $log_file]} {
        return $pins
    }
    set channel [open $log_file r]
    foreach line [split [read $channel] \n] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    return [lsort -unique $pins]
}
if {[catch {
    detailed_route \
        -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
        -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -verbose 1
} message]} {
    flush stdout
    set pins [lsort -unique [concat $access_pins [access_fault_pins $::env(STAGE_DIR)/eco.log]]]
    if {$reroute_all || ![string match *DRT-1231* $message] || [llength $pins] == [llength $access_pins]} {
        error "detailed routing stopped: $message"
    }
    set channel [open $access_file w]
    puts $channel [join $pins \n]
    close $channel
    puts "ECO: pins without access point: $pins; the stage runs again"
    exit 3
}

# A targeted attempt that ends with markers hands over to the last resort:
# run r16's in-session retry stayed at 189 markers over the router's passes.
set markers 0
if {[file readable $::env(REPORT_DIR)/eco_drc.rpt]} {
    set channel [open $::env(REPORT_DIR)/eco_drc.rpt r]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "ECO: $markers markers after detailed routing"
if {$markers > 0 && !$reroute_all} {
    puts "ECO: markers left; the stage runs again with every net unrouted"
    exit 4
}

# CHECKPOINT
write_db $::env(ECO_DB)

# REPORTS
extract_and_read $::env(STAGE_DIR)/azb_eco.spef
report_slack $::env(REPORT_DIR)/eco_after.txt
report_clock_arrivals $::env(REPORT_DIR)/eco_latency.txt
# Register clock pins over ECO_CLOCK_SLEW at the slow corner after the ECO.
set channel [open $::env(REPORT_DIR)/eco_clock_slew.txt w]
set over 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[register_clock_pin $iterm] && [slow_slew $iterm] > $::env(ECO_CLOCK_SLEW)} {
            puts $channel [format "%s %.1f ps at SS on %s" [$iterm getName] [slow_slew $iterm] [$net getName]]
            incr over
        }
    }
}
puts $channel "$over register clock pins over $::env(ECO_CLOCK_SLEW) ps at SS after the ECO"
close $channel
puts "ECO: $over register clock pins over $::env(ECO_CLOCK_SLEW) ps at SS"

