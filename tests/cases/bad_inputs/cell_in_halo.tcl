read_db $::env(BAD_SOURCE_DB)
set block [ord::get_db_block]
set macro [$block findInst {g_lane\[0\].u_buffer/sram}]
if {$macro eq "NULL"} {
    error "no decision buffer 0"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
    set box [$macro getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
    puts "bad input: [$inst getName] moved against [$macro getName]"
    break
}
write_db $::env(BAD_DB)
