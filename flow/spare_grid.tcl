# SPARE GRID
# The cluster centres of the spare plan (block specification, Spare cells),
# drawn exactly as the spare stage draws them, so that the grade can keep
# room for the clusters from its floorplan on.
proc whole_microns {value} {
    global dbu
    expr {round($value / double($dbu))}
}

set macro_boxes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        dict set macro_boxes [lindex [split [$inst getName] .] 0] [$inst getBBox]
    }
}

proc edge {name side} {
    global macro_boxes
    whole_microns [[dict get $macro_boxes $name] $side]
}

set core [$block getCoreArea]
set core_west [whole_microns [$core xMin]]
set core_east [whole_microns [$core xMax]]
set west_edge [edge [lindex $west_column 0] xMax]
set east_edge [edge [lindex $east_column 0] xMin]
set fifo_top [expr {max([edge $west_fifo yMax], [edge $east_fifo yMax])}]
set column_bottom [expr {min([edge [lindex $west_column 3] yMin], [edge [lindex $east_column 3] yMin])}]
set north_bottom [expr {min([edge [lindex $west_column 0] yMin], [edge [lindex $east_column 0] yMin])}]

set dense_pitch 150.0
set base_pitch 250.0
set regions [list \
    apb_control [dict get $spare_boxes apb_control] $dense_pitch \
    north_ports [dict get $spare_boxes north_ports] $dense_pitch \
    south_ports [dict get $spare_boxes south_ports] $dense_pitch \
    south_channel [list 520 $core_east $fifo_top $column_bottom] $base_pitch \
    centre [list $west_edge $east_edge $column_bottom $north_bottom] $base_pitch]
foreach {pair upper lower} {north 0 1 south 2 3} {
    lappend regions pair_[string index $pair 0]w [list $core_west $west_edge \
        [edge [lindex $west_column $lower] yMax] [edge [lindex $west_column $upper] yMin]] $base_pitch
    lappend regions pair_[string index $pair 0]e [list $east_edge $core_east \
        [edge [lindex $east_column $lower] yMax] [edge [lindex $east_column $upper] yMin]] $base_pitch
}

# CLUSTER CENTRES
# Each region is cut into cells of about one pitch, with a cluster at the
# middle of each. Centres are rounded to whole microns, halves to the even one.
proc even_round {value} {
    set whole [expr {round($value)}]
    if {abs($value - floor($value) - 0.5) < 1e-6 && $whole % 2 != 0} {
        incr whole -1
    }
    return $whole
}

set clusters {}
foreach {region box pitch} $regions {
    lassign $box x0 x1 y0 y1
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set rows [expr {max(1, round(($y1 - $y0) / $pitch))}]
    if {[dict exists $spare_parts $region]} {
        lassign [dict get $spare_parts $region] columns rows
    }
    set number 0
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set x [even_round [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / double($columns)}]]
            set y [even_round [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / double($rows)}]]
            lappend clusters ${region}_[incr number] $x $y
        }
    }
}


# ROOM FOR A CLUSTER
# Two rows of 28.8 um at a cluster's centre hold its flop with its own tie
# cells and gates. The grade's routed rows leave no run of free sites as long
# as a flop in the pair channels, so the room is kept free of placement
# until the spare stage.
set room_width 28.8
if {![info exists room_rows]} {
    set room_rows 2
}

# A layout may also keep a routing layer clear over each room until the
# spare stage, for the tie nets.
if {![info exists room_routing_layer]} {
    set room_routing_layer ""
}
proc room_box {x y} {
    global block dbu room_width room_rows
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] + (round(($x - $room_width / 2) * $dbu) - [$core xMin]) / $site_width * $site_width}]
    set y0 [expr {[$core yMin] + (round($y * $dbu) - [$core yMin]) / $row_height * $row_height - $row_height * ($room_rows / 2)}]
    list $x0 $y0 [expr {$x0 + round($room_width * $dbu)}] [expr {$y0 + $room_rows * $row_height}]
}
