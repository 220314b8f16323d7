source flow/settings.tcl
set input_db $build/place/$top.odb
source flow/setup.tcl
if {$register_gates} {
    set_gate_latencies
}
set dbu [$block getDbUnitsPerMicron]

# RESET MUXES
# Global placement may have buffered the nets of the ports and synchronizers,
# so the mux inputs are followed back through buffers (flow/reset_nets.tcl).
source flow/reset_nets.tcl
set muxes [reset_muxes]

# LOADS
# The loads are every sink behind the mux output and the buffers that global
# placement put there. Those buffers are removed. Spare cells are no loads,
# and any behind a removed buffer goes back on the mux output.

proc collect_sinks {net} {
    global spare_pattern old_buffers old_nets spares
    set sinks {}
    if {[llength [$net getBTerms]] > 0} {
        error "reset net [$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match $spare_pattern [$inst getName]]} {
            lappend spares $iterm
            continue
        }
        if {[master_is $master is_inverter]} {
            error "reset net [$net getName] drives inverter [$inst getName]"
        }
        if {[master_is $master is_buffer]} {
            if {[$inst isDoNotTouch]} {
                error "reset net [$net getName] drives dont_touch buffer [$inst getName]"
            }
            set output [[$inst getFirstOutput] getNet]
            lappend old_buffers $inst
            lappend old_nets $output
            lappend sinks {*}[collect_sinks $output]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Placement buffers out
set loads [dict create]
foreach tree [dict keys $reset_trees] {
    set old_buffers {}
    set old_nets {}
    set spares {}
    set mux_net [[[dict get $muxes $tree] findITerm X] getNet]
    dict set loads $tree [collect_sinks $mux_net]
    foreach iterm [dict get $loads $tree] {
        $iterm disconnect
    }
    foreach inst $old_buffers {
        odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
        odb::dbNet_destroy $net
    }
    foreach iterm $spares {
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect $mux_net
        }
    }
    puts "$tree reset: mux [[dict get $muxes $tree] getName], [llength [dict get $loads $tree]] loads,\
        [llength $old_buffers] buffers of global placement removed"
}

# SHAPE
# A leaf buffer drives at most seven loads, so that a later change can hang
# one more on it within the fanout limit of 8.
set leaf_fanout 7
set reset_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set handle [open $dont_use_file]
set excluded [split [string trim [read $handle]] "\n"]
close $handle
set reset_buffers [lmap master $reset_buffers { expr {$master in $excluded ? [continue] : $master} }]

# The router's crosstalk estimate on a tree net falls with the strength of
# its driver and the input capacitance of its loads, and not with the
# spacing of its wires. On release 1.4's layout, ten tree nets were over the
# level at which repair buffers an ordinary reset net, and one was with
# every tree buffer at the strongest size, so every tree buffer takes it.
set tree_master [lindex $reset_buffers end]

# A leaf whose loads span more than this in x and y together is cut in
# halves until each part spans no more or holds one load, and the leaf
# buffer drives one buffer at the middle of each part. A long net whose
# loads are the strongest buffers read under the level, and one that ends on
# a few reset pins did not.
set leaf_span_max 300.0

# Buffers by level, counted from the leaves up
proc level_counts {load_count} {
    global leaf_fanout max_fanout
    set counts [list [expr {($load_count + $leaf_fanout - 1) / $leaf_fanout}]]
    while {[lindex $counts 0] > $max_fanout} {
        set counts [linsert $counts 0 [expr {([lindex $counts 0] + $max_fanout - 1) / $max_fanout}]]
    }
    return $counts
}

# Children of buffer index at level, as a range of indices one level down
proc children {counts level index} {
    set here [lindex $counts $level-1]
    set below [lindex $counts $level]
    list [expr {$index * $below / $here}] [expr {($index + 1) * $below / $here - 1}]
}

# Leaves under a buffer
proc leaf_count {counts level index} {
    if {$level == [llength $counts]} {
        return 1
    }
    lassign [children $counts $level $index] first last
    set total 0
    for {set child $first} {$child <= $last} {incr child} {
        incr total [leaf_count $counts [expr {$level + 1}] $child]
    }
    return $total
}

# TREES
# Each buffer stands at the middle of the box of what it drives.
proc make_buffer {tree level number input_net} {
    global block reset_buffers tree_buffers tree_nets
    set name reset_${tree}_L${level}_$number
    set master [[ord::get_db] findMaster $::tree_master]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_net]
    [$inst getFirstOutput] connect $output
    dict lappend tree_buffers $tree [list $level $inst]
    dict lappend tree_nets $tree $output
    return $inst
}

proc parts {points} {
    global leaf_span_max
    if {[llength $points] == 1 || [box_span $points] <= $leaf_span_max} {
        return [list $points]
    }
    lassign [bisect $points {1 1}] first second
    concat [parts $first] [parts $second]
}

