read_db $::env(BAD_SOURCE_DB)
set block [ord::get_db_block]
set port [$block findBTerm {scan_in[0]}]
if {$port eq "NULL"} {
    error "no scan_in\[0\]"
}
set net [$port getNet]
set flops [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set target [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
set input [$target findITerm SI]
$input disconnect
$input connect $net
puts "bad input: [$target getName]/SI moved to scan_in\[0\]"
write_db $::env(BAD_DB)
