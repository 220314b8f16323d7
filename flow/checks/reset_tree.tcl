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
foreach variable {CHECK_DEF CHECK_SYNTH} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        give_up "$variable names no file"
    }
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

# Trees by their synchronizer and port
set reset_trees {
    core {synchronizer u_core_rst.stage2 port rst_n}
    apb {synchronizer u_apb_rst.stage2 port presetn}
}
set select_port test_mode
set mux_pattern sg13g2_mux2_*
set series_max 5

# Names without escapes, as the netlist and the DEF spell them differently
proc plain {name} {
    string trim [string map {\\ ""} $name]
}

# SYNTHESIS NETLIST
# Every line must be a declaration, an instance header or one of its pins.
set cells [dict create]
set connections [dict create]
set assigned {}
set state outside
set number 0
set handle [open $::env(CHECK_SYNTH)]
while {[gets $handle line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq "" || [regexp {^(//|/\*.*\*/$)} $text]} continue
    if {$state eq "header"} {
        if {[string match {*);} $text]} {
            set state outside
        }
    } elseif {$state eq "instance"} {
        if {[regexp {^\.([A-Za-z0-9_]+)\s*\((.*)\)\s*,?$} $text -> pin net]} {
            dict set connections $instance $pin [plain $net]
        } elseif {$text eq ");"} {
            set state outside
        } else {
            give_up "$::env(CHECK_SYNTH):$number: unread line: $text"
        }
    } elseif {[regexp {^module\M} $text]} {
        if {![string match {*);} $text]} {
            set state header
        }
    } elseif {[regexp {^(input|output|inout|wire)\M.*;$} $text] || $text eq "endmodule"} {
    } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+?)\s*;$} $text -> left right]} {
        lappend assigned [plain $left] [plain $right]
    } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $text -> cell name]} {
        set instance [plain $name]
        dict set cells $instance $cell
        dict set connections $instance {}
        set state instance
    } else {
        give_up "$::env(CHECK_SYNTH):$number: unread line: $text"
    }
}
close $handle
if {[dict size $cells] == 0} {
    give_up "$::env(CHECK_SYNTH) holds no cells"
}

# Muxes and their loads in synthesis
foreach {tree ends} $reset_trees {
    set found {}
    dict for {instance cell} $cells {
        if {![string match $mux_pattern $cell]} continue
        set pins [dict get $connections $instance]
        if {[dict exists $pins A0] && [dict get $pins A0] eq [dict get $ends synchronizer]
                && [dict exists $pins A1] && [dict get $pins A1] eq [dict get $ends port]
                && [dict exists $pins S] && [dict get $pins S] eq $select_port} {
            lappend found $instance
        }
    }
    if {[llength $found] != 1} {
        give_up "[llength $found] $tree reset muxes in the synthesis netlist"
    }
    set output [dict get $connections [lindex $found 0] X]
    if {$output in $assigned} {
        give_up "the $tree reset net $output is assigned in the synthesis netlist"
    }
    set synthesis_net($tree) $output
    set synthesis_loads($tree) {}
}
dict for {instance pins} $connections {
    if {[string match $spare_pattern $instance]} continue
    dict for {pin net} $pins {
        foreach tree [dict keys $reset_trees] {
            if {$net eq $synthesis_net($tree) && $pin ne "X"} {
                lappend synthesis_loads($tree) $instance/$pin
            }
        }
    }
}

# RESET MUXES IN THE LAYOUT
# Ports and synchronizers may lie behind buffers.

# Buffers and inverters by their Liberty function
proc master_is {master property} {
    global master_properties
    set key [$master getName],$property
    if {![info exists master_properties($key)]} {
        set cells [get_lib_cells -quiet [$master getName]]
        set master_properties($key) [expr {[llength $cells] > 0 && [get_property $cells $property]}]
    }
    return $master_properties($key)
}

