source flow/settings.tcl
set input_db $build/$stitch_from/$top.odb
source flow/setup.tcl
if {$register_gates} {
    set_gate_latencies
}
source flow/scan_cells.tcl

# CLOCK DOMAINS
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
}

# ORDER BY LOCATION
# Flops are taken in bands across the core, alternately left to right and
# right to left, so that each chain stays within one part of the core.
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band * $dbu)}]
proc serpentine {flops} {
    global band
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $flop]
    }
    lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $entry 2 }
}

# CUT INTO CHAINS
set chains [dict create]
foreach {port numbers} [list clk $core_chains pclk $apb_chains] {
    set flops [serpentine [dict get $domains $port]]
    set count [llength $numbers]
    set total [llength $flops]
    foreach number $numbers index [lsearch -all $numbers *] {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set chain [lrange $flops $first $last]

        # A chain must not end on the first stage of a synchronizer.
        set end [expr {[llength $chain] - 1}]
        while {$end > 0 && [string match $sync_first_stage [[lindex $chain $end] getName]]} {
            incr end -1
        }
        set chain [concat [lrange $chain 0 $end-1] [lrange $chain $end+1 end] [list [lindex $chain $end]]]
        dict set chains $number $chain
    }
}

# STITCH
set created 0
dict for {number chain} $chains {
    set net [[$block findBTerm $scan_port_in\[$number\]] getNet]
    foreach flop $chain {
        [$flop findITerm SCD] connect $net
        set output [$flop findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain${number}_[incr created]]
            $output connect $net
        }
    }

    # The scan output's buffer or tie cell now takes the last flop.
    set port [$block findBTerm $scan_port_out\[$number\]]
    set old_net [$port getNet]
    foreach driver [$old_net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inputs [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $inputs] == 1} {
            [lindex $inputs 0] connect $net
        } else {
            $port disconnect
            $port connect $net
        }
    }
    puts "scan chain $number: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match *tie* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

# ENABLE TREE AND FANOUT
repair_design -case_ports
global_placement -incremental -density $place_density
detailed_placement
check_placement

# EARLY SETUP REPAIR
# On a level that asks for it, setup is repaired here as well as at the
# clock tree stage, with the logic kept as it is. A repair that rebuilt
# logic here (709 cones) left the equivalence proof of this stage
# undecided after 500 s.
if {$stitch_setup_repair} {
    estimate_parasitics -placement
    repair_timing -setup -skip_pin_swap -few_cells
    detailed_placement
    check_placement
}

# REPORTS
estimate_parasitics -placement
check_setup -unconstrained_endpoints -verbose
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -digits 3

# Worst endpoint of each unit
set units {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [string first . [$inst getName]] > 0} {
        lappend units [lindex [split [$inst getName] .] 0]
    }
}
foreach unit [lsort -unique $units] {
    puts "unit $unit"
    report_checks -path_delay max -to [get_pins $unit.*/D] -format end
}

# SAVE
write_db $build/stitch/$top.odb
write_def $build/stitch/$top.def
write_verilog $build/stitch/$top.v
