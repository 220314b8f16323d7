# RESET TREE NETS AND CROSSTALK
# Every net from a reset mux output through the tree buffers is read alone
# on the layout's extracted wires by repair's own crosstalk estimate
# (flow/reset_nets.tcl): with every tree net held, the net is freed in a
# trial, slew and load repair runs, and the trial is taken back. The check
# fails on any tree net that repair would act on, and on anything it cannot
# read. Inputs: CHECK_DB (the routed database) and CHECK_SPEF_DIR (its
# extracted wires, one SPEF a corner), in a session of the level (LEVEL_SETTINGS).
proc give_up {text} {
    puts "FAIL: $text"
    exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    give_up "CHECK_DB names no file"
}
if {![info exists ::env(CHECK_SPEF_DIR)]} {
    give_up "CHECK_SPEF_DIR is not set"
}
if {[catch {source flow/settings.tcl} message]} {
    give_up "cannot read the settings: $message"
}
set input_db $::env(CHECK_DB)
set tree_built 1
if {[catch {source flow/corners.tcl} message]} {
    give_up "cannot read $input_db: $message"
}
foreach corner $session_corners {
    if {![file isfile $::env(CHECK_SPEF_DIR)/$corner.spef]} {
        give_up "$::env(CHECK_SPEF_DIR) holds no $corner.spef"
    }
}
unset_case_analysis [get_ports $scan_enable]
read_extracted_parasitics $::env(CHECK_SPEF_DIR) $session_corners $func_sdc
unset_case_analysis [get_ports $scan_enable]

if {[catch {source flow/reset_nets.tcl} message]} {
    give_up "cannot read the shared reset procedures: $message"
}
if {[catch {reset_tree_nets} entries]} {
    give_up "cannot find the reset trees: $entries"
}
set rule reset_tree

# Figures of each tree net: tree, driver, its size, loads, routed length,
# routing rule
proc figures {tree net} {
    global dbu
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        give_up "[$net getName] has no wiring"
    }
    set driver [[$net getFirstOutput] getInst]
    set ndr [$net getNonDefaultRule]
    format "%-4s %-28s %-16s %3d %8.1f %s" $tree [$net getName] [[$driver getMaster] getName] \
        [llength [input_sinks $net]] [expr {[$wire getLength] / double($dbu)}] \
        [expr {$ndr eq "NULL" ? "-" : [$ndr getName]}]
}

if {[catch {crosstalk_over $entries} result]} {
    give_up "cannot read the crosstalk estimate: $result"
}
lassign $result base over
set over_names [dict create]
foreach item $over {
    dict set over_names [[lindex $item 1] getName] [lindex $item 2]
}

puts "tree net                          driver         loads   length rule verdict"
set failures 0
foreach entry $entries {
    lassign $entry tree net
    set verdict under
    if {[dict exists $over_names [$net getName]]} {
        set verdict over
        incr failures
    }
    puts "[figures $tree $net] $verdict"
}
puts "reset tree nets: [llength $entries] read, [dict size $over_names] over the level at which\
    repair acts against crosstalk (count with every tree net held: $base)"
foreach item $over {
    puts "FAIL: [[lindex $item 1] getName] is over the crosstalk repair level"
}
if {$failures > 0} {
    exit 1
}
puts "PASS: every reset tree net is under the crosstalk repair level"