# Net ahead of any buffers
proc root_net {net} {
    set seen {}
    while {$net ni $seen} {
        lappend seen $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![master_is [[$driver getInst] getMaster] is_buffer]} {
            return $net
        }
        set net [[[$driver getInst] getFirstInput] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Port or net at the root of a pin's net
proc root_name {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set root [root_net $net]
    if {$root eq ""} {
        return ""
    }
    set bterms [$root getBTerms]
    expr {[llength $bterms] == 1 ? [[lindex $bterms 0] getName] : [plain [$root getName]]}
}

# Muxes by their connections
set muxes [dict create]
foreach inst [$block getInsts] {
    if {![string match $mux_pattern [[$inst getMaster] getName]]} continue
    if {[root_name [$inst findITerm S]] ne $select_port} continue
    foreach {tree ends} $reset_trees {
        if {[root_name [$inst findITerm A0]] eq [dict get $ends synchronizer]
                && [root_name [$inst findITerm A1]] eq [dict get $ends port]} {
            dict lappend muxes $tree $inst
        }
    }
}
foreach tree [dict keys $reset_trees] {
    if {![dict exists $muxes $tree] || [llength [dict get $muxes $tree]] != 1} {
        give_up "no single $tree reset mux in $::env(CHECK_DEF)"
    }
}

# TREES
# Buffers and inverters are followed from the mux output. Each load keeps the
# count of cells in series before it and whether an odd count of them invert.
proc walk {tree net depth inverted} {
    global spare_pattern walked_nets tree_loads tree_spares level_buffers
    if {[info exists walked_nets($net)]} {
        give_up "$tree reset net [$net getName] is reached twice"
    }
    set walked_nets($net) $tree
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match $spare_pattern [$inst getName]]} {
            lappend tree_spares($tree) [$inst getName]
        } elseif {[master_is $master is_buffer] || [master_is $master is_inverter]} {
            incr level_buffers($tree,[expr {$depth + 1}])
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                walk $tree $output [expr {$depth + 1}] [expr {$inverted ^ [master_is $master is_inverter]}]
            }
        } else {
            lappend tree_loads($tree) [list $iterm $depth $inverted]
        }
    }
}

foreach tree [dict keys $reset_trees] {
    set tree_loads($tree) {}
    set tree_spares($tree) {}
    walk $tree [[[dict get $muxes $tree] findITerm X] getNet] 0 0
}

# TIMING AT THE SLOW CORNER
read_sdc $func_sdc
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

# VERDICT
foreach tree [dict keys $reset_trees] {
    set mux [dict get $muxes $tree]
    set loads $tree_loads($tree)
    set expected $synthesis_loads($tree)
    set tree_failures $failures

    # Shape
    set levels {}
    for {set level 1} {[info exists level_buffers($tree,$level)]} {incr level} {
        lappend levels $level_buffers($tree,$level)
    }
    set depths [lmap load $loads { lindex $load 1 }]
    if {[llength $loads] == 0} {
        give_up "the $tree reset mux [$mux getName] drives no load"
    }
    set deepest [tcl::mathfunc::max {*}$depths]
    set shallowest [tcl::mathfunc::min {*}$depths]
    puts [format "%s reset: mux %s, %d loads, %d in synthesis, %d levels of %s buffers, %d to %d in series" \
        $tree [$mux getName] [llength $loads] [llength $expected] [llength $levels] [join $levels /] \
        $shallowest $deepest]
    if {[llength $tree_spares($tree)] > 0} {
        puts "$tree reset: spare cells left out: [join $tree_spares($tree) {, }]"
    }

    # Loads against the synthesis netlist
    if {[llength $loads] != [llength $expected]} {
        fail "$tree reset has [llength $loads] loads, the synthesis netlist [llength $expected]"
    }
    set names [dict create]
    foreach load $loads {
        lassign $load iterm depth inverted
        set instance [plain [[$iterm getInst] getName]]
        set pin [[$iterm getMTerm] getName]
        dict set names $instance/$pin 1
        if {![dict exists $connections $instance $pin]} {
            fail "$instance/$pin takes the $tree reset, and has no such pin in the synthesis netlist"
        } elseif {[dict get $connections $instance $pin] ne $synthesis_net($tree)} {
            fail "$instance/$pin takes the $tree reset, but is on [dict get $connections $instance $pin] in the synthesis netlist"
        }
        if {$inverted} {
            fail "$instance/$pin takes the $tree reset inverted"
        }
    }
    set missing [lmap name $expected { expr {[dict exists $names $name] ? [continue] : $name} }]
    if {[llength $missing] > 0} {
        fail "$tree reset misses [llength $missing] loads of the synthesis netlist, first [lindex $missing 0]"
    }
    if {$deepest > $series_max} {
        set far [lsearch -index 1 -integer -inline $loads $deepest]
        fail "$tree reset reaches [plain [[[lindex $far 0] getInst] getName]] through $deepest buffers in series, over $series_max"
    }

    # Insertion delay and skew
    set start [arrival [$mux findITerm X]]
    set arrivals [lmap load $loads { arrival [lindex $load 0] }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    puts [format "%s reset: insertion delay %.3f ns, skew %.3f ns at the slow corner, %s" \
        $tree [expr {$latest - $start}] [expr {$latest - $earliest}] $source]

    if {$failures == $tree_failures} {
        puts "PASS: $tree reset tree"
    }
}

if {$failures > 0} {
    exit 1
}
