source flow/checks/read_layout.tcl

# SPARE CELLS FOR THE CHIP TEAM
# One line a spare or tie cell: its place in um, its orientation, and each
# input's tie value, or the net that took the input over in a later change.
proc tie_value {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        switch -glob [[[$iterm getInst] getMaster] getName] {
            sg13g2_tiehi { return 1 }
            sg13g2_tielo { return 0 }
        }
    }
    return [$net getName]
}

set spares [spare_cells]
if {[llength $spares] == 0} {
    error "no spare cells in $::env(CHECK_DEF)"
}
set handle [open $::env(SPARE_LIST) w]
puts $handle "name,cell,x_um,y_um,orient,inputs,outputs"
set used 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
    lassign [$inst getLocation] x y
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                error "[$inst getName]/$pin is not connected"
            }
            lappend inputs $pin=[tie_value $net]
        } elseif {$net ne "NULL"} {
            lappend outputs $pin=[$net getName]
        }
    }
    if {[llength $outputs] > 0 && ![string match *tie* [[$inst getMaster] getName]]} {
        incr used
    }
    puts $handle [format "%s,%s,%.2f,%.2f,%s,%s,%s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] \
        [join $inputs " "] [join $outputs " "]]
}
close $handle
puts "[llength $spares] spare and tie cells listed, $used spares in use"
