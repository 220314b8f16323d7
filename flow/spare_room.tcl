source flow/settings.tcl
set input_db $::env(ROOM_DB)
set tree_built 1
source flow/corners.tcl

# ROOM FOR THE SPARE CLUSTERS
# The placement blockages kept at the cluster centres since the floorplan
# are taken off, so that the spare stage finds the room free.
source flow/spare_grid.tcl
set rooms [dict create]
foreach {cluster x y} $clusters {
    dict set rooms [room_box $x $y] $cluster
}
set freed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $rooms $key]} {
        dict unset rooms $key
        odb::dbBlockage_destroy $blockage
        incr freed
    }
}
if {[dict size $rooms] > 0} {
    error "no room kept for [join [dict values $rooms]]"
}
puts "$freed spare rooms freed"

# The routing layer kept clear over the rooms, if any, is freed too.
if {$room_routing_layer ne ""} {
    set rooms [dict create]
    foreach {cluster x y} $clusters {
        dict set rooms [room_box $x $y] $cluster
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $room_routing_layer} continue
        set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $rooms $key]} {
            dict unset rooms $key
            odb::dbObstruction_destroy $obstruction
        }
    }
    if {[dict size $rooms] > 0} {
        error "no $room_routing_layer kept clear for [join [dict values $rooms]]"
    }
    puts "$room_routing_layer freed over $freed rooms"
}

# PORT REGIONS
# Every cell is placed and routed, and the spare stage locks them, so the
# port regions have done their work. Left in, they would keep spares and
# fill cells out of their rows.
set regions 0
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr regions
}
puts "$regions port regions taken off"

# SAVE
write_db $::env(ROOM_OUT)
