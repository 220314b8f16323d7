# RESET TREES: SHARED PROCEDURES
# Sourced by the reset stage, the electrical stage and the crosstalk check
# after the design is read. They find both reset muxes and the nets behind
# them, place buffers off the macros, and read repair's crosstalk estimate
# on each tree net.

# Trees by their synchronizer and port
set reset_trees {
    core {synchronizer u_core_rst.stage2 port rst_n}
    apb {synchronizer u_apb_rst.stage2 port presetn}
}
set select_port test_mode
set mux_pattern sg13g2_mux2_*
set spare_pattern spare_*

# Buffers and inverters by their Liberty function
proc master_is {master property} {
    global master_properties
    set key [$master getName],$property
    if {![info exists master_properties($key)]} {
        set cells [get_lib_cells -quiet [$master getName]]
        set master_properties($key) [expr {[llength $cells] > 0 && [get_property [lindex $cells 0] $property]}]
    }
    return $master_properties($key)
}

# Net ahead of any buffers
proc root_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![master_is [[$driver getInst] getMaster] is_buffer]} {
            return $net
        }
        set net [[[$driver getInst] getFirstInput] getNet]
    }
}

proc root_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set bterms [[root_net $net] getBTerms]
    expr {[llength $bterms] == 1 ? [[lindex $bterms 0] getName] : ""}
}

# The mux of each tree, by its connections: the select from the test mode
# port, A0 from the synchronizer and A1 from the port. Anything else is an
# error.
proc reset_muxes {} {
    global block reset_trees select_port mux_pattern
    set muxes [dict create]
    foreach inst [$block getInsts] {
        if {![string match $mux_pattern [[$inst getMaster] getName]]} continue
        if {[root_port [$inst findITerm S]] ne $select_port} continue
        set data [$inst findITerm A0]
        if {[$data getNet] eq "NULL"} continue
        foreach {tree ends} $reset_trees {
            if {[[root_net [$data getNet]] getName] eq [dict get $ends synchronizer]
                    && [root_port [$inst findITerm A1]] eq [dict get $ends port]} {
                dict lappend muxes $tree $inst
            }
        }
    }
    foreach {tree ends} $reset_trees {
        if {![dict exists $muxes $tree] || [llength [dict get $muxes $tree]] != 1} {
            error "no single $tree reset mux from [dict get $ends synchronizer] and [dict get $ends port]"
        }
        dict set muxes $tree [lindex [dict get $muxes $tree] 0]
    }
    return $muxes
}

# Every net from a mux output through the buffers behind it, spare cells
# left out, as a list of {tree net}
proc reset_tree_nets {} {
    global spare_pattern
    set found {}
    dict for {tree mux} [reset_muxes] {
        set queue [list [[$mux findITerm X] getNet]]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            lappend found [list $tree $net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match $spare_pattern [$inst getName]]} continue
                if {[master_is [$inst getMaster] is_buffer]} {
                    set output [[$inst getFirstOutput] getNet]
                    if {$output ne "NULL"} {
                        lappend queue $output
                    }
                }
            }
        }
    }
    return $found
}

proc input_sinks {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# REGIONS
# Points {x y item} are cut across the wider side of their box, each part in
# proportion to the leaves under it. Rounding down keeps every part within
# the loads its leaves can take.
proc total {values} {
    tcl::mathop::+ 0 {*}$values
}

proc bisect {points weights} {
    if {[llength $weights] == 1} {
        return [list $points]
    }
    set half [expr {[llength $weights] / 2}]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $high ? 0 : 1}] $points]
    set cut [expr {[llength $points] * [total [lrange $weights 0 $half-1]] / [total $weights]}]
    concat [bisect [lrange $sorted 0 $cut-1] [lrange $weights 0 $half-1]] \
        [bisect [lrange $sorted $cut end] [lrange $weights $half end]]
}

proc box_centre {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}

proc pin_centre {iterm} {
    global dbu
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# PLACEMENT POINTS
# A buffer goes inside the core and off the macro blockages. Where its point
# falls on a blockage, it takes the nearest free spot beside one of the
# blockages' sides, since the halos of facing macros touch.
proc free_spot {left bottom width height} {
    global block
    set core [$block getCoreArea]
    if {$left < [$core xMin] || $bottom < [$core yMin]
            || $left + $width > [$core xMax] || $bottom + $height > [$core yMax]} {
        return 0
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$left < [$box xMax] && $left + $width > [$box xMin]
                && $bottom < [$box yMax] && $bottom + $height > [$box yMin]} {
            return 0
        }
    }
    return 1
}

