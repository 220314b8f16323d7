source flow/settings.tcl
set input_db $::env(SPARE_DB)
set tree_built 1
source flow/corners.tcl
file mkdir $build/eco

# REGISTERS BY NAME
# A flop is named after its register, with the synthesis suffix after '$'.
# The database keeps the brackets of a name escaped.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cut [string first {$} $name]
    if {$cut > 0 && [$inst findITerm CLK] ne "NULL"} {
        dict set registers [string range $name 0 $cut-1] $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "no register $name in the spare layout"
    }
    dict get $registers $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc q_net {name} {
    pin_net [register $name] Q
}

proc port_net {name} {
    global block
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [llength [[$iterm getInst] getITerms]] > 0} {
            set output [lindex [lmap pin [[$iterm getInst] getITerms] {
                expr {[$pin isOutputSignal] ? $pin : [continue]}
            }] 0]
            return [$output getNet]
        }
    }
    error "port $name has no input buffer"
}

proc loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc data_pin {inst} {
    get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == D"
}

# TIMING BEFORE THE PATCH
# Both corners take one extraction at nominal capacitance, as in the finish
# stage, so that the two compare. The constraints are read again after the
# parasitics, since the port budgets count from the mean clock arrival.
set pslverr_flop [register u_control.u_apb_regs.apb_pslverr]
set id_flop [register u_control.u_apb_regs.apb_prdata\[0\]]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/before.spef
foreach corner $session_corners {
    read_spef -corner $corner $build/eco/before.spef
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min_max -group_path_count 1 -format end -digits 3
foreach flop [list $pslverr_flop $id_flop] {
    report_checks -path_delay max -to [data_pin $flop] -digits 3
    report_checks -path_delay min -to [data_pin $flop] -format end -digits 3
}

# PINS BEFORE THE PATCH
set spare_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set spare_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
}

# LOGIC OF A NET
# The value of a net over a few named nets, as a truth table in one integer:
# bit i is the net's value when leaf k takes bit k of i. Sequential cells,
# macros and ports end the cone, and a cone that reaches one of them outside
# the leaves gives no table. Tables stay numbers in an array and are never
# compared as text, since a table of millions of bits turned into text takes
# minutes, and each net's table is kept, since the cones reconverge.
proc pin_function {master pin} {
    global functions
    set key $master/$pin
    if {![info exists functions($key)]} {
        set functions($key) [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    }
    return $functions($key)
}

proc net_table {net leaves depth} {
    global tables
    set name [$net getName]
    if {[info exists tables($name)]} {
        return 1
    }
    if {[dict exists $leaves $name]} {
        set tables($name) [dict get $leaves $name]
        return 1
    }
    set output [driver $net]
    if {$output eq "" || $depth == 0} {
        return 0
    }
    set inst [$output getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        return 0
    }
    set function [pin_function [[$inst getMaster] getName] [[$output getMTerm] getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        if {$input eq "NULL" || ![net_table $input $leaves [expr {$depth - 1}]]} {
            return 0
        }
        set values([[$iterm getMTerm] getName]) $tables([$input getName])
    }
    set expression [string map {! ~ * & + |} $function]
    set tables($name) [expr [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$values(&)}]]
    return 1
}

# Tables are kept by net for one set of leaves and one netlist.
proc table_of {what net leaves depth} {
    global tables
    array unset tables
    if {![net_table $net $leaves $depth]} {
        error "no table for $what"
    }
    return $tables([$net getName])
}

# Each leaf's column of the table, built by doubling, since the cone of a
# flop's next state has over twenty leaves.
proc leaf_patterns {nets} {
    set rows [expr {1 << [llength $nets]}]
    set leaves [dict create]
    set bit 0
    foreach net $nets {
        set width [expr {1 << $bit}]
        set pattern [expr {((1 << $width) - 1) << $width}]
        for {set span [expr {2 * $width}]} {$span < $rows} {set span [expr {2 * $span}]} {
            set pattern [expr {$pattern | ($pattern << $span)}]
        }
        dict set leaves [$net getName] $pattern
        incr bit
    }
    return $leaves
}

# Finds the net, near the leaves, whose table is the target or its
# complement. Returns the net and 1 for the complement.
proc find_net {what leaf_nets target} {
    global tables
    array unset tables
    set leaves [leaf_patterns $leaf_nets]
    set mask [expr {(1 << (1 << [llength $leaf_nets])) - 1}]
    set front $leaf_nets
    set seen [dict create]
    set found {}
    for {set level 0} {$level < 5 && [llength $front] > 0} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
                set output [driver_of_inst $inst]
                if {$output eq "" || [dict exists $seen [$output getName]]} continue
                dict set seen [$output getName] 1
                lappend next $output
                if {![net_table $output $leaves 12]} continue
                set table [expr {$tables([$output getName]) & $mask}]
                if {$table == $target} {
                    lappend found [list $output 0]
                } elseif {($table ^ $mask) == $target} {
                    lappend found [list $output 1]
                }
            }
        }
        if {[llength $found] > 0} break
        set front $next
    }
    if {[llength $found] != 1} {
        error "$what: [llength $found] nets match"
    }
    lassign [lindex $found 0] net inverted
    puts "$what is net [$net getName][expr {$inverted ? ", inverted" : ""}]"
    return [lindex $found 0]
}

