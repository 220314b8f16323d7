# REGISTER CLOCK GATES
# Every integrated clock gate but the three coarse ones of revision 3
set coarse_gates {u_enc_cg.u_icg u_out_cg.u_icg u_dec_cg.u_icg}
set gate_master sg13g2_slgcp_1
set gate_buffer sg13g2_buf_2
set gate_fanout 8

# Planned insertion below a gate, for each level of buffers at the slow corner
set gate_level_delay 0.25

proc fine_gates {} {
    global coarse_gates gate_master
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $gate_master} continue
        if {[$inst getName] in $coarse_gates} continue
        lappend gates $inst
    }
    return $gates
}

proc gated_net {gate} {
    [$gate findITerm GCLK] getNet
}

proc net_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Registers below a gate, through any buffers
proc gated_sinks {net} {
    set sinks 0
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            incr sinks
        } else {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                incr sinks [gated_sinks $output]
            }
        }
    }
    return $sinks
}

# ENABLES BEFORE THE TREE
# With ideal clocks a gate's clock pin sees the edge when its registers do,
# but once the tree stands the edge reaches the gate earlier by the insertion
# below it. The gate's clock pin gets that much negative latency, so that
# placement and repair time its enable against the edge it will see.
proc set_gate_latencies {} {
    global gate_level_delay gate_fanout
    set count 0
    foreach gate [fine_gates] {
        set sinks [gated_sinks [gated_net $gate]]
        set levels [expr {$sinks <= 1 ? 1 : int(ceil(log($sinks) / log($gate_fanout)))}]
        set latency [expr {-$levels * $gate_level_delay}]
        set_clock_latency $latency [sta_pin [$gate findITerm CLK]]
        set_clock_latency 0.0 [sta_pin [$gate findITerm GCLK]]
        incr count
    }
    puts "clock gate latency set on $count gates"
}

# BUFFERS BELOW BARE GATES
# The tree builder may leave a gated net of a few registers without a tree.
# Each such net gets buffers of at most eight loads, placed at the centre of
# their registers.
proc buffer_bare_gates {} {
    global gate_buffer gate_fanout
    set buffered 0
    foreach gate [fine_gates] {
        set net [gated_net $gate]
        set loads [net_loads $net]
        set registers [lmap iterm $loads { expr {[[[$iterm getInst] getMaster] isSequential] ? $iterm : [continue]} }]
        if {[llength $registers] == 0} continue
        set registers [lsort -command compare_x $registers]
        set groups [expr {int(ceil([llength $registers] / double($gate_fanout)))}]
        set size [expr {int(ceil([llength $registers] / double($groups)))}]
        for {set index 0} {$index < $groups} {incr index} {
            set group [lrange $registers [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
            set xs [lmap iterm $group { lindex [iterm_centre $iterm] 0 }]
            set ys [lmap iterm $group { lindex [iterm_centre $iterm] 1 }]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
            set name gate_buffer_[incr buffered]
            insert_buffer -buffer_cell $gate_buffer -load_pins [lmap iterm $group { sta_pin $iterm }] \
                -location [list $x $y] -buffer_name $name -net_name $name
        }
    }
    puts "$buffered buffers below bare clock gates"
}

proc iterm_centre {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc compare_x {first second} {
    expr {[lindex [iterm_centre $first] 0] < [lindex [iterm_centre $second] 0] ? -1 : 1}
}
