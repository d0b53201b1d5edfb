source flow/common.tcl

proc give_up {message} {
    puts "check_clock: $message"
    puts FAIL
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# DATABASE AND VIEWS
set database [setting CHECK_DB ""]
if {![file exists $database]} {
    give_up "no database at '$database'"
}
read_db $database
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_timing_views {slow fast}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# The check measures the built tree, so the clocks are propagated here too in
# case the constraints ever leave them ideal.
set_propagated_clock [all_clocks]

# PARASITICS
set spef [setting CHECK_SPEF ""]
if {$spef ne ""} {
    if {![file exists $spef]} {
        give_up "no parasitics at $spef"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set parasitics "read from $spef"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires as $::env(CLOCK_WIRE_LAYER)"
}

# CLOCK SINKS
# Flop clock pins come from the timer's edge-triggered registers, so the clock
# gates (latch based) drop out. The SRAM views count as registers too, and
# their clock pins are marked from the macros.
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] flop
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [sta::find_pin [$inst getName]/clk]
    if {$pin eq "NULL" || $pin eq ""} {
        give_up "SRAM [$inst getName] has no clk pin"
    }
    dict set sinks [get_full_name $pin] SRAM
}
if {[dict size $sinks] == 0} {
    give_up "no flop or SRAM clock pins found"
}

# A flop whose view the timer lacks would drop out unseen.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {![dict exists $sinks [string map {\\ ""} [$inst getName]]/CLK]} {
        give_up "[$inst getName] ([$master getName]) is sequential but not a timed register"
    }
}

# Before the tree is built the sinks hang on the port net itself.
set port_net [[$block findBTerm clk] getNet]
foreach iterm [$port_net getITerms] {
    set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $sinks $name]} {
        give_up "$name sits on the clk port net, so the clock tree is not built"
    }
}

# ARRIVALS
# Latency is the late rising arrival at a sink, derates included. It counts
# from the clock edge at the port, so it includes the driver that the
# constraints hang on the port and the wire to the first buffer. The entry
# column gives that share, the latest arrival at a load of the port net.
proc late_arrival {pin clock corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {[regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
        return $late
    }
    return ""
}

set clocks {clk ring_clk}
set corners {slow SS fast FF}
set latencies {}
set unclocked 0
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
        give_up "no port $clock"
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    foreach {corner label} $corners {
        set latest ""
        foreach pin $loads {
            set arrival [late_arrival $pin $clock $corner]
            if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
                set latest $arrival
            }
        }
        if {$latest eq ""} {
            give_up "no arrival of $clock at the loads of its port in the $label report"
        }
        dict set tree_entry $clock $corner $latest
    }
}
dict for {name kind} $sinks {
    set pin [sta::find_pin $name]
    set found 0
    foreach clock $clocks {
        foreach {corner label} $corners {
            set arrival [late_arrival $pin $clock $corner]
            if {$arrival eq ""} continue
            dict lappend latencies "$clock $corner" [list $arrival $name $kind]
            set found 1
        }
    }
    if {!$found} {
        incr unclocked
    }
}

# TABLE
set insertion_limit [setting CLOCK_INSERTION_LIMIT 350]
set skew_limit [setting CLOCK_SKEW_LIMIT 80]
set failures {}
puts "parasitics: $parasitics"
puts [format "%-9s %-6s %6s %6s %7s %7s %7s %7s %7s %7s" clock corner flops SRAMs entry min mean max skew "flop max"]
foreach clock $clocks {
    foreach {corner label} $corners {
        if {![dict exists $latencies "$clock $corner"]} {
            give_up "no sinks of $clock in the $label report"
        }
        set sorted [lsort -real -index 0 [dict get $latencies "$clock $corner"]]
        set values [lmap entry $sorted {lindex $entry 0}]
        set srams [llength [lsearch -all -index 2 $sorted SRAM]]
        set flops [expr {[llength $sorted] - $srams}]
        if {$flops == 0} {
            give_up "no flops of $clock in the $label report"
        }
        set flop_latest [lindex [lsearch -inline -index 2 -all $sorted flop] end 0]
        set lowest [lindex $values 0]
        set highest [lindex $values end]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set skew [expr {$highest - $lowest}]
        puts [format "%-9s %-6s %6d %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $clock $label $flops $srams \
            [dict get $tree_entry $clock $corner] $lowest $mean $highest $skew $flop_latest]
        if {$highest <= 0} {
            lappend failures "$clock $label: no clock network delay, so the clocks are ideal"
        }
        if {$corner eq "slow"} {
            dict set slow_sinks $clock $sorted
        }
        if {$clock eq "clk" && $corner eq "slow"} {
            if {$highest > $insertion_limit} {
                lappend failures [format "clk SS: insertion %.1f ps over %s ps at %s" $highest $insertion_limit [lindex $sorted end 1]]
            }
            if {$skew > $skew_limit} {
                lappend failures [format "clk SS: skew %.1f ps over %s ps" $skew $skew_limit]
            }
        }
    }
}
puts "latency in ps from the clock edge at the port, late rising arrival with derates"
puts "skew is the spread of those latencies at one corner"
puts "clock gate CLK pins are not sinks, and ring_clk has no limit (report only)"
if {$unclocked} {
    lappend failures "$unclocked flop or SRAM clock pins see neither clock"
}

# WORST PINS
dict for {clock sorted} $slow_sinks {
    puts "$clock at SS, latest:"
    foreach entry [lreverse [lrange $sorted end-4 end]] {
        lassign $entry latency name kind
        puts [format "  %8.1f  %-5s %s" $latency $kind $name]
    }
    puts "$clock at SS, earliest:"
    foreach entry [lrange $sorted 0 4] {
        lassign $entry latency name kind
        puts [format "  %8.1f  %-5s %s" $latency $kind $name]
    }
}

# VERDICT
puts "limits at SS for clk: insertion $insertion_limit ps, skew $skew_limit ps"
foreach failure $failures {
    puts "  $failure"
}
if {[llength $failures]} {
    puts FAIL
    exit 1
}
puts PASS
