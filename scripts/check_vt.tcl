proc give_up {message} {
    puts "check_vt: $message"
    puts FAIL
    exit 1
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {![file exists $database]} {
    give_up "no database at '$database'"
}
read_db $database

# CELL CLASSES
# Fill, tap and decap cells hold no logic, and their number follows the
# outline and the fill step rather than the netlist, so they stay out of the
# share. The kit's LEF calls decaps spacers too, so they are told apart by name.
set counts {}
foreach class {logic fill tap decap} {
    foreach vt {SL L R other} {
        dict set counts $class $vt 0
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match DECAP* $name]} {
        set class decap
    } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
        set class fill
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set class tap
    } else {
        set class logic
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        set vt other
    }
    dict set counts $class $vt [expr {[dict get $counts $class $vt] + 1}]
}

# TABLE
puts [format "%-7s %8s %8s %8s %8s %8s %7s" class SLVT LVT RVT other total SLVT%]
set totals {}
dict for {class by_vt} $counts {
    set total [tcl::mathop::+ {*}[dict values $by_vt]]
    dict set totals $class $total
    set share [expr {$total ? 100.0 * [dict get $by_vt SL] / $total : 0.0}]
    puts [format "%-7s %8d %8d %8d %8d %8d %6.1f%%" $class {*}[dict values $by_vt] $total $share]
}
set all_cells [tcl::mathop::+ {*}[dict values $totals]]
set all_slvt [tcl::mathop::+ {*}[lmap class [dict keys $counts] {dict get $counts $class SL}]]
puts [format "all standard cells: %d, SLVT %.1f%% (for reference)" $all_cells [expr {$all_cells ? 100.0 * $all_slvt / $all_cells : 0.0}]]
puts "the share is taken over the logic cells: fill, tap and decap cells and the SRAM macros are left out"

# VERDICT
set logic [dict get $totals logic]
if {$logic == 0} {
    give_up "no logic cells found"
}
set limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35}]
set share [expr {100.0 * [dict get $counts logic SL] / $logic}]
puts [format "SLVT on %d of %d logic cells, %.1f%%, limit %s%%" [dict get $counts logic SL] $logic $share $limit]
if {$share > $limit} {
    puts FAIL
    exit 1
}
puts PASS
