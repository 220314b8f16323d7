source flow/settings.tcl
set input_db $build/eco/$top.odb
set tree_built 1
source flow/corners.tcl
unset_case_analysis [get_ports $scan_enable]

# LIMITS ON EXTRACTED WIRES
# Routing can take a net far round a macro column, past the load that the
# repair at global routing saw. The slew, capacitance and fanout misses left
# on the extracted wires of the ECO stage are repaired here, with the
# margins of the routing stage, and only the nets whose pins changed are
# routed again.
read_extracted_parasitics $build/eco/parasitics $session_corners $func_sdc
unset_case_analysis [get_ports $scan_enable]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Every cell's master, place and the nets on its pins
proc snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]]
    }
    return $cells
}

# Nets touched since a snapshot: every net of a cell that is new, moved or
# resized, every net of a removed cell, and both nets of a pin that moved
# to another net
proc touched_since {before} {
    global block
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location nets_before
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
                set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]
                foreach was $nets_before now $nets {
                    if {$was eq $now} continue
                    foreach net_name [list $was $now] {
                        if {$net_name ne "" && [$block findNet $net_name] ne "NULL"} {
                            dict set touched $net_name 1
                        }
                    }
                }
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name entry} $before {
        if {[$block findInst $name] ne "NULL"} continue
        foreach net_name [lindex $entry 2] {
            if {$net_name ne "" && [$block findNet $net_name] ne "NULL"} {
                dict set touched $net_name 1
            }
        }
    }
    dict keys $touched
}

# The touched nets lose their wires and are routed again.
proc route_touched {touched drc_report} {
    global block
    foreach name $touched {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    if {[llength $touched] > 0} {
        detailed_route -output_drc $drc_report -verbose 1
    }
}

# RESET TREE NETS AND CROSSTALK
# Timing repair moves registers after the reset stage, so a tree net can
# reach this stage long for its loads. The tree nets are read on the
# extracted wires, and one that repair would act on against crosstalk is cut
# (flow/reset_nets.tcl). Each round of cuts is legalized, routed and
# extracted in this session before the next reading; the repair below then
# takes that extraction.
source flow/reset_nets.tcl
set reset_rule reset_tree
set extraction_rules $platform/rcx_patterns.rules
set moved_tree_cells [cut_over_nets "electrical stage" {
    set ::cut_before [snapshot]
    global_route -start_incremental
} {
    detailed_placement
    lock_tree_cells
    set touched [touched_since $::cut_before]
    puts "[llength $touched] nets touched by the cuts"
    route_touched $touched $build/electrical/drc_reset.rpt
    extract_in_session $extraction_rules
}]

# RESET PORT BUFFERS
# Setup repair at the clock tree stage can take out the buffer that
# stitching put on a reset port's net, while buffer_ports there skips a
# port whose net has a dont_touch load (the reset mux's port buffer). The
# synchronizer then hangs on the port net, so such a port gets a buffer
# here in front of all its loads, where no later repair runs.
set placed_before [snapshot]
global_route -start_incremental
set port_buffer_master sg13g2_buf_2
foreach {tree ends} $reset_trees {
    set bterm [$block findBTerm [dict get $ends port]]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [master_is [[[lindex $loads 0] getInst] getMaster] is_buffer]} continue
    set name reset_${tree}_input
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer getFirstOutput] connect $output
    set box [$bterm getBBox]
    place_at $buffer [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    puts "$tree reset: [llength $loads] loads of [dict get $ends port] moved behind $name"
}

# REPAIR
repair_design -cap_margin 15 -slew_margin 15
detailed_placement
check_placement
set touched [touched_since $placed_before]
puts "[llength $touched] nets touched by the repair"
route_touched $touched $build/electrical/drc.rpt
check_antennas
check_wiring

# CLOCK ARRIVAL AT THE PORT REGISTERS
# A level that names arrival_repair_clocks reads, on this stage's extracted
# wires, the late arrival at the slow corner at every register that a
# stream or APB port of such a clock reaches or that drives one, and takes
# each clock leaf buffer that drives one within arrival_margin of the
# clock's goal one size up, once, and reads the arrival again. On revision
# 5's compact layout a second round took three leaves on to sg13g2_buf_16
# and made the latest arrival 20 ps later, since their inputs loaded the
# branch buffer above them. The clock arrival check reads the final layout
# (flow/checks/clock_arrival.tcl).
# A level sets clock_arrival_goals (clock and ns), arrival_repair_clocks and
# arrival_margin, the amount by which this stage's reading may fall short of
# the final layout's.
if {![info exists arrival_repair_clocks]} {
    set arrival_repair_clocks {}
}
set arrival_interfaces {clk {host_* rdbk_* comp_*} pclk {apb_*}}
set arrival_upsize {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

proc port_register_clock_pins {clock patterns} {
    global sram_masters
    set clock_pins [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $sram_masters} continue
        dict set clock_pins [get_full_name $cell] $pin
    }
    set registers [dict create]
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $clock_pins $name]} {
                dict set registers $name [dict get $clock_pins $name]
            }
        }
    }
    if {[dict size $registers] == 0} {
        error "no port register of $clock found"
    }
    return $registers
}

proc slow_late_arrival {pin clock} {
    with_output_to_variable report [list report_arrival -scene slow -digits 4 $pin]
    if {[scan [lindex [split $report \n] 0] "($clock ^) r %f:%f" early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return $late
}

if {[llength $arrival_repair_clocks] > 0} {
    for {set round 1} {1} {incr round} {
        extract_in_session $extraction_rules
        set leaves [dict create]
        foreach clock $arrival_repair_clocks {
            set goal [dict get $clock_arrival_goals $clock]
            set latest 0.0
            set near 0
            dict for {name pin} [port_register_clock_pins $clock [dict get $arrival_interfaces $clock]] {
                set late [slow_late_arrival $pin $clock]
                set latest [expr {max($latest, $late)}]
                if {$late <= $goal - $arrival_margin} continue
                incr near
                set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
                set master [get_property $driver ref_name]
                if {[dict exists $arrival_upsize $master]} {
                    dict set leaves [get_full_name $driver] [dict get $arrival_upsize $master]
                }
            }
            puts [format "clock arrival, reading %d: %s latest %.3f ns at the port registers (goal %.3f ns), %d within %.3f ns of it" \
                $round $clock $latest $goal $near $arrival_margin]
        }
        if {[dict size $leaves] == 0 || $round > 1} {
            break
        }
        set arrival_before [snapshot]
        global_route -start_incremental
        dict for {leaf master} $leaves {
            puts "  $leaf [get_property [get_cells $leaf] ref_name] -> $master"
            replace_cell $leaf $master
        }
        detailed_placement
        check_placement
        route_touched [touched_since $arrival_before] $build/electrical/drc_arrival.rpt
    }
}

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SAVE
write_db $build/electrical/$top.odb
write_def $build/electrical/$top.def