proc find_plain_net {what leaf_nets target} {
    lassign [find_net $what $leaf_nets $target] net inverted
    if {$inverted} {
        error "$what is found only inverted"
    }
    return $net
}

# The nets that end the cone of a net: ports, registers, macros and the
# given stops
proc cone_leaves {net stops} {
    if {[dict exists $stops [$net getName]]} {
        return [list $net]
    }
    set output [driver $net]
    if {$output eq ""} {
        return [list $net]
    }
    set inst [$output getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        return [list $net]
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[cone_leaves [$iterm getNet] $stops]
        }
    }
    lsort -unique $found
}

# FANOUT
# A net that already drives its limit of loads is replaced by a copy from
# the same buffer tree with a spare load, nearest to the net's driver.
proc buffered_from {net} {
    set output [driver $net]
    if {$output eq ""} {
        return $net
    }
    set inst [$output getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return $net
    }
    buffered_from [pin_net $inst A]
}

proc buffer_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend nets {*}[buffer_tree [driver_of_inst $inst]]
        }
    }
    return $nets
}

proc distance {net x y} {
    set output [driver $net]
    if {$output eq ""} {
        return 1e12
    }
    lassign [[$output getInst] getLocation] net_x net_y
    expr {abs($net_x - $x) + abs($net_y - $y)}
}

proc nearest_spare {nets x y what} {
    global max_fanout
    set best ""
    foreach net $nets {
        if {[loads $net] >= $max_fanout} continue
        if {$best eq "" || [distance $net $x $y] < [distance $best $x $y]} {
            set best $net
        }
    }
    if {$best eq ""} {
        error "no $what net with a spare load"
    }
    return $best
}

proc spare_copy {net what} {
    global max_fanout
    if {[loads $net] < $max_fanout} {
        return $net
    }
    set output [driver $net]
    lassign {0 0} x y
    if {$output ne ""} {
        lassign [[$output getInst] getLocation] x y
    }
    set copy [nearest_spare [buffer_tree [buffered_from $net]] $x $y "copy of [$net getName] for $what"]
    puts "[$net getName] is full, so $what takes [$copy getName]"
    return $copy
}

# ADDRESS DECODE
# A word above 8 is unlisted. The listed words are found as three decode
# nets of revision 2's netlist, words 0 to 3, 4 to 7 and word 8, whose NOR
# is the unlisted flag.
set address {}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    lappend address [port_net apb_paddr\[$bit\]]
}
set words_low [find_plain_net "words 0 to 3" $address 0xF]
set words_middle [find_plain_net "words 4 to 7" $address 0xF0]
set word_high [find_plain_net "word 8" $address 0x100]