proc legal_origin {master x y} {
    global dbu block
    set core [$block getCoreArea]
    set width [$master getWidth]
    set height [$master getHeight]
    set left [expr {min(max(round($x * $dbu - $width / 2.0), [$core xMin]), [$core xMax] - $width)}]
    set bottom [expr {min(max(round($y * $dbu - $height / 2.0), [$core yMin]), [$core yMax] - $height)}]
    set candidates [list [list $left $bottom]]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend candidates [list [expr {[$box xMin] - $width}] $bottom] [list [$box xMax] $bottom] \
            [list $left [expr {[$box yMin] - $height}]] [list $left [$box yMax]]
    }
    set best ""
    foreach candidate $candidates {
        lassign $candidate x1 y1
        if {![free_spot $x1 $y1 $width $height]} continue
        set distance [expr {abs($x1 - $left) + abs($y1 - $bottom)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x1 $y1]
        }
    }
    if {$best eq ""} {
        error "no free spot near ($x, $y)"
    }
    lrange $best 1 2
}

proc place_at {inst point} {
    lassign [legal_origin [$inst getMaster] {*}$point] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation $left $bottom
}

# CROSSTALK ESTIMATE
# Repair's crosstalk check names only the worst net that it leaves alone,
# and counts the nets ahead of set or reset pins, or into macros, that it
# would buffer or resize. A tree net is read alone: with every tree net
# held, it is freed in a trial, slew and load repair runs, and the trial is
# taken back. The net is over the level at which repair acts on an ordinary
# net when the count rises above the count with every tree net held. The
# count is repair's own (crosstalk_count, tools/crosstalk.tcl), on the
# parasitics loaded, so the caller loads the wires it means: extracted ones
# on a routed layout.
source tools/crosstalk.tcl

# Nets of the list {tree net} that repair acts on alone, as a list of
# {tree net count}. During the reading every cell is free, so that repair
# may also resize a driver, and every net of the list is held but those
# read. At the end the nets of the list are held and the cells' marks are as
# they were. With mode single, each net is read alone (the check). With
# mode groups, a group of nets is freed at once and halved while its count
# rises above the base, down to single nets; the stages read so, since
# after the first cuts few nets are over and a clean reading takes one
# repair. Its result is taken again by the check on the final layout.
proc crosstalk_over {entries {mode single}} {
    global block
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend held_cells $inst
            $inst setDoNotTouch 0
        }
    }
    set tree_of [dict create]
    foreach entry $entries {
        lassign $entry tree net
        $net setDoNotTouch 1
        dict set tree_of $net $tree
    }
    set base [crosstalk_count]
    if {$mode eq "single"} {
        set found {}
        foreach entry $entries {
            lappend found {*}[crosstalk_group [list [lindex $entry 1]] $base]
        }
    } elseif {$mode eq "groups"} {
        set found [crosstalk_group [dict keys $tree_of] $base]
    } else {
        error "unknown reading mode $mode"
    }
    foreach inst $held_cells {
        $inst setDoNotTouch 1
    }
    set over [lmap item $found { list [dict get $tree_of [lindex $item 0]] {*}$item }]
    return [list $base $over]
}

# Nets of a group that raise the count above the base, as {net count}
proc crosstalk_group {nets base} {
    foreach net $nets {
        $net setDoNotTouch 0
    }
    set count [crosstalk_count]
    foreach net $nets {
        $net setDoNotTouch 1
    }
    if {$count <= $base} {
        return {}
    }
    if {[llength $nets] == 1} {
        return [list [list [lindex $nets 0] [expr {$count - $base}]]]
    }
    set half [expr {[llength $nets] / 2}]
    concat [crosstalk_group [lrange $nets 0 $half-1] $base] [crosstalk_group [lrange $nets $half end] $base]
}

