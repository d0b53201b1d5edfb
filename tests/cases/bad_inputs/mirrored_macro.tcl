read_db $::env(BAD_SOURCE_DB)
set inst [[ord::get_db_block] findInst {g_lane\[0\].u_buffer/sram}]
if {$inst eq "NULL"} {
    error "no decision buffer 0"
}
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation {*}$location
$inst setPlacementStatus FIRM
puts "bad input: [$inst getName] is now [$inst getOrient]"
write_db $::env(BAD_DB)
