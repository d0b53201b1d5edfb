read_db $::env(BAD_SOURCE_DB)
set block [ord::get_db_block]
set net [$block findNet VDD]
set core [$block getCoreArea]
set x [expr {[$core xMin] + [ord::microns_to_dbu 20]}]
set y [expr {[$core yMin] + [ord::microns_to_dbu 20]}]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M5] $x $y [expr {$x + [ord::microns_to_dbu 10]}] [expr {$y + 48}] STRIPE
puts "bad input: a 10 um VDD strap on M5"
write_db $::env(BAD_DB)
