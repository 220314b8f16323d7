source flow/settings.tcl
set input_db $build/floorplan/$top.odb
source flow/setup.tcl

# PINS
source $pin_file

# PORT FRONT LOGIC
# The logic between a stream port and its first or last register is kept in
# a region at the port's pins, since every port path loses the whole period
# change while its budget stays in ns. A cell in the cones of two regions
# stays free. APB is left out: its paths have half of pclk's period.
set port_regions {
    north_ports {host_*}
    south_readback {rdbk_*}
    south_compressed {comp_*}
}
set region_margin 20.0
set region_depth 60.0

proc sequential {inst} {
    expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}
}

# The combinational cells reached from the given nets, forward from input
# ports or backward from output ports
proc cone {nets forward} {
    set cells [dict create]
    set front $nets
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[sequential $inst] || [dict exists $cells [$inst getName]]} continue
                dict set cells [$inst getName] $inst
                foreach other [$inst getITerms] {
                    set onward [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$onward && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set front $next
    }
    return [dict values $cells]
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set owner [dict create]
set members [dict create]
foreach {region pattern} $port_regions {
    set inputs {}
    set outputs {}
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$bterm getIoType] eq "INPUT"} {
            lappend inputs [$bterm getNet]
        } else {
            lappend outputs [$bterm getNet]
        }
    }
    set cells [concat [cone $inputs 1] [cone $outputs 0]]
    foreach inst $cells {
        set name [$inst getName]
        if {[dict exists $owner $name] && [dict get $owner $name] ne $region} {
            dict set owner $name ""
        } else {
            dict set owner $name $region
        }
    }

    # Box along the pins, from the core's edge inward
    set margin [expr {round($region_margin * $dbu)}]
    set depth [expr {round($region_depth * $dbu)}]
    set x0 [expr {max([tcl::mathfunc::min {*}$xs] - $margin, [$core xMin])}]
    set x1 [expr {min([tcl::mathfunc::max {*}$xs] + $margin, [$core xMax])}]
    if {[tcl::mathfunc::min {*}$ys] >= [$core yMax]} {
        set y0 [expr {[$core yMax] - $depth}]
        set y1 [$core yMax]
    } elseif {[tcl::mathfunc::max {*}$ys] <= [$core yMin]} {
        set y0 [$core yMin]
        set y1 [expr {[$core yMin] + $depth}]
    } else {
        error "the $pattern pins are not on the north or south edge"
    }
    dict set members $region [list $x0 $y0 $x1 $y1]
}

set free 0
foreach {region pattern} $port_regions {
    lassign [dict get $members $region] x0 y0 x1 y1
    set handle [odb::dbRegion_create $block $region]
    $handle setRegionType INCLUSIVE
    odb::dbBox_create $handle $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $handle $region]
    set count 0
    set area 0.0
    dict for {name region_of} $owner {
        if {$region_of ne $region} continue
        set inst [$block findInst $name]
        $group addInst $inst
        incr count
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set box_area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
    puts [format "region %-16s %4d cells, %6.0f um2 in %.0f x %.0f um (%.0f%%)" $region $count $area \
        [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [expr {100 * $area / $box_area}]]
}
dict for {name region_of} $owner {
    if {$region_of eq ""} {
        incr free
    }
}
puts "$free cells in the cones of two regions stay free"

# ROOM FOR THE SPARE CLUSTERS
source flow/spare_grid.tcl
foreach {cluster x y} $clusters {
    odb::dbBlockage_create $block {*}[room_box $x $y]
    if {$room_routing_layer ne ""} {
        odb::dbObstruction_create $block [[$block getTech] findLayer $room_routing_layer] {*}[room_box $x $y]
    }
}
puts "[expr {[llength $clusters] / 3}] spare clusters get room of $room_rows rows"

# SAVE
write_db $build/ports/$top.odb
write_def $build/ports/$top.def
