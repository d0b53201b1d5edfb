set block [ord::get_db_block]
set tech [ord::get_db_tech]

# M1 and M2 rails under every row, M9 straps over the whole core with the
# block pins on them, and via stacks from every rail and every SRAM M4 supply
# pin to the M9 straps of its net. The stacks are two cuts wide: they cross
# M3 to M7, where the signals route, and a stack as wide as the M9 strap took
# a third of the M3 tracks. M9 carries the current north and south.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(M9_WIDTH) -pitch $::env(M9_PITCH) \
    -offset [expr {$::env(M9_PITCH) / 4}] -spacing [expr {$::env(M9_PITCH) / 2 - $::env(M9_WIDTH)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $::env(STACK_CUT_PITCH) -max_columns $::env(STACK_COLUMNS)

define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32} \
    -halo [lrepeat 4 $::env(MACRO_HALO)] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $::env(STACK_CUT_PITCH) -max_columns $::env(STACK_COLUMNS)

pdngen

# M8 OVER THE RAILS AND SRAM PINS
# M8 carries the current east and west. An M8 strap lies over every M2 rail
# and every SRAM M4 supply pin, with its net and length, so that the via
# stacks of each pass through a strap of their own net and join it to M9.
# pdngen refuses such straps over the rails (PDN-0179), because M8 runs
# parallel to them, so they are drawn here. Each is narrower than the pitch
# of the rails or pins, which leaves the other net's stacks between them.
# Over the SRAMs they carry the SRAM current, a third of the block's, to the
# bumps beside them.
set m2 [$tech findLayer M2]
set m4 [$tech findLayer M4]
set m8 [$tech findLayer M8]

proc placed_box {inst box} {
    set bbox [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    switch [$inst getOrient] {
        R0 { return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]] }
        MX { return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMax] - $y1}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMax] - $y0}]] }
        MY { return [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMax] - $x0}] [expr {[$bbox yMin] + $y1}]] }
        R180 { return [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMax] - $y1}] [expr {[$bbox xMax] - $x0}] [expr {[$bbox yMax] - $y0}]] }
    }
    error "[$inst getName]: orientation [$inst getOrient] not handled"
}

# SRAM pin straps reach across the halo on both sides, short of the rows'
# rail straps and within the core, to meet the M9 straps beside the macro.
# Where that gives a net fewer than SRAM_MIN_STRAPS M9 straps, its pin straps
# run on into the rows to the nearest strap of the net, and the rail straps
# there are cut back to leave room.
proc m9_straps {net_name} {
    set straps {}
    foreach port [[[ord::get_db_block] findNet $net_name] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} { lappend straps [list [$box xMin] [$box xMax]] }
            }
        }
    }
    return [lsort -integer -index 0 -unique $straps]
}

proc sram_strap_reach {inst net_name} {
    set bbox [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set reach [ord::microns_to_dbu [expr {$::env(MACRO_HALO) - $::env(SRAM_STRAP_GAP)}]]
    set x0 [expr {max([$bbox xMin] - $reach, [$core xMin])}]
    set x1 [expr {min([$bbox xMax] + $reach, [$core xMax])}]
    set inside 0
    set west {}
    set east {}
    foreach strap [m9_straps $net_name] {
        lassign $strap s0 s1
        if {$s1 > $x0 && $s0 < $x1} {
            incr inside
        } elseif {$s1 <= $x0} {
            set west $strap
        } elseif {$east eq ""} {
            set east $strap
        }
    }
    if {$inside >= $::env(SRAM_MIN_STRAPS)} { return [list $x0 $x1] }
    set overlap [ord::microns_to_dbu $::env(SRAM_REACH_OVERLAP)]
    set limit [ord::microns_to_dbu $::env(SRAM_REACH_MAX)]
    set west_x [expr {$west eq "" ? "" : [lindex $west 1] - $overlap}]
    set east_x [expr {$east eq "" ? "" : [lindex $east 0] + $overlap}]
    if {$west_x ne "" && $x0 - $west_x <= $limit && ($east_x eq "" || $x0 - $west_x <= $east_x - $x1)} {
        set x0 $west_x
    } elseif {$east_x ne "" && $east_x - $x1 <= $limit} {
        set x1 $east_x
    }
    return [list $x0 $x1]
}

# the rows' M8 keeps clear of every pin strap that runs past the halo
proc rail_cut_zones {} {
    set zones {}
    set gap [ord::microns_to_dbu $::env(SRAM_STRAP_GAP)]
    set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set bbox [$inst getBBox]
        foreach net_name {VDD VSS} {
            lassign [sram_strap_reach $inst $net_name] x0 x1
            set y0 [expr {[$bbox yMin] - $halo}]
            set y1 [expr {[$bbox yMax] + $halo}]
            if {$x0 < [$bbox xMin] - $halo} { lappend zones [list [expr {$x0 - $gap}] $y0 [expr {[$bbox xMin] - $halo}] $y1] }
            if {$x1 > [$bbox xMax] + $halo} { lappend zones [list [expr {[$bbox xMax] + $halo}] $y0 [expr {$x1 + $gap}] $y1] }
        }
    }
    return $zones
}

