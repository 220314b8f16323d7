source flow/settings.tcl
set input_db $build/stitch/$top.odb
source flow/corners.tcl

# Shift paths are timed with the functional clocks, so that hold repair sees
# the chains. Sign-off holds scan_en at 0 or 1 in its own modes.
unset_case_analysis [get_ports $scan_enable]

# PORT BUFFERS
buffer_ports -inputs -outputs
detailed_placement

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros their own tree, balanced with the
# registers. They are taken off the clock net here and hung on an early branch
# once the register tree stands.
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq $clock_net} {
            $iterm disconnect
            lappend sram_clock_pins $iterm
        }
    }
}
puts "[llength $sram_clock_pins] SRAM clock pins taken off the tree"

# REGISTER TREE
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew \
    -buf_list $cts_buffers {*}$cts_trunk_options
if {$register_gates} {
    buffer_bare_gates
}

# SRAM BRANCH
# The macros' clock pins are clocked about 1 ns ahead of the registers, which
# their hold needs at the slow corner without delay cells. A root buffer on the
# clock port drives one buffer in each pair channel and one for the south row,
# and each of these drives its macros' clock pins directly.
proc place_buffer {name master_name x y net} {
    global block dbu
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

proc pin_centre {iterm} {
    global dbu
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set sram_clock_buffer sg13g2_buf_16
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMax] / double($dbu) + 10.0}]
set root_net [place_buffer sram_clock_root $sram_clock_buffer $port_x $port_y $clock_net]

# The upper pair channels lie about 1,500 um of wire from the clock port, which
# leaves them only 0.8 ns ahead. One buffer at the root of the register tree
# takes the offset to about 0.9 ns there.
set register_roots [lmap iterm [$clock_net getITerms] {
    expr {[[$iterm getInst] getName] ne "sram_clock_root" && [$iterm isInputSignal] ? $iterm : [continue]}
}]
insert_buffer -buffer_cell $sram_clock_buffer \
    -load_pins [lmap iterm $register_roots { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
    -location [list $port_x $port_y] -buffer_name clock_register_root -net_name clock_register_root

set sram_groups [list \
    west_upper [lrange $west_column 0 1] west_lower [lrange $west_column 2 3] \
    east_upper [lrange $east_column 0 1] east_lower [lrange $east_column 2 3] \
    south [list $west_fifo $east_fifo]]
foreach {side group} $sram_groups {
    set pins {}
    foreach iterm $sram_clock_pins {
        if {[lindex [split [[$iterm getInst] getName] .] 0] in $group} {
            lappend pins $iterm
        }
    }
    set xs [lmap iterm $pins { lindex [pin_centre $iterm] 0 }]
    set ys [lmap iterm $pins { lindex [pin_centre $iterm] 1 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set trunk_net [place_buffer sram_clock_$side $sram_clock_buffer $x $y $root_net]
    foreach iterm $pins {
        $iterm connect $trunk_net
    }
}
detailed_placement
set_dont_touch [get_cells {sram_clock_* clock_register_root*}]
set_dont_touch [get_nets {sram_clock_* clock_register_root*}]

# TIMING WITH THE TREE
# The SDC is read after the estimate, since the port budgets take the mean
# clock arrival when it is read.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $func_sdc
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]
source flow/sram_clock_offset.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
# Hold is repaired to 0.1 ns because the SRAM inputs ask the most hold and
# their check moves with the slew at the pin once the wires are extracted.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3 -scenes slow
report_checks -path_delay min -digits 3 -scenes slow
report_checks -path_delay min -digits 3 -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SAVE
write_db $build/cts/$top.odb
write_def $build/cts/$top.def
