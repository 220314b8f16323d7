source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach file $sram_lefs {
    read_lef $file
}
read_def $::env(HELD_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# NETS TO ROUTE
# Listed nets lose any wire they carry and are routed anew.
set handle [open $::env(HELD_NETS)]
set names [lsort -unique [split [string trim [read $handle]] "\n"]]
close $handle
set routed [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in $::env(HELD_DEF)"
    }
    if {[$net isSpecial]} {
        error "$name is a special net"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name $net
}
puts "[dict size $routed] nets to route"

# HELD NETS
# Every other net becomes special, and its wiring special wires, shape by
# shape: segments with their extensions and non-default widths as drawn,
# vias as the tech or block via at their origin. The routers leave special
# nets alone and see their shapes as fixed metal of that net, so neither the
# neighbours nor the clock trunks can be moved, and the layer range binds
# the listed nets alone. Nets without wire are held as well.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets 0
set held_boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    $net setSpecial
    incr held_nets
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            set direction [expr {[$box dx] >= [$box dy] ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE $direction
        }
        incr held_boxes
    }
    odb::dbWire_destroy $wire
}
puts "$held_nets nets held with $held_boxes special shapes"

proc special_shapes {} {
    global block
    set count 0
    foreach net [$block getNets] {
        foreach special [$net getSWires] {
            incr count [llength [$special getWires]]
        }
    }
    return $count
}
set shapes_before [special_shapes]

# ROUTING
# Metal1 has next to no room for global routes between the cells' own
# shapes, so a few gcell edges may stay one track over. The detailed router
# settles them, and its violation count decides.
lassign [split $::env(HELD_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(HELD_LAYERS)
global_route -critical_nets_percentage 0 -allow_congestion
set report [file rootname $::env(HELD_OUT)].drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -no_timing -output_drc $report -verbose 1
for {set call 2} {$call <= $held_route_calls && [drt::detailed_route_num_drvs] > 0} {incr call} {
    puts "detailed route, call $call: [drt::detailed_route_num_drvs] markers left"
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -no_timing -output_drc $report -verbose 1
}

# CHECKS
set violations [drt::detailed_route_num_drvs]

# BRANCH MARKERS
# A branch net takes over one pin of the net that it joins, and that net's
# held wiring still lands on the pin. The router then reports the two nets
# as a short there, and the held via as too small, though they are one net
# once the branch is spliced in. Markers whose sources are only a branch and
# its own net are not counted, and every other marker is. The finish stage
# checks the spliced layout against the rules again.
if {[info exists ::env(HELD_BRANCHES)]} {
    set handle [open $::env(HELD_BRANCHES)]
    set branch_of [dict create]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {[llength $line] == 2} {
            lassign $line branch parent
            dict set branch_of $branch $parent
            dict set branch_of $parent $branch
        }
    }
    close $handle
    set handle [open $report]
    set markers [regexp -all -inline {srcs:[^\n]*} [read $handle]]
    close $handle
    if {[llength $markers] != $violations} {
        error "the report lists [llength $markers] of $violations violations"
    }
    set excused 0
    foreach marker $markers {
        set nets {}
        set others 0
        foreach source [lrange $marker 1 end] {
            if {[string match net:* $source]} {
                lappend nets [string range $source 4 end]
            } else {
                incr others
            }
        }
        set pair {}
        foreach name $nets {
            if {[dict exists $branch_of $name]} {
                set pair [list $name [dict get $branch_of $name]]
            }
        }
        if {$others == 0 && [llength $pair] == 2
                && [llength [lmap name $nets { expr {$name in $pair ? [continue] : $name} }]] == 0} {
            incr excused
        }
    }
    puts "$excused of $violations violations lie between a branch and its own net and are not counted"
    set violations [expr {$violations - $excused}]
}
puts "$violations router violations, report in $report"
if {$violations > 0} {
    error "$violations router violations on the listed nets"
}
set unrouted [lmap net [dict values $routed] { expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]} }]
if {[llength $unrouted] > 0} {
    error "[llength $unrouted] listed nets left unrouted: [lrange $unrouted 0 9]"
}
if {[special_shapes] != $shapes_before} {
    error "the held nets' special shapes changed from $shapes_before to [special_shapes]"
}
# Ways into pins may dip below the range, never above it.
set top [[$tech findLayer $top_layer] getRoutingLevel]
set lengths [dict create]
dict for {name net} $routed {
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
            set box [$shape getBox]
            dict incr lengths [$layer getName] [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
        }
        if {[$layer getRoutingLevel] > $top} {
            error "$name has a shape on [$layer getName], above $::env(HELD_LAYERS)"
        }
    }
}
dict for {layer length} $lengths {
    puts [format "routed wire on %s: %.1f um" $layer [expr {$length / double([$block getDbUnitsPerMicron])}]]
}

# SAVE
write_def $::env(HELD_OUT)
