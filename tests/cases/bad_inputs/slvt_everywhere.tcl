read_db $::env(BAD_SOURCE_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} continue
    if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "bad input: $swapped LVT cells swapped to SLVT"
write_db $::env(BAD_DB)
