source flow/settings.tcl
set views $build/handoff

# READ BACK
read_lef $tech_lef
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "$views/$top.lef has no macro $top"
}
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
puts [format "macro %s %.2f x %.2f um" $top $width $height]

# PORTS OF THE NETLIST
set handle [open $views/$top.v]
set netlist [read $handle]
close $handle
set ports {}
foreach {match direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $netlist] {
    if {$msb eq ""} {
        lappend ports $name
    } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
            lappend ports "$name\[$bit\]"
        }
    }
}

# SIGNAL PINS
# Each pin must be a port of the netlist and reach the outline, where the top
# connects to it.
set pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend pins $name
    set on_edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [$master getWidth] || [$box yMax] == [$master getHeight]} {
                set on_edge 1
            }
            dict incr pin_layers [[$box getTechLayer] getName]
        }
    }
    if {!$on_edge} {
        error "pin $name does not reach the outline"
    }
}
set missing {}
foreach port $ports {
    if {$port ni $pins} {
        lappend missing $port
    }
}
set extra {}
foreach pin $pins {
    if {$pin ni $ports} {
        lappend extra $pin
    }
}
if {[llength $missing] || [llength $extra]} {
    error "pins differ from the netlist ports: missing {$missing}, extra {$extra}"
}
puts "[llength $pins] signal pins, one for each netlist port, on [dict keys $pin_layers]"

# SUPPLY PINS
foreach {name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        error "no $use pin $name"
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    if {![dict exists $layers TopMetal2]} {
        error "$name has no shape on TopMetal2"
    }
    puts "$name $use, shapes by layer: $layers"
}

# OBSTRUCTIONS
set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {$layer ni $blocked} {
        error "$layer is not obstructed"
    }
}
puts "obstructions on [lsort -unique $blocked]"
puts "LEF PASS"
