set out $::env(POWER_OUT)
set_thread_count 2

# LIBRARIES
# Typical corner of both threshold classes that the flow maps to, and the
# SRAMs' own views, which are typical only.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                       OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                       SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}
foreach macro $::env(POWER_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# DESIGN AND CONSTRAINTS
read_db $::env(POWER_DB)

# Clocks are propagated once the tree is built. Before that the clock pin
# drives every sink itself, and its propagated slew would inflate the
# internal power of every flop, so the clocks stay ideal.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
read_sdc $::env(POWER_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
puts "power_estimate: clock tree [expr {$::clock_tree_built ? {found, clocks propagated} : {not built, clocks ideal}}]"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Well taps are the only cells that may lack a Liberty view.
set block [ord::get_db_block]
set unmodelled 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        puts "power_estimate: no Liberty cell for [$inst getName] ([$master getName])"
        incr unmodelled
    }
}
if {$unmodelled > 0} {
    puts "power_estimate: FAIL $unmodelled instances have no Liberty cell"
    exit 1
}

# CONNECTIVITY
# Signal pins only, for the grouping and the duty table.
set table [open $out/pins.tsv w]
puts $table [join {instance cell master_type pin direction net} \t]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        puts $table [join [list [string map {\\ {}} [$inst getName]] [$master getName] [$master getType] \
                               [[$iterm getMTerm] getName] [$iterm getIoType] [string map {\\ {}} [$net getName]]] \t]
    }
}
foreach bterm [$block getBTerms] {
    puts $table [join [list - - PORT [$bterm getName] [$bterm getIoType] [string map {\\ {}} [[$bterm getNet] getName]]] \t]
}
close $table
# FLAT NAMES
# The SAIF grammar has no divider inside a name, so the instances take '$'
# for '/' here, as in the rewritten SAIF, and get their names back in the tables.
foreach inst [$block getInsts] {
    $inst rename [string map {/ $} [$inst getName]]
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt

# POWER
report_power -digits 6 > $out/power_report.txt
report_power

set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set name [string map {\\ {} $ /} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] $internal $switching $leakage $total] \t]
}
close $table

puts "power_estimate: tables written"