proc cut_rail {box zones} {
    lassign $box x0 y0 x1 y1
    foreach zone $zones {
        lassign $zone z0 zy0 z1 zy1
        if {$y1 <= $zy0 || $y0 >= $zy1 || $x1 <= $z0 || $x0 >= $z1} continue
        if {$x0 < $z0} { set x1 [expr {min($x1, $z0)}] } else { set x0 [expr {max($x0, $z1)}] }
    }
    return [list $x0 $y0 $x1 $y1]
}

proc draw_m8 {wire box width} {
    lassign $box x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    set half [expr {[ord::microns_to_dbu $width] / 2}]
    odb::dbSBox_create $wire $::m8 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
}

set straps 0
set cut_zones [rail_cut_zones]
puts "rail straps cut back beside SRAMs: [llength $cut_zones] zones"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $m2 && ![$box isVia]} {
                lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        set reach [sram_strap_reach $inst $net_name]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m4} {
                    lassign [placed_box $inst $box] x0 y0 x1 y1
                    lappend pins [list [lindex $reach 0] $y0 [lindex $reach 1] $y1]
                }
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach rail [lsort -unique $rails] {
        set rail [cut_rail $rail $cut_zones]
        if {[lindex $rail 2] <= [lindex $rail 0]} continue
        draw_m8 $wire $rail $::env(M8_RAIL_WIDTH)
        incr straps
    }
    foreach pin [lsort -unique $pins] {
        draw_m8 $wire $pin $::env(M8_PIN_WIDTH)
        incr straps
    }
}
puts "M8 straps over rails and SRAM pins: $straps"

# EDGE STRAP
# With EDGE_STRAP set, an M9 strap of that net runs in the die margin beyond
# the core's east edge, 1 um from the last core strap, and every M8 strap of
# the net that ends at the core edge runs on over it with two cuts. It gives
# the issue list in the north-east corner a second strap of that net without
# loading the channel beside it. It is off in the flow.
if {$::env(EDGE_STRAP) ne "0"} {
    set net [$block findNet $::env(EDGE_STRAP)]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set last 0
    foreach net_name {VDD VSS} {
        foreach strap [m9_straps $net_name] { set last [expr {max($last, [lindex $strap 1])}] }
    }
    set edge_x0 [expr {$last + [ord::microns_to_dbu 1.0]}]
    set edge_x1 [expr {[$die xMax] - [ord::microns_to_dbu $::env(EDGE_STRAP_GAP)]}]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire [$tech findLayer M9] $edge_x0 [expr {[$core yMin] - 9}] $edge_x1 [expr {[$core yMax] + 9}] STRIPE
    set via89 [$tech findVia VIA89]
    set pitch [ord::microns_to_dbu $::env(STACK_CUT_PITCH)]
    set centre [expr {($edge_x0 + $edge_x1) / 2}]
    set extended 0
    foreach old [$net getSWires] {
        foreach box [$old getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box xMax] != [$core xMax]} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            odb::dbSBox_create $wire $m8 [$core xMax] [$box yMin] $edge_x1 [$box yMax] STRIPE
            foreach dx [list [expr {-$pitch / 2}] [expr {$pitch / 2}]] {
                odb::dbSBox_create $wire $via89 [expr {$centre + $dx}] $y STRIPE
            }
            incr extended
        }
    }
    puts "edge strap: [ord::dbu_to_microns $edge_x0] to [ord::dbu_to_microns $edge_x1] um, $extended M8 straps joined"
}

# SRAM HALO CUTS
# pdngen joins each SRAM supply pin to M9 only where the pin crosses an M9
# strap of its own net, so an issue list has one M9 strap a pin on VSS, and
# its current ran along that strap and off the macro before it met a bump.
# Each M8 pin strap now also meets the M9 straps of its net that lie in the
# halo, through two rows of single cuts at the stack pitch. With
# SRAM_CROSS_STACKS set, each pin also gets a stack up to its M8 strap under
# every M9 strap of the other net, in the columns that the first stacks
# already take. That option adds landing pads on M5 to M7 over the SRAMs and
# is off in the flow.
set m9 [$tech findLayer M9]

