source flow/settings.tcl
set input_db $::env(RELEASE_DB)
set tree_built 1
source flow/corners.tcl
source flow/scan_cells.tcl
unset_case_analysis [get_ports $scan_enable]
set db [ord::get_db]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# RELEASED CELLS
# Every cell of the release keeps its place. They are locked while the new
# cells are legalized and get their status back afterwards.
set released_status [dict create]
foreach inst [$block getInsts] {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
}
set released_nets [dict create]
foreach net [$block getNets] {
    dict set released_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
}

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

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "no register $name in the released database"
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

# NEW CELLS AND NETS
set added {}
set added_nets {}
proc add_cell {master name} {
    global db block added
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $block $found $name]
    lappend added $inst
    return $inst
}

proc add_net {name} {
    global block added_nets
    set net [odb::dbNet_create $block $name]
    lappend added_nets $net
    return $net
}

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

# Connects a new cell's inputs to nets, and its output to a new net.
# Every net that gains a load keeps within the fanout limit.
proc gate {master name inputs} {
    set inst [add_cell $master $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect [spare_copy $net $name/$pin]
    }
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [add_net ${name}_out]
    $output connect $net
    return $net
}

# A new gate at the driver of a net takes the net's loads, but for scan
# inputs, so that the scan chains keep their path.
proc insert_at {net master name pin inputs} {
    set new [gate $master $name $inputs]
    set inst [[driver $new] getInst]
    [$inst findITerm $pin] connect $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        $iterm disconnect
        $iterm connect $new
    }
    return $new
}

# LOGIC OF A NET
# The value of a net over a few named nets, as a truth table in one integer:
# bit i is the net's value when leaf k takes bit k of i. Sequential cells,
# macros and ports end the cone, and a cone that reaches one of them outside
# the leaves gives no table.
proc pin_function {master pin} {
    global functions
    set key $master/$pin
    if {![info exists functions($key)]} {
        set functions($key) [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    }
    return $functions($key)
}

proc net_table {net leaves depth} {
    if {[dict exists $leaves [$net getName]]} {
        return [dict get $leaves [$net getName]]
    }
    set output [driver $net]
    if {$output eq "" || $depth == 0} {
        return ""
    }
    set inst [$output getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        return ""
    }
    set function [pin_function [[$inst getMaster] getName] [[$output getMTerm] getName]]
    set values [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        if {$input eq "NULL"} {
            return ""
        }
        set value [net_table $input $leaves [expr {$depth - 1}]]
        if {$value eq ""} {
            return ""
        }
        dict set values [[$iterm getMTerm] getName] $value
    }
    set expression [string map {! ~ * & + |} $function]
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $values &]}]
    expr [subst $expression]
}

proc leaf_patterns {nets} {
    set count [llength $nets]
    set rows [expr {1 << $count}]
    set leaves [dict create]
    foreach net $nets bit [lsearch -all $nets *] {
        set pattern 0
        for {set row 0} {$row < $rows} {incr row} {
            if {($row >> $bit) & 1} {
                set pattern [expr {$pattern | (1 << $row)}]
            }
        }
        dict set leaves [$net getName] $pattern
    }
    return $leaves
}

