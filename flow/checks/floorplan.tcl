source flow/checks/read_layout.tcl
source flow/scan_cells.tcl

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}
proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}
set core [$block getCoreArea]
set tolerance [expr {round(0.01 * $dbu)}]

# MACROS
set placed [dict create]
foreach inst [macros] {
    dict set placed [lindex [split [$inst getName] ./] 0] $inst
}
foreach name [concat $west_column $east_column $west_fifo $east_fifo] {
    if {![dict exists $placed $name]} {
        fail "macro $name is missing"
    }
}
if {$failures} {
    exit 1
}

# Columns flush with the core's side edges, in pairs facing across a channel
foreach column [list $west_column $east_column] side {west east} {
    set above ""
    foreach name $column orient $column_orients {
        set inst [dict get $placed $name]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            fail "$name is [$inst getOrient], not $orient"
        }
        if {($side eq "west" && abs([$box xMin] - [$core xMin]) > $tolerance)
                || ($side eq "east" && abs([$box xMax] - [$core xMax]) > $tolerance)} {
            fail "$name is not flush with the $side edge of the core"
        }
        if {$above ne "" && [$above getOrient] eq "R0" && $orient eq "MX"} {
            set channel [microns [expr {[[$above getBBox] yMin] - [$box yMax]}]]
            if {abs($channel - $pair_channel) > 0.1 * $pair_channel} {
                fail [format "the channel below [lindex [split [$above getName] .] 0] is %.1f um, not %.1f" \
                    $channel $pair_channel]
            }
        }
        set above $inst
    }
}

# Staging FIFOs on the south edge, pins facing north
foreach name [list $west_fifo $east_fifo] side {west east} {
    set inst [dict get $placed $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $fifo_orient} {
        fail "$name is [$inst getOrient], not $fifo_orient"
    }
    if {abs([$box yMin] - [$core yMin]) > $tolerance} {
        fail "$name is not on the south edge"
    }
    if {($side eq "west" && abs([$box xMin] - [$core xMin]) > $tolerance)
            || ($side eq "east" && abs([$box xMax] - [$core xMax]) > $tolerance)} {
        fail "$name is not in the $side corner"
    }
}

# HALOS
set margin [expr {round($halo * $dbu) - $tolerance}]
foreach inst [standard_cells] {
    set cell [$inst getBBox]
    foreach macro [macros] {
        set box [$macro getBBox]
        set dx [expr {max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax])}]
        set dy [expr {max([$box yMin] - [$cell yMax], [$cell yMin] - [$box yMax])}]
        if {$dx < $margin && $dy < $margin} {
            fail "[$inst getName] lies within the halo of [$macro getName]"
        }
    }
}

# REGIONS
# Channels and columns between the macros, with the rows they hold.
proc macro_box {name} {
    global placed
    [dict get $placed $name] getBBox
}
set west_right [[macro_box [lindex $west_column 0]] xMax]
set east_left [[macro_box [lindex $east_column 0]] xMin]
set column_bottom [[macro_box [lindex $west_column end]] yMin]
set regions [dict create \
    centre [list $west_right $column_bottom $east_left [$core yMax]] \
    south [list [$core xMin] [$core yMin] [$core xMax] $column_bottom]]
foreach column [list $west_column $east_column] side {west east} {
    foreach pair {0 2} {
        set upper [macro_box [lindex $column $pair]]
        set lower [macro_box [lindex $column [expr {$pair + 1}]]]
        dict set regions "$side channel [expr {$pair / 2}]" \
            [list [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin]]
    }
}

# Density counts the cells of the scan netlist at their placed sites, over the
# region's area less its macros, as utilization does. Cells that placement
# repair added are left out, since the target holds at the floorplan.
set floorplan_cells [dict create]
set handle [open $::env(CHECK_FLOORPLAN_DEF)]
set in_components 0
while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set floorplan_cells $name $master
    }
}
close $handle
if {[dict size $floorplan_cells] == 0} {
    error "$::env(CHECK_FLOORPLAN_DEF) holds no components"
}
set db [ord::get_db]

