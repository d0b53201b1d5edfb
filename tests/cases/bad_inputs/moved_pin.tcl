read_db $::env(BAD_SOURCE_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm gm_valid]
if {$bterm eq "NULL"} {
    error "no port gm_valid"
}
set die [$block getDieArea]
foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        set y0 [$box yMin]
        set y1 [$box yMax]
    }
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [$die xMin] $y0 [expr {[$die xMin] + $width}] $y1
$pin setPlacementStatus FIRM
puts "bad input: gm_valid moved to the west edge"
write_db $::env(BAD_DB)