# Finds the net, near the leaves, whose table is the target or its
# complement. Returns the net and 1 for the complement.
proc find_net {what leaf_nets target} {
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
                set table [net_table $output $leaves 8]
                if {$table eq ""} continue
                set table [expr {$table & $mask}]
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

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

# BIT SLICES
# A new register bit copies the next-state logic of a bit of the same
# register: every gate whose cone reaches a substituted register is copied,
# and every other net is shared.
proc depends {net substitutions depth} {
    if {[dict exists $substitutions [$net getName]]} {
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
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [depends [$iterm getNet] $substitutions [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

proc copy_cone {net substitutions prefix} {
    if {[dict exists $substitutions [$net getName]]} {
        return [dict get $substitutions [$net getName]]
    }
    if {![depends $net $substitutions 8]} {
        return $net
    }
    set inst [[driver $net] getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName] [copy_cone [$iterm getNet] $substitutions $prefix]
        }
    }
    global copies
    gate [[$inst getMaster] getName] ${prefix}_[incr copies($prefix)] $inputs
}

# CLOCK, RESET AND SCAN OF A NEW FLOP
# The root of a clock, reset or scan enable net is the first cell behind it
# that is neither a buffer nor an inverter, with the inverters counted. Tie
# cells of one kind count as one root.
proc clock_root {net} {
    set output [driver $net]
    if {$output eq ""} {
        return [$net getName]
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {[string match *buf* $master]} {
        return [clock_root [pin_net $inst A]]
    }
    if {[string match sg13g2_inv_* $master]} {
        return "not [clock_root [pin_net $inst A]]"
    }
    if {[string match *tie* $master]} {
        return $master
    }
    return [$inst getName]
}

proc distance {net x y} {
    set output [driver $net]
    if {$output eq ""} {
        return 1e12
    }
    lassign [[$output getInst] getLocation] net_x net_y
    expr {abs($net_x - $x) + abs($net_y - $y)}
}

# The nearest net of a kind with a spare load.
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

# Nets that drive the same pin of flops of the same clock root, or of the
# same reset or scan enable source.
proc sibling_nets {pin net} {
    global block
    set root [clock_root $net]
    set nets {}
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
        set candidate [$iterm getNet]
        if {$candidate eq "NULL"} continue
        lappend nets $candidate
    }
    set nets [lsort -unique $nets]
    lmap candidate $nets { expr {[clock_root $candidate] eq $root ? $candidate : [continue]} }
}


# A new flop takes the reference flop's master, clock root, reset source and
# scan enable, on nets with a spare load near the reference.
set new_flops {}
proc flop {name suffix reference} {
    global new_flops
    set inst [add_cell [[$reference getMaster] getName] [escaped $name]\$$suffix]
    lassign [$reference getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach pin {CLK RESET_B SCE} {
        set net [nearest_spare [sibling_nets $pin [pin_net $reference $pin]] $x $y "$pin of $name"]
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm Q] connect [add_net [escaped $name]]
    lappend new_flops $inst
    return $inst
}

proc connect_d {inst net} {
    [$inst findITerm D] connect $net
}

# A new flop goes into the scan chain just ahead of the nearest flop of its
# clock port, so that a chain never changes clock.
proc stitch {inst} {
    global block
    set port [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set best ""
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other findITerm SCD] eq "NULL"} continue
        if {[[$other findITerm SCD] getNet] eq "NULL"} continue
        if {[clock_port [$other findITerm CLK]] ne $port} continue
        lassign [$other getLocation] other_x other_y
        set gap [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $other
            set best_gap $gap
        }
    }
    set scan_net [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    [$best findITerm SCD] connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $scan_net
    puts "[$inst getName] ($port) goes ahead of [$best getName] in its scan chain"
}

# PATCH: READBACK KEEP
# keep_bad is loaded in every cycle with a taken beat that misses a byte. It
# sits with the readback port registers at the south edge.
set keep_buffer [[[lindex [[[$block findBTerm rdbk_tlast] getNet] getITerms] 0] getInst] getMaster]
set keep_bits {}
foreach bit {0 1 2 3} {
    set port [$block findBTerm rdbk_tkeep\[$bit\]]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [add_net rdbk_tkeep\[$bit\]]
        $port connect $net
    }
    lappend keep_bits [gate [$keep_buffer getName] eco_keep_input$bit [list A $net]]
}
set ready_flop [register u_rebuild.u_fifo.rdbk_tready]
set keep_flop [flop {u_rebuild.u_fifo.keep_bad} _DFF_PP0_ $ready_flop]
set keep_bad [pin_net $keep_flop Q]
set keep_low [gate sg13g2_nand2_1 eco_keep_low [list A [lindex $keep_bits 0] B [lindex $keep_bits 1]]]
set keep_high [gate sg13g2_nand2_1 eco_keep_high [list A [lindex $keep_bits 2] B [lindex $keep_bits 3]]]
set keep_short [gate sg13g2_or2_1 eco_keep_short [list A $keep_low B $keep_high]]
connect_d $keep_flop [gate sg13g2_and3_1 eco_keep_next \
    [list A [port_net rdbk_tvalid] B [pin_net $ready_flop Q] C $keep_short]]

# PATCH: DECODER STOP
# The decoder's error net has no name after synthesis, since it is folded
# into the position checks. The abort net enters the same stop path with the
# same effect on every decoder register but rb_err, so KEEP joins it there
# with one gate, and rb_err[5] is set beside it.
set active [q_net u_rebuild.rb_active]
set abort [q_net u_control.u_core_ctrl.rb_abort]
set keep_active [gate sg13g2_and2_1 eco_keep_active [list A $active B $keep_bad]]
insert_at $abort sg13g2_or2_1 eco_abort_or_keep A [list B $keep_active]

# rb_err[5] holds through a flush, clears at a start and collects KEEP
set rb_err5_flop [flop {u_rebuild.rb_err[5]} _DFF_PP0_ [register u_rebuild.rb_err\[0\]]]
set rb_err5 [pin_net $rb_err5_flop Q]
set rb_err5_set [gate sg13g2_or2_1 eco_rb_err5_set [list A $rb_err5 B $keep_active]]
set rb_err5_start [gate sg13g2_nor2b_1 eco_rb_err5_start \
    [list A [q_net u_control.u_core_ctrl.rb_start] B_N $rb_err5_set]]
connect_d $rb_err5_flop [gate sg13g2_mux2_1 eco_rb_err5_next \
    [list A0 $rb_err5_start A1 $rb_err5 S [q_net u_control.u_core_ctrl.rb_flush]]]

# PATCH: CORE ERROR EVENT
set seen5_flop [flop {u_control.u_core_ctrl.rb_err_seen[5]} _DFF_PP0_ [register u_control.u_core_ctrl.rb_err_seen\[0\]]]
connect_d $seen5_flop $rb_err5
set seen5 [pin_net $seen5_flop Q]
set error_new5 [gate sg13g2_nor2b_1 eco_error_new5 [list A $seen5 B_N $rb_err5]]

set event_leaves {}
foreach register {u_rebuild.rb_err u_control.u_core_ctrl.rb_err_seen} {
    foreach bit {0 1 2 3 4} {
        lappend event_leaves [q_net $register\[$bit\]]
    }
}
set event_target 0
for {set row 0} {$row < 1024} {incr row} {
    if {($row & ~($row >> 5) & 0x1F) != 0} {
        set event_target [expr {$event_target | (1 << $row)}]
    }
}
lassign [find_net "error event" $event_leaves $event_target] event event_inverted
if {$event_inverted} {
    insert_at $event sg13g2_nor2b_1 eco_error_event B_N [list A $error_new5]
} else {
    insert_at $event sg13g2_or2_1 eco_error_event A [list B $error_new5]
}

# ERROR[5], a copy of ERROR[0]'s next-state logic
set error0_flop [register u_control.u_core_ctrl.error\[0\]]
set error5_flop [flop {u_control.u_core_ctrl.error[5]} _DFF_PP0_ $error0_flop]
set error5 [pin_net $error5_flop Q]
set substitutions [dict create \
    [[pin_net $error0_flop Q] getName] $error5 \
    [[q_net u_control.u_cdc_registers.u_write_link.request_data\[0\]] getName] \
        [q_net u_control.u_cdc_registers.u_write_link.request_data\[5\]] \
    [[q_net u_control.u_core_ctrl.rb_err_seen\[0\]] getName] $seen5 \
    [[q_net u_rebuild.rb_err\[0\]] getName] $rb_err5]
connect_d $error5_flop [copy_cone [pin_net $error0_flop D] $substitutions eco_error5]

# STATUS.ERROR
set error_leaves [lmap bit {0 1 2 3 4} { q_net u_control.u_core_ctrl.error\[$bit\] }]
lassign [find_net "status error" $error_leaves [expr {0xFFFFFFFE}]] any_error any_inverted
if {$any_inverted} {
    insert_at $any_error sg13g2_nor2b_1 eco_status_error B_N [list A $error5]
} else {
    insert_at $any_error sg13g2_or2_1 eco_status_error A [list B $error5]
}

# PATCH: REGISTER SNAPSHOT
# Bit 104 sits above every field and copies the logic of ERROR[4] at bit 43.
set write43 [register u_control.u_cdc_registers.write_response\[43\]]
set refresh43 [register u_control.u_cdc_registers.refresh_response\[43\]]
set snapshot43 [register u_control.u_cdc_registers.snapshot\[43\]]
set write104 [flop {u_control.u_cdc_registers.write_response[104]} _DFFE_PP_ $write43]
set refresh104 [flop {u_control.u_cdc_registers.refresh_response[104]} _DFFE_PP_ $refresh43]
set snapshot104 [flop {u_control.u_cdc_registers.snapshot[104]} _DFFE_PP_ $snapshot43]
set error4 [[q_net u_control.u_core_ctrl.error\[4\]] getName]
connect_d $write104 [copy_cone [pin_net $write43 D] [dict create \
    [[pin_net $write43 Q] getName] [pin_net $write104 Q] $error4 $error5] eco_write104]
connect_d $refresh104 [copy_cone [pin_net $refresh43 D] [dict create \
    [[pin_net $refresh43 Q] getName] [pin_net $refresh104 Q] $error4 $error5] eco_refresh104]
connect_d $snapshot104 [copy_cone [pin_net $snapshot43 D] [dict create \
    [[pin_net $snapshot43 Q] getName] [pin_net $snapshot104 Q] \
    [[pin_net $write43 Q] getName] [pin_net $write104 Q] \
    [[pin_net $refresh43 Q] getName] [pin_net $refresh104 Q]] eco_snapshot104]

# PATCH: APB READ DATA
# A read of ID (word 0) loads 0x48524502, and a settled read of ERROR
# (word 4) with the core up and a valid snapshot loads snapshot[104] into
# bit 5. Both take effect in the cycles in which apb_prdata is loaded.
set address {}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    dict set address $bit [port_net apb_paddr\[$bit\]]
}
set word_high [gate sg13g2_nor3_1 eco_apb_word_high [list A [dict get $address 11] B [dict get $address 10] C [dict get $address 9]]]
set word_middle [gate sg13g2_nor3_1 eco_apb_word_middle [list A [dict get $address 8] B [dict get $address 7] C [dict get $address 6]]]
set word_low [gate sg13g2_nor3_1 eco_apb_word_low [list A [dict get $address 5] B [dict get $address 3] C [dict get $address 2]]]
set word_base [gate sg13g2_and3_1 eco_apb_word_base [list A $word_high B $word_middle C $word_low]]
set waiting [gate sg13g2_nor2b_1 eco_apb_waiting [list A [q_net u_control.u_apb_regs.apb_pready] B_N [port_net apb_psel]]]
set word_waiting [gate sg13g2_and2_1 eco_apb_word_waiting [list A $word_base B $waiting]]
set load_id [gate sg13g2_nor2b_1 eco_apb_load_id [list A [dict get $address 4] B_N $word_waiting]]
set core_ready [gate sg13g2_and3_1 eco_apb_core_ready [list A [dict get $address 4] \
    B [q_net u_control.u_cdc_registers.u_reset_view.apb_settle\[2\]] \
    C [q_net u_control.u_cdc_registers.u_reset_view.u_core_up_sync.stage2]]]
set read_valid [gate sg13g2_nor2b_1 eco_apb_read_valid [list A [port_net apb_pwrite] \
    B_N [q_net u_control.u_cdc_registers.snapshot_valid]]]
set load_error [gate sg13g2_and3_1 eco_apb_load_error [list A $word_waiting B $core_ready C $read_valid]]

proc read_bit {bit master name extra} {
    set data [register u_control.u_apb_regs.apb_prdata\[$bit\]]
    set old [pin_net $data D]
    set new [gate $master $name [concat $extra [list $old]]]
    [$data findITerm D] disconnect
    [$data findITerm D] connect $new
}
read_bit 0 sg13g2_nor2b_1 eco_apb_id_bit0 [list A $load_id B_N]
read_bit 1 sg13g2_or2_1 eco_apb_id_bit1 [list A $load_id B]
read_bit 5 sg13g2_a21o_1 eco_apb_error_bit5 [list A1 $load_error A2 [pin_net $snapshot104 Q] B1]

# SCAN
foreach inst $new_flops {
    stitch $inst
}

# PATCH COUNT
set gate_count [expr {[llength $added] - [llength $new_flops]}]
puts "patch: [llength $new_flops] flops, $gate_count gates, [llength $added_nets] nets"

# PLACEMENT
# New cells start at the middle of the cells they connect to and are
# legalized into free sites with every released cell locked.
foreach inst $added {
    if {[$inst getPlacementStatus] eq "PLACED"} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} {
        error "[$inst getName] connects to no placed cell"
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[dict exists $released_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
global_connect
detailed_placement
check_placement
dict for {name status} $released_status {
    [$block findInst $name] setPlacementStatus $status
}

# SCAN CHAINS BY CLOCK
# The stitching's clock-domain check on the patched netlist: every chain is
# walked from its scan input and holds flops of one clock port only, and
# every scan flop is on a chain.
# The next scan input behind a net, through the buffers and inverter pairs
# that repair put on the chain
proc next_scan_pin {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            if {$inverted} {
                error "the scan path into [$inst getName] inverts"
            }
            lappend found $iterm
        } elseif {[string match sg13g2_buf_* $master]} {
            lappend found {*}[next_scan_pin [driver_of_inst $inst] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend found {*}[next_scan_pin [driver_of_inst $inst] [expr {!$inverted}]]
        }
    }
    return $found
}

set on_chain 0
foreach {port numbers} [list clk $core_chains pclk $apb_chains] {
    foreach number $numbers {
        set net [[$block findBTerm $scan_port_in\[$number\]] getNet]
        set length 0
        set next [next_scan_pin $net]
        while {[llength $next] == 1} {
            set flop [$next getInst]
            if {[clock_port [$flop findITerm CLK]] ne $port} {
                error "scan chain $number ($port) holds [$flop getName], clocked from [clock_port [$flop findITerm CLK]]"
            }
            incr length
            set next [next_scan_pin [pin_net $flop Q]]
        }
        if {[llength $next] > 1} {
            error "scan chain $number forks after $length flops"
        }
        puts "scan chain $number: $length flops on $port"
        incr on_chain $length
    }
}
set scan_flops [llength [lmap inst [$block getInsts] { expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]} }]]
if {$on_chain != $scan_flops} {
    error "$on_chain of $scan_flops scan flops are on a chain"
}

