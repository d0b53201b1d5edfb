read_db $::env(BAD_SOURCE_DB)
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    error "no scan flop"
}
set net [[$flop findITerm QN] getNet]
set moved 0
foreach inst [$block getInsts] {
    if {$moved == 30} break
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    if {[$input getNet] eq "NULL" || [$input getNet] eq $net} continue
    $input disconnect
    $input connect $net
    incr moved
}
puts "bad input: $moved loads added to [$flop getName]/QN"
write_db $::env(BAD_DB)