proc build {tree counts level index points input_net} {
    global part_counts root_points
    set inst [make_buffer $tree $level [expr {$index + 1}] $input_net]
    set output [[$inst getFirstOutput] getNet]
    set groups [expr {$level == [llength $counts] ? [parts $points] : {}}]
    if {[llength $groups] > 1} {
        set centres {}
        foreach group $groups {
            dict incr part_counts $tree
            set part [make_buffer $tree [expr {$level + 1}] [dict get $part_counts $tree] $output]
            foreach point $group {
                [lindex $point 2] connect [[$part getFirstOutput] getNet]
            }
            place_at $part [box_centre $group]
            lappend centres [box_centre $group]
        }
        place_at $inst [box_centre $centres]
        return [box_centre $centres]
    }
    if {$level == [llength $counts]} {
        foreach point $points {
            [lindex $point 2] connect $output
        }
        place_at $inst [box_centre $points]
        return [box_centre $points]
    }
    lassign [children $counts $level $index] first last
    set weights {}
    for {set child $first} {$child <= $last} {incr child} {
        lappend weights [leaf_count $counts [expr {$level + 1}] $child]
    }
    set centres {}
    set child $first
    foreach group [bisect $points $weights] {
        lappend centres [build $tree $counts [expr {$level + 1}] $child $group $output]
        incr child
    }
    set point [box_centre $centres]
    if {$level == 1} {
        set pull [expr {[lindex $counts 0] > 2 ? 0.5 : 1.0}]
        lassign $point x y
        lassign [dict get $root_points $tree] root_x root_y
        set point [list [expr {$x + $pull * ($root_x - $x)}] [expr {$y + $pull * ($root_y - $y)}]]
    }
    place_at $inst $point
    return $point
}

# Both trees
# The mux drives one root buffer beside it, and the first-level buffers stand
# halfway between the root and the middle of what they drive, so that
# neither the root's net nor theirs runs the whole way. A root with only two
# loads holds a long net poorly, so two first-level buffers stand beside it.
set tree_buffers [dict create]
set tree_nets [dict create]
set part_counts [dict create]
set root_points [dict create]
foreach tree [dict keys $reset_trees] {
    set mux_output [[dict get $muxes $tree] findITerm X]
    set root [make_buffer $tree 0 1 [$mux_output getNet]]
    dict set root_points $tree [pin_centre $mux_output]
    place_at $root [dict get $root_points $tree]
    set root_net [[$root getFirstOutput] getNet]

    set points [lmap iterm [dict get $loads $tree] { list {*}[pin_centre $iterm] $iterm }]
    set counts [level_counts [llength $points]]
    set weights {}
    for {set index 0} {$index < [lindex $counts 0]} {incr index} {
        lappend weights [leaf_count $counts 1 $index]
    }
    set index 0
    foreach group [bisect $points $weights] {
        build $tree $counts 1 $index $group $root_net
        incr index
    }
}

# No buffer with a single tree buffer as its load
proc sinks {net} {
    input_sinks $net
}

dict for {tree entries} $tree_buffers {
    foreach entry $entries {
        set sinks [sinks [[[lindex $entry 1] getFirstOutput] getNet]]
        if {[llength $sinks] == 1 && [string match reset_${tree}_L* [[[lindex $sinks 0] getInst] getName]]} {
            error "[[lindex $entry 1] getName] drives a single tree buffer"
        }
    }
}

# SIZES
# The tree is held to a quarter of the slow corner's limits: the slew limit
# at every pin of a tree net and the driver's capacitance limit. The margin
# is for legalization and routing. The buffers are already the strongest, so
# only a mux over its share changes, to its strongest size.
set limit_share 0.25

proc liberty_limits {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set limits [dict create]
    if {![regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> slew]} {
        error "$file gives no default slew limit"
    }
    dict set limits slew $slew
    foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
        set start [string first $match $text]
        if {[regexp -start $start {max_capacitance\s*:\s*([0-9.eE+-]+)} $text -> capacitance]} {
            dict set limits capacitance $cell $capacitance
        }
    }
    return $limits
}
# Limits of the slow corner
set limits [liberty_limits [lindex $slow_libs 0]]
set slew_target [expr {$limit_share * [dict get $limits slew]}]

# Worst slew on a net and its load
proc net_figures {net} {
    set slew 0.0
    foreach iterm [$net getITerms] {
        set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
    list $slew [get_property [sta::db_net_to_sta $net] capacitance]
}

proc over_share {net} {
    global limits limit_share slew_target
    lassign [net_figures $net] slew capacitance
    set master [[[$net getFirstOutput] getInst] getMaster]
    expr {$slew > $slew_target
        || $capacitance > $limit_share * [dict get $limits capacitance [$master getName]]}
}

# Mux sizes
set mux_sizes {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match $mux_pattern [$master getName]] && [$master getName] ni $excluded} {
            lappend mux_sizes [list [dict get $limits capacitance [$master getName]] [$master getName]]
        }
    }
}
set strongest_mux [lindex [lsort -real -index 0 $mux_sizes] end 1]

# Muxes over their share
estimate_parasitics -placement
foreach tree [dict keys $reset_trees] {
    set mux [dict get $muxes $tree]
    if {[over_share [[$mux findITerm X] getNet]]} {
        $mux swapMaster [[ord::get_db] findMaster $strongest_mux]
    }
}

