source flow/settings.tcl
set input_db $::env(RELEASE_DB)
set tree_built 1
source flow/corners.tcl
set db [ord::get_db]
set tech [ord::get_db_tech]

# TIMING AT THE START
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# RELEASED CELLS
# Every cell of revision 2 keeps its place, status and orientation.
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
}

# CLUSTER REGIONS
# The base regions lie between the macros and the core's edge, read from the
# database. The dense regions, where late changes land, are fixed areas.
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
    set centres {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set x [even_round [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / double($columns)}]]
            set y [even_round [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / double($rows)}]]
            lappend clusters ${region}_[incr number] $x $y
            lappend centres "($x,$y)"
        }
    }
    puts "$region (x $x0-$x1, y $y0-$y1) pitch [expr {int($pitch)}]: [join $centres]"
}

# SPARE CELLS
# Every input is tied to its non-controlling value, 1 on AND inputs and 0 on
# OR inputs, so that a gate used with fewer inputs needs no new tie. The
# flop's clock, data and scan pins are low and its reset inactive.
set spare_cells {
    inv_0 {sg13g2_inv_1 {A 0}}
    inv_1 {sg13g2_inv_1 {A 0}}
    buf {sg13g2_buf_1 {A 0}}
    nand2 {sg13g2_nand2_1 {A 1 B 1}}
    nor2 {sg13g2_nor2_1 {A 0 B 0}}
    and2 {sg13g2_and2_1 {A 1 B 1}}
    or2 {sg13g2_or2_1 {A 0 B 0}}
    nand3 {sg13g2_nand3_1 {A 1 B 1 C 1}}
    nor3 {sg13g2_nor3_1 {A 0 B 0 C 0}}
    a21oi {sg13g2_a21oi_1 {A1 1 A2 1 B1 0}}
    o21ai {sg13g2_o21ai_1 {A1 0 A2 0 B1 1}}
    mux2 {sg13g2_mux2_1 {A0 0 A1 0 S 0}}
    xor2 {sg13g2_xor2_1 {A 0 B 0}}
    flop {sg13g2_sdfrbpq_1 {CLK 0 D 0 SCD 0 SCE 0 RESET_B 1}}
    tiehi_0 {sg13g2_tiehi {}}
    tiehi_1 {sg13g2_tiehi {}}
    tielo_0 {sg13g2_tielo {}}
    tielo_1 {sg13g2_tielo {}}
    tielo_2 {sg13g2_tielo {}}
}
set tie_outputs {sg13g2_tiehi {L_HI 1 tie_high} sg13g2_tielo {L_LO 0 tie_low}}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# METAL2 OF THE RELEASE
# The ties are routed on Metal1 and Metal2 with every released wire held,
# and a later fix reaches a spare's pins the same way. A Metal1 pin mostly
# sits under a single Metal2 track, so a spare goes only where some track
# over each of its signal pins is free of released Metal2 for the via and its
# escape. The released shapes near the clusters are binned for this check.
set metal2 [$tech findLayer Metal2]
set bin_size [expr {10 * $dbu}]
set reach [expr {60 * $dbu}]
set obstacles [dict create]

proc near_clusters {x0 y0 x1 y1} {
    global clusters dbu reach
    foreach {cluster x y} $clusters {
        if {$x1 >= $x * $dbu - $reach && $x0 <= $x * $dbu + $reach
                && $y1 >= $y * $dbu - $reach && $y0 <= $y * $dbu + $reach} {
            return 1
        }
    }
    return 0
}

proc add_obstacle {x0 y0 x1 y1} {
    global obstacles bin_size
    if {![near_clusters $x0 $y0 $x1 $y1]} return
    for {set i [expr {$x0 / $bin_size}]} {$i <= $x1 / $bin_size} {incr i} {
        for {set j [expr {$y0 / $bin_size}]} {$j <= $y1 / $bin_size} {incr j} {
            dict lappend obstacles "$i $j" [list $x0 $y0 $x1 $y1]
        }
    }
}