# ROUTING
# Only nets whose pins changed lose their wires, and the router's early
# passes route them again around the released wiring.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
set changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
    if {[dict exists $released_nets $name] && [dict get $released_nets $name] eq $pins} continue
    lappend changed $net
}
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "[llength $changed] nets routed again"
detailed_route -output_drc $build/eco/drc.rpt -verbose 1

# ANTENNAS
# Diodes go in only where the new wiring breaks a rule, each beside its pin
# with the released cells locked, and the router then mends those nets.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 30
    foreach inst [$block getInsts] {
        if {[dict exists $released_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_connect
    detailed_placement
    check_placement
    dict for {name status} $released_status {
        [$block findInst $name] setPlacementStatus $status
    }
    global_route -end_incremental
    detailed_route -output_drc $build/eco/drc.rpt -verbose 1
    check_antennas
}
check_wiring

# TIMING ON THE PATCHED NETS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach name {eco_abort_or_keep eco_error_event eco_status_error eco_apb_id_bit0 eco_apb_id_bit1 eco_apb_error_bit5} {
    report_checks -path_delay max -through [get_pins $name/*] -format end -digits 3
    report_checks -path_delay min -through [get_pins $name/*] -format end -digits 3
}
foreach inst $new_flops {
    set d [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == D"]
    report_checks -path_delay max -to $d -format end -digits 3
    report_checks -path_delay min -to $d -format end -digits 3
}

# SAVE
write_db $build/eco/$top.odb
write_def $build/eco/$top.def
