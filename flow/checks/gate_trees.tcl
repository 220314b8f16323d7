set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

# Anything that cannot be read ends the check as a failure.
proc give_up {text} {
    puts "FAIL: $text"
    exit 1
}

# Inputs
if {![info exists ::env(CHECK_DEF)] || ![file isfile $::env(CHECK_DEF)]} {
    give_up "CHECK_DEF names no file"
}
if {[info exists ::env(CHECK_SPEF_DIR)] && ![file isfile $::env(CHECK_SPEF_DIR)/slow.spef]} {
    give_up "$::env(CHECK_SPEF_DIR) holds no slow.spef"
}

# LAYOUT
if {[catch {source flow/settings.tcl} message]} {
    give_up "cannot read the settings: $message"
}
foreach file $slow_libs {
    read_liberty $file
}
if {[catch {source flow/checks/read_layout.tcl} message]} {
    give_up "cannot read $::env(CHECK_DEF): $message"
}

# Before the tree the clocks are ideal, and the gates' clock pins take the
# latencies that placement used (flow/clock_gates.tcl).
set ideal [expr {[info exists ::env(CHECK_IDEAL)] && $::env(CHECK_IDEAL)}]

set coarse_gates {u_enc_cg.u_icg u_out_cg.u_icg u_dec_cg.u_icg}
set gate_master sg13g2_slgcp_1
set fanout_max 8

proc plain {name} {
    string trim [string map {\\ ""} $name]
}

proc loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Registers and buffers below a gate. Anything else on a gated net, or a net
# over the fanout limit, fails.
proc walk {gate net depth} {
    global fanout_max sinks buffers ideal
    set net_loads [loads $net]
    if {!$ideal && [llength $net_loads] > $fanout_max} {
        fail "[plain [$gate getName]]: [$net getName] drives [llength $net_loads] pins, over $fanout_max"
    }
    foreach iterm $net_loads {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            lappend sinks($gate) [list $iterm $depth]
            continue
        }
        set cell [get_lib_cells -quiet [$master getName]]
        if {[llength $cell] == 0 || ![get_property $cell is_buffer]} {
            fail "[plain [$gate getName]]: [plain [$inst getName]] ([$master getName]) is on a gated net"
            continue
        }
        incr buffers($gate)
        walk $gate [[$inst findITerm X] getNet] [expr {$depth + 1}]
    }
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    if {[plain [$inst getName]] in $coarse_gates} continue
    lappend gates $inst
}
if {[llength $gates] == 0} {
    give_up "no clock gate below the coarse ones in $::env(CHECK_DEF)"
}

foreach gate $gates {
    set sinks($gate) {}
    set buffers($gate) 0
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        fail "[plain [$gate getName]] drives nothing"
        continue
    }
    walk $gate $net 0
}

# TIMING
read_sdc $func_sdc
if {$ideal} {
    set_gate_latencies
} else {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(CHECK_SPEF_DIR)]} {
    read_spef $::env(CHECK_SPEF_DIR)/slow.spef
    set source "extracted wires"
} else {
    set capacitance_scales {{} 1.12}
    source flow/parasitics.tcl
    estimate_parasitics -placement
    set source "wires estimated from placement"
}

proc arrival {iterm} {
    set value [get_property [sta::db_to_sta_pin $iterm] arrival_max]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        give_up "no arrival at [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
    return $value
}

proc gating_slack {gate} {
    set value [get_property [sta::db_to_sta_pin [$gate findITerm GATE]] slack_max]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        give_up "no gating check at [plain [$gate getName]]/GATE"
    }
    return $value
}

# REPORT
# One line a gate: registers, buffers, buffer levels, insertion below the
# gate, skew among its registers at the slow corner, and the setup slack of
# its enable. A gate whose registers hang on its own output has no tree,
# which sign-off fails.
puts [format "%-58s %5s %5s %6s %9s %7s %8s" gate sinks bufs levels insertion skew gating]
set total_sinks 0
set slacks {}
foreach gate $gates {
    set gate_sinks $sinks($gate)
    if {[llength $gate_sinks] == 0} {
        fail "[plain [$gate getName]] clocks no register"
        continue
    }
    set depths [lmap sink $gate_sinks { lindex $sink 1 }]
    if {!$ideal && [tcl::mathfunc::min {*}$depths] == 0} {
        fail "[plain [$gate getName]] clocks registers with no buffer between"
    }
    set start [arrival [$gate findITerm GCLK]]
    set arrivals [lmap sink $gate_sinks { arrival [lindex $sink 0] }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set slack [gating_slack $gate]
    lappend slacks $slack
    if {$slack < 0} {
        fail "[plain [$gate getName]]: the enable misses its gate by [format %.3f [expr {-$slack}]] ns"
    }
    puts [format "%-58s %5d %5d %6d %9.3f %7.3f %8.3f" [plain [$gate getName]] [llength $gate_sinks] $buffers($gate) \
        [tcl::mathfunc::max {*}$depths] [expr {$latest - $start}] [expr {$latest - $earliest}] $slack]
    incr total_sinks [llength $gate_sinks]
}
puts [format "%d gates below the coarse ones, %d registers, worst gating slack %.3f ns, %s%s" [llength $gates] \
    $total_sinks [tcl::mathfunc::min {*}$slacks] $source [expr {$ideal ? ", ideal clocks with the gates' latencies" : ""}]]

if {$failures > 0} {
    exit 1
}
if {$ideal} {
    puts "PASS: every gate's enable meets with the planned latencies"
} else {
    puts "PASS: every gated net is buffered and within the fanout limit, and every enable meets"
}
