source flow/common.tcl

read_db $::env(FLOORPLAN_DB)
read_timing_views
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc is_register {inst} {
    return [regexp {DFF|SDF} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# The port that clocks a pin, through clock gates and buffers.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

# The register that drives a net, through buffers and inverters.
proc source_register {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        if {[is_register $driver]} {
            return $driver
        }
        set input [single_input $driver]
        if {$input eq ""} break
        set net [$input getNet]
    }
    return NULL
}

# The registers that a net feeds, through buffers and inverters.
proc load_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {[single_input $inst] ne ""} {
            lappend found {*}[load_registers [output_net $inst]]
        }
    }
    return $found
}

# SCAN SWAP
# Every plain flop becomes the scan flop of the same drive and Vt, with its
# shift enable on scan_en. The reset synchronizers have an asynchronous clear,
# which no scan flop has, so they stay plain.
set scan_en_net [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $plain -> cell suffix]} continue
    set scan_cell [dict get $::env(SCAN_CELL_MAP) $cell]
    set master [$db findMaster ${scan_cell}_$suffix]
    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $pins {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_en_net
    incr swapped
}
global_connect
puts "scan flops: $swapped"

# GLOBAL PLACEMENT
# This is the flow's global placement. The chains are stitched from where the
# flops land here.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# CHAINS
set registers {clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend registers [clock_port [[$inst findITerm CLK] getNet]] $inst
}
dict for {clock flops} $registers {
    puts "scan flops on '$clock': [llength $flops]"
}

# Each synchronizer's first stage is followed in its chain by its own second
# stage, so that the first stage feeds nothing else.
set second_stage {}
dict for {clock flops} $registers {
    foreach inst $flops {
        set source [source_register [[$inst findITerm D] getNet]]
        if {$source eq "NULL" || [clock_port [[$source findITerm CLK] getNet]] eq $clock} continue
        set next [load_registers [[$inst findITerm QN] getNet]]
        if {[llength $next] == 1} {
            dict set second_stage $inst [lindex $next 0]
        }
    }
}
puts "synchronizer first stages: [dict size $second_stage]"

# A clock's flops are cut into chains of equal length in strips from west to
# east, in the order of the scan pins on the south edge. Each chain runs north
# through the west half of its strip and back south through the east half.
proc order_chains {flops count} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set chains {}
    set total [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        lappend chains [lmap entry [concat $north $south] {lindex $entry 0}]
    }
    return $chains
}

set chains [concat \
    [order_chains [dict get $registers clk] $::env(CORE_CHAINS)] \
    [order_chains [dict get $registers ring_clk] $::env(RING_CHAINS)]]

dict for {first second} $second_stage {
    set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $second}]
    set chains [lmap chain $chains {
        set at [lsearch -exact $chain $first]
        expr {$at < 0 ? $chain : [linsert $chain [expr {$at + 1}] $second]}
    }]
}

# STITCHING
# SDFH has only QN, so every stage inverts the shifted data.
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set net [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
            $output connect $net
        }
    }

    # The RTL ties the chain output low until this point.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
        odb::dbInst_destroy $tie
    }
    $scan_out connect $net

    puts $report [format "chain %2d  %-8s  %5d flops  first %s  last %s" $index \
        [clock_port [[[lindex $chain 0] findITerm CLK] getNet]] [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

# CHECKPOINT
write_db $::env(STAGE_DIR)/azb_scan.odb