proc via_layers {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    return [list $via [[$via getBottomLayer] getName]]
}

set via89 [$tech findVia VIA89]
set cut_pitch [ord::microns_to_dbu $::env(STACK_CUT_PITCH)]
set added_stacks 0
set halo_vias 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]

    # stacks and M9 straps of each net over the macro and its halo
    set stacks [dict create]
    set straps9 [dict create]
    foreach net_name {VDD VSS} {
        lassign [sram_strap_reach $inst $net_name] reach_x0 reach_x1
        dict set stacks $net_name {}
        dict set straps9 $net_name {}
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box xMax] <= $reach_x0 || [$box xMin] >= $reach_x1} continue
                if {[$box yMax] <= [$bbox yMin] || [$box yMin] >= [$bbox yMax]} continue
                if {[$box isVia]} {
                    lassign [via_layers $box] via bottom
                    lassign [$box getViaXY] x y
                    if {[$box xMin] < [$bbox xMin] || [$box xMax] > [$bbox xMax]} continue
                    if {$bottom in {M4 M5 M6 M7}} {
                        dict lappend stacks $net_name [list $x $y $via]
                    }
                }
            }
        }
        # pdngen keeps the M9 straps as the block pins
        foreach port [[$block findNet $net_name] getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    if {[$box getTechLayer] ne $m9} continue
                    if {[$box xMax] <= $reach_x0 || [$box xMin] >= $reach_x1} continue
                    dict lappend straps9 $net_name [list [$box xMin] [$box xMax]]
                }
            }
        }
    }

    # pin centres of each net
    set pin_rows [dict create VDD {} VSS {}]
    foreach iterm [$inst getITerms] {
        set net_name [[$iterm getNet] getName]
        if {![dict exists $pin_rows $net_name]} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m4} continue
                lassign [placed_box $inst $box] x0 y0 x1 y1
                dict lappend pin_rows $net_name [expr {($y0 + $y1) / 2}]
            }
        }
    }

    foreach net_name {VDD VSS} other {VSS VDD} {
        lassign [sram_strap_reach $inst $net_name] reach_x0 reach_x1
        set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]

        # M4 to M8 stacks in the other net's columns
        set template [dict create]
        foreach via [dict get $stacks $other] {
            lassign $via x y v
            dict lappend template $x [list $y $v]
        }
        set base [lindex [lsort -integer -unique [dict get $pin_rows $other]] 0]
        if {!$::env(SRAM_CROSS_STACKS)} { set template {} }
        dict for {x vias} $template {
            set offsets {}
            foreach entry $vias {
                lassign $entry y v
                if {abs($y - $base) <= 100} { lappend offsets [list [expr {$y - $base}] $v] }
            }
            foreach pin_y [lsort -integer -unique [dict get $pin_rows $net_name]] {
                foreach entry $offsets {
                    lassign $entry offset v
                    odb::dbSBox_create $wire $v $x [expr {$pin_y + $offset}] STRIPE
                }
                incr added_stacks
            }
        }

        # M8 to M9 cuts in the halo
        set margin [ord::microns_to_dbu 0.03]
        set half_cut [ord::microns_to_dbu 0.02]
        foreach strap [dict get $straps9 $net_name] {
            lassign $strap s0 s1
            foreach side [list [list $reach_x0 [$bbox xMin]] [list [$bbox xMax] $reach_x1]] {
                lassign $side h0 h1
                set o0 [expr {max($s0, $h0) + $margin + $half_cut}]
                set o1 [expr {min($s1, $h1) - $margin - $half_cut}]
                if {$o1 < $o0} continue
                set columns [expr {($o1 - $o0) / $cut_pitch + 1}]
                set x_first [expr {($o0 + $o1 - ($columns - 1) * $cut_pitch) / 2}]
                foreach pin_y [lsort -integer -unique [dict get $pin_rows $net_name]] {
                    for {set column 0} {$column < $columns} {incr column} {
                        set x [expr {$x_first + $column * $cut_pitch}]
                        foreach dy [list [expr {-$cut_pitch / 2}] [expr {$cut_pitch / 2}]] {
                            odb::dbSBox_create $wire $via89 $x [expr {$pin_y + $dy}] STRIPE
                            incr halo_vias
                        }
                    }
                }
            }
        }
    }
}
# A wire left empty would write a bare ROUTED statement into the DEF.
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        if {[llength [$wire getWires]] == 0} {
            odb::dbSWire_destroy $wire
        }
    }
}
puts "SRAM stacks added: $added_stacks, halo cuts: $halo_vias"