# CUTTING TREE NETS OVER THE LEVEL
# A tree net that repair would act on against crosstalk is changed in one of
# these ways, the first that applies:
# - A mux output net has the root buffer as its only load, which moves
#   beside the mux; a buffer with one load moves beside it.
# - The load farthest from the others moves to a tree net of the same depth
#   whose driver stands nearer to it, which adds no load upstream.
# - A second buffer of the driver's size, on the driver's input, takes the
#   loads on one side of their box. It stands beside the driver, or with
#   the level setting cut_buffer_at midpoint halfway to the middle of its
#   loads where the input comes from a tree buffer.
# - Where the input net has no room, the farthest load moves to the nearest
#   driver of its depth that has room.
# New buffers and nets are held and routed on the tree's rule (reset_rule).

# A net's driver, loads and routed length, or the span of its pins in x and
# y together where it has no wiring yet
proc tree_net_figures {net} {
    global dbu
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set points [lmap iterm [$net getITerms] { pin_centre $iterm }]
        set length [format "pins span %.0f um" [box_span $points]]
    } else {
        set length [format "%.0f um routed" [expr {[$wire getLength] / double($dbu)}]]
    }
    set driver [[$net getFirstOutput] getInst]
    format "%s, driver %s %s, %d loads, %s" [$net getName] [$driver getName] \
        [[$driver getMaster] getName] [llength [input_sinks $net]] $length
}

proc box_span {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# A pin of a held cell moves to another net; the cell stays held.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

# Every tree cell locked, muxes and buffers, so that no later stage moves
# them
proc lock_tree_cells {} {
    foreach entry [reset_tree_nets] {
        [[[lindex $entry 1] getFirstOutput] getInst] setPlacementStatus LOCKED
    }
}

# Buffers from the mux output to a tree net
proc tree_depth {net} {
    set depth 0
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {![master_is [$driver getMaster] is_buffer]} {
            return $depth
        }
        incr depth
        set net [[$driver getFirstInput] getNet]
    }
}

# The load farthest from the middle of the others moves to the tree net of
# the same tree and depth whose driver stands nearest to it and has room, so
# that no load gets a buffer more in series. A net that was ever over the
# level takes no load. With nearer, the new driver must stand nearer to the
# load than its own. Returns the moved driver, or nothing where no net
# qualifies.
set crosstalk_seen [dict create]
proc rehang_far_load {net points nearer} {
    global max_fanout crosstalk_seen
    set far ""
    foreach point $points {
        set others [lmap other $points { expr {$other eq $point ? [continue] : $other} }]
        lassign [box_centre $others] x y
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$far eq "" || $distance > [lindex $far 0]} {
            set far [list $distance $point]
        }
    }
    lassign [lindex $far 1] x y load
    set driver [[$net getFirstOutput] getInst]
    lassign [pin_centre [$driver getFirstOutput]] own_x own_y
    set own [expr {abs($own_x - $x) + abs($own_y - $y)}]
    set depth [tree_depth $net]
    set entries [reset_tree_nets]
    set tree [lindex $entries [lsearch -index 1 -exact $entries $net] 0]
    set best ""
    foreach entry $entries {
        lassign $entry other_tree other
        if {$other_tree ne $tree} continue
        if {$other eq $net || [dict exists $crosstalk_seen [$other getName]]} continue
        if {[tree_depth $other] != $depth || [llength [input_sinks $other]] >= $max_fanout} continue
        lassign [pin_centre [$other getFirstOutput]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$nearer && $distance >= $own} continue
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other]
        }
    }
    if {$best eq ""} {
        return {}
    }
    set target [lindex $best 1]
    $net setDoNotTouch 0
    $target setDoNotTouch 0
    move_pin $load $target
    $net setDoNotTouch 1
    $target setDoNotTouch 1
    puts [format "  %s/%s moved to %s, whose driver stands %.0f um from it (its own %.0f um)" \
        [[$load getInst] getName] [[$load getMTerm] getName] [$target getName] [lindex $best 0] $own]
    set rest [lmap point $points { expr {[lindex $point 2] eq $load ? [continue] : $point} }]
    place_at $driver [box_centre $rest]
    return [list $driver]
}

proc midpoint {a b} {
    list [expr {([lindex $a 0] + [lindex $b 0]) / 2.0}] [expr {([lindex $a 1] + [lindex $b 1]) / 2.0}]
}

