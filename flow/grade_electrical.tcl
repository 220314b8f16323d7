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

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SAVE
write_db $build/electrical/$top.odb
write_def $build/electrical/$top.def
