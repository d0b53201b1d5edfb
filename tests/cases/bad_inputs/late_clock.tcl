source flow/common.tcl
read_db $::env(BAD_SOURCE_DB)
read_timing_views
set flop ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    error "no scan flop"
}
set pin [get_pins [$flop getName]/CLK]
for {set index 0} {$index < 6} {incr index} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin \
        -buffer_name bad_clock_delay_$index -net_name bad_clock_net_$index
}
puts "bad input: six HB4xp67 in front of [$flop getName]/CLK"
write_db $::env(BAD_DB)