proc via_metal2 {via x y} {
    global metal2
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $metal2} {
            add_obstacle [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
    }
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                via_metal2 $via {*}[$shape getViaXY]
            } elseif {[$shape getTechLayer] eq $metal2} {
                add_obstacle [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                via_metal2 $via {*}[$box getViaXY]
            } elseif {[$box getTechLayer] eq $metal2} {
                add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

proc track_free {x0 y0 x1 y1} {
    global obstacles bin_size
    for {set i [expr {$x0 / $bin_size}]} {$i <= $x1 / $bin_size} {incr i} {
        for {set j [expr {$y0 / $bin_size}]} {$j <= $y1 / $bin_size} {incr j} {
            if {![dict exists $obstacles "$i $j"]} continue
            foreach box [dict get $obstacles "$i $j"] {
                lassign $box box_x0 box_y0 box_x1 box_y1
                if {$box_x0 < $x1 && $box_x1 > $x0 && $box_y0 < $y1 && $box_y1 > $y0} {
                    return 0
                }
            }
        }
    }
    return 1
}

# The track window takes a via pad with its spacing across, and the pin's
# height plus an escape of the Metal2 minimum area along the track.
set track_pitch [expr {round($track_pitch_x * $dbu)}]
set pad_clearance [expr {round(0.36 * $dbu)}]
set escape [expr {round(0.8 * $dbu)}]
proc pins_reached {inst} {
    global track_pitch pad_clearance escape
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set found 0
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "Metal1"} continue
            set track [expr {([$rect xMin] + $track_pitch - 1) / $track_pitch}]
            for {} {$track * $track_pitch <= [$rect xMax]} {incr track} {
                set x [expr {$track * $track_pitch}]
                if {[track_free [expr {$x - $pad_clearance}] [expr {[$rect yMin] - $escape}] \
                        [expr {$x + $pad_clearance}] [expr {[$rect yMax] + $escape}]]} {
                    set found 1
                    break
                }
            }
            if {$found} break
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}

# Released Metal2 over a new cell leaves its tie net no way across it, so
# the Metal2 over the cell must be free as well. Over the flop only the part
# up to its clock pin is needed.
set clean_margin [expr {round(0.2 * $dbu)}]
proc over_cell {inst} {
    global clean_margin
    set box [$inst getBBox]
    set right [$box xMax]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
        set right [expr {[[$clock getBBox] xMax] + $clean_margin}]
    }
    list [$box xMin] [expr {[$box yMin] + $clean_margin}] $right [expr {[$box yMax] - $clean_margin}]
}

proc reachable {inst} {
    expr {[track_free {*}[over_cell $inst]] && [pins_reached $inst]}
}

proc metal2_over {x0 y0 x1 y1} {
    global obstacles bin_size
    set area 0
    set seen [dict create]
    for {set i [expr {$x0 / $bin_size}]} {$i <= $x1 / $bin_size} {incr i} {
        for {set j [expr {$y0 / $bin_size}]} {$j <= $y1 / $bin_size} {incr j} {
            if {![dict exists $obstacles "$i $j"]} continue
            foreach box [dict get $obstacles "$i $j"] {
                if {[dict exists $seen $box]} continue
                dict set seen $box 1
                lassign $box box_x0 box_y0 box_x1 box_y1
                set dx [expr {min($x1, $box_x1) - max($x0, $box_x0)}]
                set dy [expr {min($y1, $box_y1) - max($y0, $box_y0)}]
                if {$dx > 0 && $dy > 0} {
                    incr area [expr {$dx * $dy}]
                }
            }
        }
    }
    return $area
}

