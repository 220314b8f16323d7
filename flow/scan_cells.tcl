# SCAN TWINS
# A flop's scan twin has the flop's pins plus the scan data and enable pins,
# and the same drive strength.
proc mterm_names {master} {
    lsort [lmap mterm [$master getMTerms] { $mterm getName }]
}

proc scan_twin {master} {
    global scan_twins
    set name [$master getName]
    if {[info exists scan_twins($name)]} {
        return $scan_twins($name)
    }
    set twin ""
    set pins [mterm_names $master]
    if {"CLK" in $pins && "D" in $pins && "SCE" ni $pins} {
        set wanted [lsort [concat $pins SCD SCE]]
        set strength [lindex [split $name _] end]
        foreach library [[ord::get_db] getLibs] {
            foreach candidate [$library getMasters] {
                if {[mterm_names $candidate] eq $wanted
                        && [lindex [split [$candidate getName] _] end] eq $strength} {
                    set twin $candidate
                }
            }
        }
        if {$twin eq ""} {
            error "no scan twin for $name"
        }
    }
    set scan_twins($name) $twin
    return $twin
}

# CLOCK DOMAINS
# Follow a clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                return [clock_port $input]
            }
        }
    }
    return ""
}