dict for {name box} $regions {
    lassign $box lx ly ux uy
    set free [expr {($ux - $lx) * double($uy - $ly) / ($dbu * $dbu)}]
    foreach macro [macros] {
        set macro_box [$macro getBBox]
        set width [expr {min($ux, [$macro_box xMax]) - max($lx, [$macro_box xMin])}]
        set height [expr {min($uy, [$macro_box yMax]) - max($ly, [$macro_box yMin])}]
        if {$width > 0 && $height > 0} {
            set free [expr {$free - $width * double($height) / ($dbu * $dbu)}]
        }
    }
    set cell_area 0.0
    foreach inst [logic_cells] {
        if {![dict exists $floorplan_cells [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
            set master [$db findMaster [dict get $floorplan_cells [$inst getName]]]
            set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        }
    }
    if {$free <= 0} {
        fail "region $name has no room"
        continue
    }
    set density [expr {$cell_area / $free}]
    puts [format "region %-16s %6.1f%% of %8.0f um2" $name [expr {100 * $density}] $free]
    if {$density > $region_density_max} {
        fail [format "region $name is %.1f%% full, over %.0f%%" [expr {100 * $density}] [expr {100 * $region_density_max}]]
    }
}

# PINS
set north_lo [expr {$west_right + round($halo * $dbu)}]
set north_hi [expr {$east_left - round($halo * $dbu)}]
set south_lo [[macro_box $west_fifo] xMax]
set south_hi [[macro_box $east_fifo] xMin]
set apb_lo [[macro_box [lindex $west_column 3]] yMax]
set apb_hi [[macro_box [lindex $west_column 2]] yMin]
set scan_lo [[macro_box $east_fifo] yMax]
set scan_hi $column_bottom
set die [$block getDieArea]
set order {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set north [expr {$y >= [$die yMax] - $tolerance - [$box dy]}]
    set south [expr {$y <= [$die yMin] + $tolerance + [$box dy]}]
    set west [expr {$x <= [$die xMin] + $tolerance + [$box dx]}]
    set east [expr {$x >= [$die xMax] - $tolerance - [$box dx]}]
    if {[string match host_* $name]} {
        set good [expr {$north && $x > $north_lo && $x < $north_hi}]
    } elseif {[regexp {^(rdbk_|comp_|clk$|rst_n$)} $name]} {
        set good [expr {$south && $x > $south_lo && $x < $south_hi}]
        lappend order [list $x [regsub {_.*} $name ""]]
    } elseif {[regexp {^(apb_|pclk$|presetn$)} $name]} {
        set good [expr {$west && $y > $apb_lo && $y < $apb_hi}]
    } elseif {[regexp {^(scan_|test_mode$)} $name]} {
        set good [expr {$east && $y > $scan_lo && $y < $scan_hi}]
    } else {
        set good 0
    }
    if {!$good} {
        fail "port $name is not on its edge"
    }
}
set groups {}
foreach entry [lsort -real -index 0 $order] {
    set group [lindex $entry 1]
    if {$group in {clk rst}} {
        set group clock
    }
    if {[lindex $groups end] ne $group} {
        lappend groups $group
    }
}
if {$groups ne {rdbk clock comp}} {
    fail "south pins run [join $groups {, }] from west to east, not readback, clock and reset, compressed"
}

# SCAN CHAINS
# Follow each chain from its input through scan data pins and buffers.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found $inst
        } elseif {$pin eq "A" && [llength [$inst getITerms]] <= 4} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                    && [reaches_port [$output getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

# Spare flops are on no chain.
set scan_flops [lmap inst [logic_cells] { expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]} }]
set stitched [dict create]
set lengths [dict create]
foreach number [concat $core_chains $apb_chains] {
    set domain [expr {$number in $core_chains ? "clk" : "pclk"}]
    set port_in [$block findBTerm $scan_port_in\[$number\]]
    set port_out $scan_port_out\[$number\]
    if {$port_in eq "NULL" || [$port_in getNet] eq "NULL"} {
        fail "chain $number has no input"
        continue
    }
    set net [$port_in getNet]
    set length 0
    set last ""
    while 1 {
        set next [scan_loads $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            fail "chain $number forks after [expr {$last eq {} ? {its input} : [$last getName]}]"
            break
        }
        set last [lindex $next 0]
        if {[dict exists $stitched [$last getName]]} {
            fail "[$last getName] is in chain $number and chain [dict get $stitched [$last getName]]"
            break
        }
        dict set stitched [$last getName] $number
        incr length
        if {[clock_port [$last findITerm CLK]] ne $domain} {
            fail "chain $number holds [$last getName], which is not clocked by $domain"
        }
        set net [[$last findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $number stops at [$last getName]"
            break
        }
    }
    if {$last eq "" || ![reaches_port $net $port_out]} {
        fail "chain $number does not reach $port_out"
    } elseif {[string match $sync_first_stage [$last getName]]} {
        fail "chain $number ends on the synchronizer stage [$last getName]"
    }
    dict set lengths $number $length
    puts "chain $number ($domain): $length flops"
}
if {[dict size $stitched] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $stitched]}] of [llength $scan_flops] scan flops are in no chain"
}
set core_lengths [lmap number $core_chains { dict get $lengths $number }]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "clk chains are not balanced: $core_lengths"
}

# ROUTING LAYERS
set tech [$block getTech]
lassign [split $signal_layers -] lowest highest
if {$highest ne $top_routing_layer} {
    fail "signals are set to route up to $highest, not $top_routing_layer"
}
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                fail "net [$net getName] routes above $top_routing_layer"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "port [$bterm getName] lies above $top_routing_layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach layer {TopMetal1 TopMetal2} {
        if {$layer ni $layers} {
            fail "supply [$net getName] has no $layer"
        }
    }
}

# VERDICT
if {$failures} {
    puts "$failures floorplan or scan targets missed"
    exit 1
}
puts "floorplan and scan targets met"