# FREE SITES
# Runs of free sites in each row, from the released cells, the macros and
# the placement blockages, taken up as the new cells go in.
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set row_ys [lsort -integer -unique [lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
set taken [dict create]
proc take {box} {
    global taken row_ys row_height
    foreach y $row_ys {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        take $box
    } else {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        take [$blockage getBBox]
    }
}

set rows {}
set runs [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    set name [$row getName]
    lappend rows [list $name $row_x $row_y [$row getOrient]]
    set free {}
    set at $row_x
    if {[dict exists $taken $row_y]} {
        foreach interval [lsort -integer -index 0 [dict get $taken $row_y]] {
            lassign $interval x0 x1
            if {$x1 <= $at || $x0 >= $row_end} continue
            if {$x0 > $at} {
                lappend free [list $at $x0]
            }
            set at [expr {max($at, $x1)}]
        }
    }
    if {$at < $row_end} {
        lappend free [list $at $row_end]
    }
    dict set runs $name $free
}

# A new cell goes to the free place nearest its target whose pins can all be
# reached, within the bound around its cluster's centre, and takes up that
# place's sites. Where it can, it touches a cell of its group: beside it in
# the row, at most two sites apart, or in the next row over it. The group
# then stays one patch of new cells, over which no released pin has put
# Metal2, and its tie net need not cross released rows.
proc touches {x y width group} {
    global row_height site_width
    foreach other $group {
        set box [$other getBBox]
        if {[$box yMin] == $y} {
            set gap [expr {max([$box xMin] - $x - $width, $x - [$box xMax])}]
            if {$gap >= 0 && $gap <= 2 * $site_width} {
                return 1
            }
        } elseif {abs([$box yMin] - $y) == $row_height && $x < [$box xMax] && $x + $width > [$box xMin]} {
            return 1
        }
    }
    return 0
}

proc take_sites {name x width} {
    global runs
    set kept {}
    foreach run [dict get $runs $name] {
        lassign $run x0 x1
        if {$x0 <= $x && $x + $width <= $x1} {
            if {$x > $x0} {
                lappend kept [list $x0 $x]
            }
            if {$x + $width < $x1} {
                lappend kept [list [expr {$x + $width}] $x1]
            }
        } else {
            lappend kept $run
        }
    }
    dict set runs $name $kept
}

proc place {inst target centre group} {
    global rows runs row_height site_width distance_max dbu
    lassign $target target_x target_y
    lassign $centre centre_x centre_y
    set width [[$inst getMaster] getWidth]
    set bound [expr {round($distance_max * $dbu)}]
    set candidates {}
    foreach row $rows {
        lassign $row name row_x row_y orient
        if {abs($row_y + $row_height / 2 - $centre_y) > $bound} continue
        foreach run [dict get $runs $name] {
            lassign $run x0 x1
            set low [expr {max($x0, $centre_x - $width / 2 - $bound)}]
            set low [expr {$row_x + (($low - $row_x + $site_width - 1) / $site_width) * $site_width}]
            set high [expr {min($x1 - $width, $centre_x - $width / 2 + $bound)}]
            for {set x $low} {$x <= $high} {incr x $site_width} {
                set middle_x [expr {$x + $width / 2}]
                set middle_y [expr {$row_y + $row_height / 2}]
                if {hypot($middle_x - $centre_x, $middle_y - $centre_y) > $bound} continue
                set distance [expr {hypot($middle_x - $target_x, $middle_y - $target_y)}]
                lappend candidates [list $distance $x $row_y $orient $name]
            }
        }
    }
    set candidates [lsort -real -index 0 $candidates]
    foreach pass {touching any} {
        foreach candidate $candidates {
            lassign $candidate distance x y orient name
            if {$pass eq "touching" && ![touches $x $y $width $group]} continue
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {![reachable $inst]} continue
            take_sites $name $x $width
            return
        }
    }

    # Most flops and the odd mux find no clean place within the bound. Such
    # a cell takes the place with the least released Metal2 over it among
    # those whose pins are reached.
    set best ""
    foreach candidate $candidates {
        lassign $candidate distance x y orient name
        $inst setOrient $orient
        $inst setLocation $x $y
        if {![pins_reached $inst]} continue
        set area [metal2_over {*}[over_cell $inst]]
        if {$best eq "" || $area < $best_area} {
            set best $candidate
            set best_area $area
        }
    }
    if {$best eq ""} {
        error "no free place for [$inst getName] within $distance_max um whose pins are reached"
    }
    lassign $best distance x y orient name
    $inst setOrient $orient
    $inst setLocation $x $y
    take_sites $name $x $width
    puts [format "%s takes a place with %.2f um2 of released Metal2 over it" [$inst getName] [expr {$best_area / double($dbu * $dbu)}]]
}

# CLUSTER LAYOUT
# A cluster is laid out as three groups, each of a tie cell or two and the
# cells they drive, so that every tie net stays short and the nets of a
# cluster do not cross. The first group starts with the flop at the
# cluster's centre. The others start, the third with its mux, where the most
# clean free sites lie around, counted within a few microns and less a share
# for the distance from the centre. Every later cell goes to the free place
# nearest the middle of its group so far.
set tie_groups {
    {flop tielo_0 tiehi_0 a21oi o21ai}
    {tiehi_1 tielo_1 nand2 and2 nand3 nor3 nor2 or2 inv_0}
    {mux2 tielo_2 xor2 buf inv_1}
}
# A flop needs 16.8 um of free row, which at the crowded west end of the
# south channel lies 42 um from the centre, so the bound is 45 um.
set distance_max 45.0
set seed_radius [expr {round(7.0 * $dbu)}]
set seed_step [expr {round(2.4 * $dbu)}]
set sites_per_micron 0.25

# A clean site has no released Metal2 over it.
set clean_sites [dict create]
proc site_clean {x y} {
    global clean_sites site_width row_height clean_margin
    if {![dict exists $clean_sites "$x $y"]} {
        dict set clean_sites "$x $y" [track_free $x [expr {$y + $clean_margin}] \
            [expr {$x + $site_width}] [expr {$y + $row_height - $clean_margin}]]
    }
    dict get $clean_sites "$x $y"
}

proc clean_room {x y} {
    global rows runs row_height site_width seed_radius
    set count 0
    foreach row $rows {
        lassign $row name row_x row_y orient
        if {abs($row_y + $row_height / 2 - $y) > $seed_radius} continue
        foreach run [dict get $runs $name] {
            lassign $run x0 x1
            set low [expr {max($x0, $x - $seed_radius)}]
            set low [expr {$row_x + (($low - $row_x + $site_width - 1) / $site_width) * $site_width}]
            for {set site $low} {$site + $site_width <= min($x1, $x + $seed_radius)} {incr site $site_width} {
                incr count [site_clean $site $row_y]
            }
        }
    }
    return $count
}

proc seed {centre_x centre_y} {
    global distance_max dbu seed_step seed_radius sites_per_micron
    set bound [expr {round($distance_max * $dbu) - $seed_radius}]
    set best ""
    for {set x [expr {$centre_x - $bound}]} {$x <= $centre_x + $bound} {incr x $seed_step} {
        for {set y [expr {$centre_y - $bound}]} {$y <= $centre_y + $bound} {incr y $seed_step} {
            set distance [expr {hypot($x - $centre_x, $y - $centre_y) / $dbu}]
            if {$distance * $dbu > $bound} continue
            set score [expr {[clean_room $x $y] - $sites_per_micron * $distance}]
            if {$best eq "" || $score > $best_score} {
                set best [list $x $y]
                set best_score $score
            }
        }
    }
    return $best
}

proc group_middle {cells} {
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
        lassign [centre_of $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
}

set spares {}
set tie_cells {}
set tie_nets {}
set cluster_of [dict create]
set cluster_centres [dict create]
foreach {cluster x y} $clusters {
    dict set cluster_centres $cluster [list $x $y]
    set centre [list [expr {$x * $dbu}] [expr {$y * $dbu}]]
    foreach group $tie_groups {
        set placed {}
        foreach name $group {
            if {[llength $placed] > 0} {
                set target [group_middle $placed]
            } elseif {$name eq "flop"} {
                set target $centre
            } else {
                set target [seed {*}$centre]
            }
            set inst [odb::dbInst_create $block [$db findMaster [lindex [dict get $spare_cells $name] 0]] spare_${cluster}_$name]
            place $inst $target $centre $placed
            lappend placed $inst
            dict set cluster_of $inst $cluster
            if {[string match tie* $name]} {
                lappend tie_cells $inst
            } else {
                lappend spares $inst
            }
        }

        # Each tie cell drives the pins of its own group at its level.
        foreach tie [lsearch -all -inline $group tie*] {
            set inst [$block findInst spare_${cluster}_$tie]
            lassign [dict get $tie_outputs [[$inst getMaster] getName]] output level net_name
            set net [odb::dbNet_create $block spare_${cluster}_${net_name}_[lindex [split $tie _] end]]
            [$inst findITerm $output] connect $net
            foreach name $group {
                foreach {pin pin_level} [lindex [dict get $spare_cells $name] 1] {
                    if {$pin_level == $level} {
                        [[$block findInst spare_${cluster}_$name] findITerm $pin] connect $net
                    }
                }
            }
            lappend tie_nets $net
        }
    }
}

# LEGALITY
# The legalizer runs over the new cells with every released cell locked, and
# should find each place legal and move nothing. The released cells get
# their status back afterwards.
set added [concat $spares $tie_cells]
set placed [lmap inst $added { list [$inst getLocation] [$inst getOrient] }]
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
global_connect
detailed_placement
check_placement
dict for {name placement} $released {
    [$block findInst $name] setPlacementStatus [lindex $placement 0]
}
set shifted [lmap inst $added location $placed {
    expr {[list [$inst getLocation] [$inst getOrient]] eq $location ? [continue] : [$inst getName]}
}]
puts "[llength $shifted] new cells moved by the legalizer"
foreach inst $added {
    if {![pins_reached $inst]} {
        error "[$inst getName] has a pin under released Metal2 after legalization"
    }
}

# COUNTS
set built [list [expr {[llength $clusters] / 3}] [llength $spares] [llength $tie_cells] \
    [expr {[llength $spares] + [llength $tie_cells]}]]
puts [format "spares: %d clusters, %d spare cells, %d tie cells, %d cells added, %d tie nets" \
    {*}$built [llength $tie_nets]]
if {$built ne {35 490 175 665}} {
    error "the build gives $built in place of 35 clusters, 490 spares, 175 ties and 665 cells"
}
foreach net $tie_nets {
    set count [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    if {$count > $max_fanout} {
        error "[$net getName] drives $count loads"
    }
}

# DISTANCE FROM THE CENTRES
set farthest 0
set farthest_name ""
dict for {inst cluster} $cluster_of {
    lassign [dict get $cluster_centres $cluster] x y
    lassign [centre_of $inst] inst_x inst_y
    set distance [expr {hypot($inst_x - $x * $dbu, $inst_y - $y * $dbu) / $dbu}]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_name [$inst getName]
    }
}
puts [format "farthest spare: %s, %.1f um from its cluster centre" $farthest_name $farthest]
if {$farthest > $distance_max} {
    error "$farthest_name lies [format %.1f $farthest] um from its cluster centre"
}

# RELEASED CELLS UNMOVED
set moved 0
dict for {name placement} $released {
    set inst [$block findInst $name]
    if {[list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]] ne $placement} {
        puts "moved: $name"
        incr moved
    }
}
puts "$moved of [dict size $released] released cells moved"
if {$moved > 0} {
    error "$moved released cells moved"
}

# SAVE
write_def $build/eco/spare_placed.def
set handle [open $build/eco/spare_nets.txt w]
foreach net $tie_nets {
    puts $handle [$net getName]
}
close $handle
