source flow/common.tcl
read_db $::env(PROBE_IN)
set block [ord::get_db_block]

# SUPPLY WIRING REPLACED
# The signal wiring stays as it is, so the probe judges the grid alone.
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        odb::dbSWire_destroy $wire
    }
}
source flow/power_grid.tcl
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(PROBE_OUT)