proc split_tree_net {net} {
    global block max_fanout reset_rule
    set driver [[$net getFirstOutput] getInst]
    set sinks [input_sinks $net]
    if {![master_is [$driver getMaster] is_buffer]} {
        set roots {}
        foreach sink $sinks {
            set root [$sink getInst]
            if {![master_is [$root getMaster] is_buffer]} {
                error "reset mux [$driver getName] drives [$root getName], not a root buffer"
            }
            place_at $root [pin_centre [$driver getFirstOutput]]
            puts "  [$root getName] moved beside [$driver getName]"
            lappend roots $root
        }
        return $roots
    }
    set input [[$driver getFirstInput] getNet]
    set points [lmap iterm $sinks { list {*}[pin_centre $iterm] $iterm }]
    if {[llength $sinks] == 1} {
        place_at $driver [lrange [lindex $points 0] 0 1]
        puts "  [$driver getName] moved beside its load"
        return $driver
    }
    # A nearer driver for the far load first, since a second buffer
    # lengthens the input net; then a second buffer where the input net has
    # room; then any driver with room.
    set moved [rehang_far_load $net $points 1]
    if {[llength $moved] > 0} {
        return $moved
    }
    if {[llength [input_sinks $input]] >= $max_fanout} {
        set moved [rehang_far_load $net $points 0]
        if {[llength $moved] == 0} {
            error "[$net getName] cannot be cut: no tree net of its depth has room for a load"
        }
        return $moved
    }
    lassign [bisect $points {1 1}] first second
    set name [$driver getName]_cut
    for {set number 2} {[$block findInst $name] ne "NULL"} {incr number} {
        set name [$driver getName]_cut$number
    }
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    # Held nets take no new pins, so both are freed for the change.
    $input setDoNotTouch 0
    $net setDoNotTouch 0
    [$clone getFirstInput] connect $input
    [$clone getFirstOutput] connect $output
    foreach point $second {
        move_pin [lindex $point 2] $output
    }
    $input setDoNotTouch 1
    $net setDoNotTouch 1
    # The second buffer stands beside the driver, so that the input net
    # keeps its length (cut_buffer_at driver). With cut_buffer_at midpoint,
    # where the input net comes from a tree buffer, it stands halfway
    # between the driver and the middle of its loads, so that the input net
    # and the new net each take part of the way; beside a mux it stays
    # beside the driver, since the mux is the weakest driver of the tree.
    global cut_buffer_at
    if {$cut_buffer_at eq "midpoint"
        && [master_is [[[$input getFirstOutput] getInst] getMaster] is_buffer]} {
        place_at $clone [midpoint [pin_centre [$driver getFirstOutput]] [box_centre $second]]
    } elseif {$cut_buffer_at in {driver midpoint}} {
        place_at $clone [pin_centre [$driver getFirstOutput]]
    } else {
        error "unknown cut_buffer_at $cut_buffer_at"
    }
    $clone setDoNotTouch 1
    $output setDoNotTouch 1
    assign_ndr -ndr $reset_rule -net [$output getName]
    if {[$output getNonDefaultRule] eq "NULL"} {
        error "[$output getName] has no routing rule"
    }
    puts [format "  cut into %d and %d loads, %s added" [llength $first] [llength $second] $name]
    return [list $driver $clone]
}

# Rounds of reading and cutting, until no tree net is over the level. The
# caller's scripts run before the cuts of a round (prepare) and after them
# (reread: legalize or route, and load the wires for the next reading).
# Returns the buffers that were added or moved.
set cut_rounds_max 6
proc cut_over_nets {label prepare reread} {
    global cut_rounds_max
    set moved {}
    for {set round 1} {1} {incr round} {
        set entries [reset_tree_nets]
        lassign [crosstalk_over $entries groups] base over
        puts "$label, reading $round: [llength $entries] tree nets, [llength $over] over the crosstalk level\
            (count with every tree net held: $base)"
        if {[llength $over] == 0} {
            return $moved
        }
        if {$round > $cut_rounds_max} {
            error "[llength $over] tree nets are over the crosstalk level after $cut_rounds_max rounds of cuts,\
                first [[lindex $over 0 1] getName]"
        }
        uplevel #0 $prepare
        foreach entry $over {
            dict set ::crosstalk_seen [[lindex $entry 1] getName] 1
        }
        foreach entry $over {
            lassign $entry tree net
            puts "  $tree reset: [tree_net_figures $net]"
            lappend moved {*}[split_tree_net $net]
        }
        uplevel #0 $reread
    }
}
