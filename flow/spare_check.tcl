source flow/settings.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach file [set ${corner}_libs] {
        read_liberty -corner $corner $file
    }
}
read_lef $tech_lef
read_lef $cell_lef
foreach file $sram_lefs {
    read_lef $file
}
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# TIE NETS
# Spare outputs carry no net, so every net of the prefix is a tie net.
set tie_nets [lmap net [$block getNets] { expr {[string match spare_* [$net getName]] ? $net : [continue]} }]
set spare_cells [lmap inst [$block getInsts] { expr {[string match spare_* [$inst getName]] ? $inst : [continue]} }]
puts "[llength $spare_cells] spare and tie cells, [llength $tie_nets] tie nets"
foreach inst $spare_cells {
    set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ni $tie_nets} {
            error "$pin is not tied"
        }
        if {[$iterm isOutputSignal] && $tie && $net ni $tie_nets} {
            error "$pin drives no tie net"
        }
        if {[$iterm isOutputSignal] && !$tie && $net ne "NULL"} {
            error "$pin drives [$net getName]"
        }
    }
}

# TIE LAYERS
# A tie net stays on Metal1 and Metal2, so that a later metal-only change
# frees an input by cutting its branch below Via2.
set top_level [[$tech findLayer Metal2] getRoutingLevel]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set lengths [dict create]
set too_high {}
foreach net $tie_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "[$net getName] is not routed"
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
            set name [$via getName]
        } else {
            set layer [$shape getTechLayer]
            set name [$layer getName]
            set box [$shape getBox]
            dict incr lengths $name [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
        }
        if {[$layer getRoutingLevel] > $top_level} {
            lappend too_high [format "%s has %s at (%.3f, %.3f)" [$net getName] $name \
                [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]]
        }
    }
}
foreach line $too_high {
    puts "FAIL: tie net $line, on Via2 or above"
}
if {[llength $too_high] > 0} {
    error "[llength $too_high] tie net shapes lie on Via2 or above"
}
set total 0
foreach layer [lsort [dict keys $lengths]] {
    set length [expr {[dict get $lengths $layer] / double($dbu)}]
    set total [expr {$total + $length}]
    puts [format "tie wire on %s: %.1f um" $layer $length]
}
puts [format "tie wire in all: %.1f um, %.1f um a net" $total [expr {$total / [llength $tie_nets]}]]

# BRANCHES
# Each tie net must join all its pins by its own metal, and every input must
# hang on a branch of its own: with the input's pin taken away, the other
# pins stay joined, so that cutting that branch frees the input alone. The
# net's shapes and its pins' Metal1 are nodes, joined where they touch on a
# layer.
proc net_boxes {net} {
    global iterator shape
    set nodes {}
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            lappend nodes [lmap box [$via getBoxes] {
                list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }]
        } else {
            set box [$shape getBox]
            lappend nodes [list [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    return $nodes
}

proc pin_boxes {iterm} {
    lmap geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

proc touching {first second} {
    foreach a $first {
        lassign $a layer ax0 ay0 ax1 ay1
        foreach b $second {
            lassign $b other bx0 by0 bx1 by1
            if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                return 1
            }
        }
    }
    return 0
}

# The nodes reached from a node, without passing a barred one
proc reached {links start barred} {
    set seen [dict create $start 1]
    set front [list $start]
    while {[llength $front] > 0} {
        set next {}
        foreach node $front {
            foreach other [dict get $links $node] {
                if {$other == $barred || [dict exists $seen $other]} continue
                dict set seen $other 1
                lappend next $other
            }
        }
        set front $next
    }
    return $seen
}

set branches 0
foreach net $tie_nets {
    set nodes [net_boxes $net]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [llength $nodes] $iterm
        lappend nodes [pin_boxes $iterm]
    }
    set links [dict create]
    for {set i 0} {$i < [llength $nodes]} {incr i} {
        dict lappend links $i
        for {set j 0} {$j < $i} {incr j} {
            if {[touching [lindex $nodes $i] [lindex $nodes $j]]} {
                dict lappend links $i $j
                dict lappend links $j $i
            }
        }
    }
    set first [lindex $pins 0]
    set joined [reached $links $first -1]
    foreach {node iterm} $pins {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $joined $node]} {
            error "[$net getName] does not reach $name"
        }
        if {![$iterm isInputSignal]} continue
        set start [expr {$node == $first ? [lindex $pins 2] : $first}]
        set rest [reached $links $start $node]
        foreach {other other_iterm} $pins {
            if {$other != $node && ![dict exists $rest $other]} {
                error "[$net getName] reaches [[$other_iterm getInst] getName] only through $name"
            }
        }
        incr branches
    }
}
puts "$branches tie inputs, each on a branch of its own"

# CONNECTIONS
set faults [check_wiring]
if {$faults > 0} {
    error "check_wiring finds $faults faults"
}
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break an antenna rule"
}

# TIMING AT THE END
# As at the start of the stage, on the built clock tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set capacitance_scales {slow 1.12 fast 0.88}
source flow/parasitics.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SAVE
# The gates and tie cells are kept from resizing and removal. The flops are
# left free, because a flop under dont_touch stops the clock tree builder.
foreach inst $spare_cells {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        $inst setDoNotTouch 1
    }
}

# SUPPLY RULES
# A database read from a DEF has no global connections, and the finish stage
# joins the fill cells to the supplies by these.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

write_db $build/eco/$top.odb
write_def $build/eco/$top.def