# ANSWER ERROR
# The error answer of revision 2 is a core register's access while the
# core is in reset: the APB side has settled and the core is not up.
set settled [q_net u_control.u_cdc_registers.u_reset_view.apb_settle\[2\]]
set core_up [q_net u_control.u_cdc_registers.u_reset_view.u_core_up_sync.stage2]
set core_registers {1 2 3 4 6 7 8}
set error_target 0
for {set row 0} {$row < 4096} {incr row} {
    set word [expr {$row & 0x3FF}]
    if {$word in $core_registers && (($row >> 10) & 3) == 1} {
        set error_target [expr {$error_target | (1 << $row)}]
    }
}
set answer_error [find_plain_net "answer error" [concat $address [list $settled $core_up]] $error_target]

# SPARE CLUSTER
# Both gates come from one cluster, the one nearest to the nets that they
# join. A spare is free while its output is open and every input is on a
# tie net.
proc tie_net {net} {
    set output [driver $net]
    expr {$output ne "" && [string match sg13g2_tie* [[[$output getInst] getMaster] getName]]}
}

proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![tie_net $net])} {
            return 0
        }
    }
    return 1
}

proc gap {inst net} {
    lassign [$inst getLocation] x y
    set sum 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] other_x other_y
        set sum [expr {$sum + abs($other_x - $x) + abs($other_y - $y)}]
    }
    return $sum
}

set best_cluster ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_nor3$} [$inst getName] -> cluster]} continue
    set nor3 $inst
    set or2 [$block findInst spare_${cluster}_or2]
    if {$or2 eq "NULL" || ![free_spare $nor3] || ![free_spare $or2]} continue
    lassign [$nor3 getLocation] x y
    lassign [$or2 getLocation] or_x or_y
    set score [expr {[gap $nor3 $words_low] + [gap $nor3 $words_middle] + [gap $nor3 $word_high]
        + [gap $or2 $answer_error] + abs($or_x - $x) + abs($or_y - $y)}]
    if {$best_cluster eq "" || $score < $best_score} {
        set best_cluster $cluster
        set best_score $score
    }
}
if {$best_cluster eq ""} {
    error "no cluster with a free nor3 and or2"
}
set unlisted_gate [$block findInst spare_${best_cluster}_nor3]
set error_gate [$block findInst spare_${best_cluster}_or2]
puts [format "cluster %s, %.0f um of pin distance" $best_cluster [expr {$best_score / double($dbu)}]]

# Every used input leaves its tie net for the patch net.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [spare_copy $net [$inst getName]/$pin]
}

