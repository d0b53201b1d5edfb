source flow/common.tcl

proc give_up {message} {
    puts "check_fanout: $message"
    puts FAIL
    exit 1
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {![file exists $database]} {
    give_up "no database at '$database'"
}
read_db $database
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_timing_views

# FLOP OUTPUTS
# The timer's edge-triggered registers give every flop, scan flops and the
# reset synchronizers included, and leave out the clock gates. The SRAM views
# also count as registers, so the macros are skipped.
set block [ord::get_db_block]
set outputs {}
foreach pin [all_registers -edge_triggered -output_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        give_up "[get_full_name $pin] is not in the database"
    }
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend outputs $iterm
}
if {[llength $outputs] == 0} {
    give_up "no flop outputs found"
}

# A flop whose view the timer lacks would drop out unseen.
set timed [lsort -unique [lmap iterm $outputs {$iterm getInst}]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[lsearch -sorted $timed $inst] < 0} {
        give_up "[$inst getName] ([$master getName]) is sequential but not a timed register"
    }
}

# LOADS
# Every input pin on the net is a load, the next flop's scan input included,
# and so is every output port.
set fanouts {}
set unconnected 0
foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        incr unconnected
        continue
    }
    set loads 0
    set scan_loads 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        incr loads
        if {[[$load getMTerm] getName] eq "SI"} {
            incr scan_loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend fanouts [list $loads $scan_loads [string map {\\ ""} $name] [string map {\\ ""} [$net getName]]]
}
set fanouts [lsort -integer -decreasing -index 0 $fanouts]

# TABLE
set limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 24}]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts "database: $database ([expr {$routed ? {routed} : {not routed}}])"
puts "[llength $fanouts] connected flop outputs, $unconnected unconnected"
puts "scan input loads count like any other load"
puts [format "%6s %5s  %-50s %s" loads "of SI" "flop output" net]
foreach entry [lrange $fanouts 0 9] {
    lassign $entry loads scan_loads name net
    puts [format "%6d %5d  %-50s %s" $loads $scan_loads $name $net]
}

# VERDICT
set over [lmap entry $fanouts {expr {[lindex $entry 0] > $limit ? $entry : [continue]}}]
puts "worst flop fanout [lindex $fanouts 0 0], limit $limit, [llength $over] outputs over"
if {[llength $over]} {
    puts FAIL
    exit 1
}
puts PASS