# HELD NETS AND CELLS
# Repair must neither buffer nor remove the tree, so its nets, the mux
# outputs among them, are dont_touch. Timing repair still resizes the driver
# of such a net, and took most leaf buffers down to sg13g2_buf_1, so the
# muxes and tree buffers are dont_touch too and keep the sizes chosen above.
set held_nets {}
set held_cells {}
foreach tree [dict keys $reset_trees] {
    lappend held_nets [[[dict get $muxes $tree] findITerm X] getNet]
    lappend held_nets {*}[dict get $tree_nets $tree]
    lappend held_cells [dict get $muxes $tree]
    lappend held_cells {*}[lmap entry [dict get $tree_buffers $tree] { lindex $entry 1 }]
}

# A port whose net has a dont_touch load gets no port buffer, so a mux input
# on a port's net moves behind a buffer of its own.
foreach tree [dict keys $reset_trees] {
    set mux [dict get $muxes $tree]
    foreach pin {A0 A1} {
        set iterm [$mux findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
        set name reset_${tree}_port
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $reset_buffers 0]] $name]
        [$buffer findITerm A] connect $net
        $iterm disconnect
        set output [odb::dbNet_create $block ${name}_net]
        [$buffer getFirstOutput] connect $output
        $iterm connect $output
        place_at $buffer [pin_centre $iterm]
        puts "$tree reset: [$mux getName]/$pin moved from port net [$net getName] behind $name"
    }
}
set_dont_touch [lmap net $held_nets { sta::db_net_to_sta $net }]
set_dont_touch [get_cells [lmap inst $held_cells { $inst getName }]]
foreach item [concat $held_nets $held_cells] {
    if {![$item isDoNotTouch]} {
        error "[$item getName] is not dont_touch"
    }
}

# SPACING
# Neighbours that switch beside a long tree net can throw it far enough to
# clear registers in mid-dataset. Sign-off does not model crosstalk, and
# repair leaves a dont_touch net alone, so every tree net is routed at twice
# the width and spacing of its layer.
set reset_rule reset_tree
create_ndr -name $reset_rule -width *2 -spacing *2
foreach net $held_nets {
    assign_ndr -ndr $reset_rule -net [$net getName]
    if {[$net getNonDefaultRule] eq "NULL"} {
        error "[$net getName] has no routing rule"
    }
}
puts "reset trees: [llength $held_nets] nets on rule $reset_rule, [llength $held_cells] cells held"

# LEGAL PLACES
# At stitching, with its tie cells and repair buffers added, the legalizer
# moved tree buffers out of the full channels between macros to the far side
# of a macro, up to 600 um of wire from their loads. The design is legalized
# here instead, where no tree buffer moved more than 20 um, and the tree
# buffers are locked for the later stages. So are the muxes: in release
# 1.5's low-power layout a later stage moved the APB mux 388 um from its
# root buffer, and repair would have acted on that net against crosstalk.
detailed_placement
dict for {tree entries} $tree_buffers {
    foreach entry $entries {
        [lindex $entry 1] setPlacementStatus LOCKED
    }
}
dict for {tree mux} $muxes {
    $mux setPlacementStatus LOCKED
}

# REPORTS
estimate_parasitics -placement
foreach tree [dict keys $reset_trees] {
    set counts {}
    foreach entry [dict get $tree_buffers $tree] {
        lassign $entry level
        while {[llength $counts] <= $level} {
            lappend counts 0
        }
        lset counts $level [expr {[lindex $counts $level] + 1}]
    }
    set mux [dict get $muxes $tree]
    set nets [concat [list [[$mux findITerm X] getNet]] [dict get $tree_nets $tree]]

    # Figures of every tree net
    set largest 0
    set worst_slew 0.0
    set worst_share 0.0
    set masters [dict create]
    foreach net $nets {
        set largest [expr {max($largest, [llength [sinks $net]])}]
        lassign [net_figures $net] slew capacitance
        set driver [[[$net getFirstOutput] getInst] getMaster]
        set worst_slew [expr {max($worst_slew, $slew)}]
        set worst_share [expr {max($worst_share, $capacitance / [dict get $limits capacitance [$driver getName]])}]
        if {$net ne [lindex $nets 0]} {
            dict incr masters [$driver getName]
        }
    }
    puts [format "%s reset tree: %d levels, buffers by level %s, largest fanout %d, %d loads" \
        $tree [llength $counts] [join $counts /] $largest [llength [dict get $loads $tree]]]
    puts [format "%s reset tree: worst slew %.3f ns (target %.3f), largest load %.0f%% of its driver's limit, %s" \
        $tree $worst_slew $slew_target [expr {100 * $worst_share}] \
        [join [lmap {master count} $masters { string cat "$count $master" }] ", "]]

    if {$worst_slew > [dict get $limits slew] || $worst_share > 1.0} {
        error "the $tree reset tree is over the slow corner's limits"
    }
}
report_worst_slack -max -digits 3
report_tns -digits 3

# SAVE
write_db $build/resets/$top.odb
write_def $build/resets/$top.def
