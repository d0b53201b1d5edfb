read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# OUTLINE AND UTILIZATION
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.05} {
    fail [format "core aspect %.3f, expected %.2f wider than tall" $aspect $::env(CORE_ASPECT)]
}

set cell_area 0.0
set macro_area 0.0
set taps 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    }
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set lowest [expr {$::env(CORE_UTILIZATION) - 0.02}]
if {$utilization < $lowest || $utilization > $::env(PLACE_DENSITY) + 0.05} {
    fail [format "utilization %.1f %%, expected from %.0f %% to the placement density" [expr {100 * $utilization}] [expr {100 * $lowest}]]
}
if {$taps == 0} {
    fail "no tap cells"
}
puts [format "core %.2f x %.2f um, aspect %.3f, utilization %.1f %%, %d cells, %d taps" \
    $core_width $core_height $aspect [expr {100 * $utilization}] [llength $cells] $taps]

# MACROS
# Decision buffers 0 and 1 stand mirrored against the south edge and 2 and 3
# unmirrored against the north edge. The issue lists stand against the north
# edge east of every buffer.
set buffers {}
set lists {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend buffers $inst }
        fakeram7_256x32 { lappend lists $inst }
        default { fail "unexpected macro [$inst getName]" }
    }
}
set buffers [lsort -command {apply {{a b} {expr {[lindex [lsort -dictionary [list [$a getName] [$b getName]]] 0] eq [$a getName] ? -1 : 1}}}} $buffers]
if {[llength $buffers] != 4 || [llength $lists] != 2} {
    fail "[llength $buffers] decision buffers and [llength $lists] issue lists, expected 4 and 2"
}
set index 0
set buffers_east 0
foreach inst $buffers {
    set box [$inst getBBox]
    set buffers_east [expr {max($buffers_east, [um [$box xMax]])}]
    if {$index < 2} {
        set expected {MX 1}
    } else {
        set expected {R0 0}
    }
    lassign $expected orient south
    if {[$inst getOrient] ne $orient} {
        fail "buffer $index [$inst getName] is [$inst getOrient], expected $orient"
    }
    set edge [expr {$south ? abs([um [$box yMin]] - $core_y0) : abs([um [$box yMax]] - $core_y1)}]
    if {$edge > 0.3} {
        fail "buffer $index [$inst getName] is [format %.2f $edge] um from its core edge"
    }
    incr index
}
foreach inst $lists {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || abs([um [$box yMax]] - $core_y1) > 0.3 || [um [$box xMin]] < $buffers_east} {
        fail "issue list [$inst getName] is not against the north edge east of the buffers"
    }
}

# KEEP-OUTS
# No cell inside a macro's halo, and a soft blockage over each pin channel
# between two macros.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set near 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            incr near
        }
    }
}
if {$near > 0} {
    fail "$near cells inside a macro halo of $::env(MACRO_HALO) um"
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {$soft < [llength $macros] - 2} {
    fail "$soft soft blockages, expected one for each pin channel between macros"
}

# PIN SIDES
proc side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
set expected_side {
    res_* west  gm_* east  rc_* north  ring_rst_n south  ring_* north
    rst_n south  scan_* south  test_mode south  clk south
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        fail "port $name has no pin"
        continue
    }
    foreach {pattern edge} $expected_side {
        if {[string match $pattern $name]} break
    }
    if {[side $bterm] ne $edge} {
        fail "port $name on the [side $bterm] edge, expected $edge"
    }
}
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
if {[um [$clock_box xMin]] - $core_x0 > 5.0} {
    fail "clk is not at the southwest corner"
}

# Each lane's residual slice lies within its stripe, in bit order from the south.
set lanes [llength $buffers]
set stripe [expr {$core_height / max($lanes, 1)}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set last -1
    for {set bit 0} {$bit < 176} {incr bit} {
        set bterm [$block findBTerm "res_data\[[expr {$lane * 176 + $bit}]\]"]
        set y [um [[[lindex [$bterm getBPins] 0] getBBox] yMin]]
        if {$y < $core_y0 + $lane * $stripe || $y > $core_y0 + ($lane + 1) * $stripe || $y <= $last} {
            fail "res_data bit $bit of lane $lane is outside its stripe or out of order"
            break
        }
        set last $y
    }
}

# SCAN CHAINS
# Every scan flop sits in exactly one chain, from scan_in[i] to scan_out[i],
# chains 0 to 15 on clk and chain 16 on ring_clk, of even length, and no chain
# ends on the first stage of a synchronizer.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}
proc source_register {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        if {[regexp {DFF|SDF} [[$driver getMaster] getName]]} {
            return $driver
        }
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return NULL
}

# The next scan flop or the chain's output port on a net, through the buffers
# and inverters that repair adds.
proc chain_step {net port} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [list NULL $port]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list $inst ""]
            }
            set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $inputs] == 1 && ![regexp {DFF|SDF} [[$inst getMaster] getName]]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend nets [$pin getNet]
                    }
                }
            }
        }
    }
    return {NULL ""}
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set in_chains 0
set lengths {}
for {set chain 0} {$chain <= $::env(CORE_CHAINS) + $::env(RING_CHAINS) - 1} {incr chain} {
    set expected_clock [expr {$chain < $::env(CORE_CHAINS) ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ends ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [chain_step $net "scan_out\[$chain\]"] next ends
        if {$next eq "NULL"} break
        if {[clock_port [[$next findITerm CLK] getNet]] ne $expected_clock} {
            fail "chain $chain holds [$next getName], which is not on $expected_clock"
        }
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {$ends eq ""} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    } elseif {$length > 0} {
        set source [source_register [[$last findITerm D] getNet]]
        if {$source ne "NULL" && [clock_port [[$source findITerm CLK] getNet]] ne $expected_clock} {
            fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
        }
    }
    incr in_chains $length
    lappend lengths $length
}
if {$in_chains != $scan_flops} {
    fail "$in_chains flops in chains, $scan_flops scan flops placed"
}
set core_lengths [lrange $lengths 0 [expr {$::env(CORE_CHAINS) - 1}]]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] > 1.05 * [tcl::mathfunc::min {*}$core_lengths] + 2} {
    fail "core chains range from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
}
puts "scan: $scan_flops flops, chain lengths $lengths"

# ROUTING LAYERS
# Signals and clocks route on M2 to M7. Supply straps lie on M1, M2, M8 and M9
# only, with the block pins on M9. Shapes on M3 to M7 are via landings.
foreach {kind range} [list signal $::env(SIGNAL_LAYERS) clock $::env(CLOCK_LAYERS)] {
    lassign [split $range -] bottom top
    if {[string range $top 1 end] > 7} {
        fail "$kind layers reach $top"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set length [expr {max([um [$box getDX]], [um [$box getDY]])}]
            if {$layer in {M3 M4 M5 M6 M7} && $length > 2.0} {
                fail "[$net getName] has a [format %.1f $length] um strap on $layer"
                break
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