proc output_net {inst name} {
    global block
    set net [odb::dbNet_create $block $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return $net
}

# PATCH: ERROR ANSWER
# The flop's next state is the old one but for its error answer, which also
# holds for an unlisted word. Such an access is ready at once, so the load
# of the answer takes it.
set pslverr_stops [dict create]
foreach net [concat $address [list [port_net apb_psel] [q_net u_control.u_apb_regs.apb_pready]]] {
    dict set pslverr_stops [$net getName] 1
}
set check_leaves [cone_leaves [pin_net $pslverr_flop D] $pslverr_stops]
foreach net $address {
    if {$net ni $check_leaves} {
        lappend check_leaves $net
    }
}
set leaves [leaf_patterns $check_leaves]
set old_next [table_of "the next state of apb_pslverr" [pin_net $pslverr_flop D] $leaves 24]
puts "apb_pslverr's next state has [llength $check_leaves] leaves"

# The spare gates are under dont_touch, which is lifted for the rewiring
# and put back afterwards.
foreach inst [list $unlisted_gate $error_gate] {
    $inst setDoNotTouch 0
}
rewire $unlisted_gate A $words_low
rewire $unlisted_gate B $words_middle
rewire $unlisted_gate C $word_high
set unlisted [output_net $unlisted_gate eco_apb_unlisted]
set error_loads [lmap iterm [$answer_error getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
rewire $error_gate A $answer_error
rewire $error_gate B $unlisted
set new_error [output_net $error_gate eco_apb_answer_error]
foreach iterm $error_loads {
    $iterm disconnect
    $iterm connect $new_error
}
foreach inst [list $unlisted_gate $error_gate] {
    $inst setDoNotTouch 1
}

# The new next state equals the old one with the unlisted access of a
# waiting transfer added.
set new_next [table_of "the new next state of apb_pslverr" [pin_net $pslverr_flop D] $leaves 24]
lassign [lmap bit {2 3 4 5 6 7 8 9 10 11} { dict get $leaves [[port_net apb_paddr\[$bit\]] getName] }] \
    a2 a3 a4 a5 a6 a7 a8 a9 a10 a11
set listed [expr {~($a11 | $a10 | $a9 | $a8 | $a7 | $a6) & (~$a5 | ~($a4 | $a3 | $a2))}]
set waiting [expr {[dict get $leaves [[port_net apb_psel] getName]]
    & ~[dict get $leaves [[q_net u_control.u_apb_regs.apb_pready] getName]]}]
set mask [expr {(1 << (1 << [llength $check_leaves])) - 1}]
if {(($new_next ^ ($old_next | ($waiting & ~$listed))) & $mask) != 0} {
    error "the patched next state of apb_pslverr is not the old one or an unlisted access"
}
puts "apb_pslverr's next state checked over [llength $check_leaves] leaves"

# PATCH: ID
# Bit 0 of ID reads 1 again: the flop takes the net that revision 2's gate
# eco_apb_id_bit0 had cut off. The gate stays in place with its output open.
set id_gate [$block findInst eco_apb_id_bit0]
if {$id_gate eq "NULL" || [[driver [pin_net $id_flop D]] getInst] ne $id_gate} {
    error "apb_prdata\[0\] is not loaded through eco_apb_id_bit0"
}
set id_cut [pin_net $id_flop D]
set id_data [pin_net $id_gate B_N]
[$id_flop findITerm D] disconnect
[$id_flop findITerm D] connect [spare_copy $id_data [$id_flop getName]/D]

# WIRING LEVELS
# The highest routing level that a net's wiring reaches, with a via counted
# at its upper layer
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc top_level {net} {
    global shape_iterator shape
    set wire [$net getWire]
    set top 0
    if {$wire eq "NULL"} {
        return 0
    }
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}
set held_level [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]

# An open output keeps no wire. Its net goes with the wire, unless the wire
# reaches the held layers.
if {[loads $id_cut] == 0} {
    if {[top_level $id_cut] >= $held_level} {
        error "[$id_cut getName] is left open but has wiring on Via3 or above"
    }
    puts "[$id_cut getName] is left open and removed"
    odb::dbNet_destroy $id_cut
}

# PATCH COUNT
set pins_after [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_after [$net getName] [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
}
set count [dict create new_nets 0 removed_nets 0 gaining_nets 0 losing_nets 0 tie_nets 0 freed_tie_inputs 0]
set new_pins [dict create]
set lost_pins [dict create]
set used_spares [dict create]
set changed {}
dict for {name pins} $pins_after {
    set old {}
    if {[dict exists $spare_pins $name]} {
        set old [dict get $spare_pins $name]
        if {$old eq $pins} continue
    }
    lappend changed $name
    set gained [lmap pin $pins { expr {$pin in $old ? [continue] : $pin} }]
    set lost [lmap pin $old { expr {$pin in $pins ? [continue] : $pin} }]
    foreach pin $gained {
        set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
        if {[string match spare_* [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            dict set used_spares [$inst getName] 1
        }
    }
    if {![dict exists $spare_pins $name]} {
        dict incr count new_nets
        dict set new_pins $name $pins
        puts "new net $name: $pins"
        continue
    }
    if {[llength $lost] > 0} {
        dict set lost_pins $name $lost
    }
    if {[tie_net [$block findNet $name]]} {
        if {[llength $gained] > 0} {
            error "tie net $name gains $gained"
        }
        dict incr count tie_nets
        dict incr count freed_tie_inputs [llength $lost]
        puts "tie net $name frees $lost"
        continue
    }
    if {[llength $gained] > 0} {
        dict incr count gaining_nets
        dict set new_pins $name $gained
    }
    if {[llength $lost] > 0} {
        dict incr count losing_nets
    }
    puts "net $name gains {$gained} and loses {$lost}"
}
dict for {name pins} $spare_pins {
    if {![dict exists $pins_after $name]} {
        dict incr count removed_nets
        puts "removed net $name: $pins"
    }
}
dict set count spare_cells [dict size $used_spares]
puts "patch: spare cells [dict size $used_spares] ([join [dict keys $used_spares] {, }]),\
    new nets [dict get $count new_nets], nets gaining pins [dict get $count gaining_nets],\
    nets losing pins [dict get $count losing_nets], nets removed [dict get $count removed_nets],\
    tie inputs freed [dict get $count freed_tie_inputs] on [dict get $count tie_nets] tie nets"

# The figures counted before the first run. The tie nets' number follows
# the clusters' tie groups and is not fixed.
set counted {spare_cells 2 new_nets 2 removed_nets 1 gaining_nets 5 losing_nets 1 freed_tie_inputs 5}
dict for {figure value} $counted {
    if {[dict get $count $figure] != $value} {
        error "the patch has $figure [dict get $count $figure], counted $value"
    }
}

# NETS TO ROUTE
# A net whose wiring stays below Via3 is routed again whole, tie nets too:
# their Metal2 trunks run over the spare inputs, so cutting the branch to a
# freed input leaves the trunk over the pin and blocks the way in. A net
# with wiring on Via3 or above keeps it, and each new pin gets a branch from
# the nearest pin of the net, routed as a net of its own and added to the
# net's wiring afterwards. No such net loses a pin in this patch, so the
# stage stops on one rather than cut its wiring.
set whole {}
set branches {}
foreach name $changed {
    set net [$block findNet $name]
    if {[top_level $net] < $held_level} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend whole $net
        continue
    }
    if {[dict exists $lost_pins $name]} {
        error "$name loses a pin and has wiring on Via3 or above"
    }
    foreach pin [dict get $new_pins $name] {
        lappend branches $net $pin
    }
}

# FILL ON METAL1 TO METAL3
set removed_fill [dict create]
foreach fill [$block getFills] {
    set layer [$fill getTechLayer]
    if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < $held_level} {
        dict incr removed_fill [$layer getName]
        odb::dbFill_destroy $fill
    }
}
dict for {layer shapes} $removed_fill {
    puts "$shapes fill shapes removed on $layer"
}

# SAVE
write_def $build/eco/patched.def
set handle [open $build/eco/patch_nets.txt w]
foreach net $whole {
    puts $handle [$net getName]
}
close $handle

# BRANCH NETS
# In the routing copy each branch takes its new pin and the nearest old pin
# of its net. The net's own wiring stays on the old pin and is held.
set handle [open $build/eco/branches.txt w]
set number 0
foreach {net pin} $branches {
    set cut [string last / $pin]
    set new_iterm [[$block findInst [string range $pin 0 $cut-1]] findITerm [string range $pin $cut+1 end]]
    lassign [[$new_iterm getInst] getLocation] x y
    set anchor ""
    foreach iterm [$net getITerms] {
        if {$iterm eq $new_iterm} continue
        lassign [[$iterm getInst] getLocation] other_x other_y
        set gap [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$anchor eq "" || $gap < $anchor_gap} {
            set anchor $iterm
            set anchor_gap $gap
        }
    }
    set branch [odb::dbNet_create $block eco_branch_[incr number]]
    foreach iterm [list $anchor $new_iterm] {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $branch
    }
    puts $handle "[$branch getName] [$net getName]"
    puts [format "branch %s of %s from %s/%s to %s, %.1f um apart" [$branch getName] [$net getName] \
        [[$anchor getInst] getName] [[$anchor getMTerm] getName] $pin [expr {$anchor_gap / double($dbu)}]]
    lappend whole $branch
}
close $handle
write_def $build/eco/route.def
set handle [open $build/eco/route_nets.txt w]
foreach net $whole {
    puts $handle [$net getName]
}
close $handle
puts "[llength $whole] nets to route, [expr {[llength $branches] / 2}] of them branches"
