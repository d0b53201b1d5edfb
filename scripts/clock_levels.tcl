# Usage: CHECK_DB=DB.odb LEVELS_OUT=FILE.tsv openroad -exit scripts/clock_levels.tcl

proc give_up {message} {
    puts "clock_levels: FAIL $message"
    exit 1
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {![file exists $database]} {
    give_up "no database at '$database'"
}
if {![info exists ::env(LEVELS_OUT)]} {
    give_up "LEVELS_OUT is not set"
}
read_db $database
set block [ord::get_db_block]

# TREE WALK
# Every cell on the way from a clock port to a sink, by its depth below the
# port. A clock gate counts as a level, and its own gated tree continues
# below it. The sinks of a cell are the registers and SRAMs on its output.
set rows {}
set sinks_seen 0
proc walk {net level port} {
    upvar rows rows sinks_seen sinks_seen
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match *DFF* $name] || [string match SDF* $name] || [string match DHL* $name]} {
            incr sinks_seen
            continue
        }
        set output [$inst findITerm Y]
        set kind buffer
        if {[string match ICG* $name]} {
            set output [$inst findITerm GCLK]
            set kind gate
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            give_up "[$inst getName] ($name) lies on a clock net but drives nothing"
        }
        set sinks 0
        foreach load [[$output getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set load_master [[$load getInst] getMaster]
            set load_name [$load_master getName]
            if {[$load_master isBlock] || [string match *DFF* $load_name] || [string match SDF* $load_name]} {
                incr sinks
            }
        }
        lappend rows [list [$inst getName] $name $kind $port $level $sinks]
        walk [$output getNet] [expr {$level + 1}] $port
    }
}
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        give_up "no port $port"
    }
    walk [$bterm getNet] 1 $port
}
if {[llength $rows] == 0} {
    give_up "no clock tree cells found"
}

set out [open $::env(LEVELS_OUT) w]
puts $out "instance\tcell\tkind\tclock\tlevel\tsinks"
foreach row $rows {
    puts $out [join $row "\t"]
}
close $out
puts "clock_levels: [llength $rows] tree cells, $sinks_seen sinks, written to $::env(LEVELS_OUT)"
