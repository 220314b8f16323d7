source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach file $sram_lefs {
    read_lef $file
}
read_def $::env(PICTURE_DEF)

# PATCH NETS AND THE CELLS ON THEM
# The picture keeps the wires of the patch nets and the cells that they
# reach, around the spare gates that the change uses. Everything else is
# taken out of this session's copy.
set block [ord::get_db_block]
set handle [open $::env(PATCH_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set kept [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getName] in $names} {
        foreach iterm [$net getITerms] {
            dict set kept [[$iterm getInst] getName] 1
        }
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
puts "[llength $names] patch nets, [dict size $kept] cells on them"

# The area around the cells on the patch nets, wider to the sides, where
# the labels of the outer cells go
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
}
set margin 20.0
set side_margin 36.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $side_margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $side_margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "area $area"

# CELL LABELS
# The two spare gates that the patch uses, the only spares here with an
# output on a net, and the ID bit 0 register
proc box {inst} {
    global dbu
    set bbox [$inst getBBox]
    lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { expr {$value / double($dbu)} }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

set labels {}
set marked {}
set nor3 ""
set or2 ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [box $inst] x0 y0 x1 y1
    if {[string match spare_*_nor3 $name] && [output_net $inst] ne ""} {
        set nor3 $inst
        lappend marked $name
        lappend labels [list $x0 [expr {$y0 - 0.6}] $name "top left"]
    } elseif {[string match spare_*_or2 $name] && [output_net $inst] ne ""} {
        set or2 $inst
        lappend marked $name
        lappend labels [list [expr {$x1 + 0.6}] [expr {($y0 + $y1) / 2}] $name "left center"]
    } elseif {[string match {u_control.u_apb_regs.apb_prdata\[0\]$*} [string map {\\ {}} $name]]} {
        lappend marked $name
        lappend labels [list [expr {$x0 - 0.6}] [expr {($y0 + $y1) / 2}] "ID bit 0, apb_prdata\[0\] register" "right center"]
    }
}
if {$nor3 eq "" || $or2 eq ""} {
    error "no NOR3 or OR2 spare with its output on a net"
}

# NET LABELS
# Revision 2's nets into the spare gates, named by their role in the patch,
# over the left end of their longest Metal3 wire. The NOR3 takes the decode
# nets on A to C in the order of the ECO stage, and the OR2 takes the error
# answer on A.
set metal3 [[ord::get_db_tech] findLayer Metal3]
proc left_end {net layer} {
    global dbu
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set longest 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && [$decoder getLayer] eq $layer} {
                lassign $last x0 y0
                lassign $point x1 y1
                if {$y0 == $y1 && abs($x1 - $x0) > $longest} {
                    set longest [expr {abs($x1 - $x0)}]
                    set end [list [expr {min($x0, $x1) / double($dbu)}] [expr {$y0 / double($dbu)}]]
                }
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last {}
        }
    }
    if {$longest == 0} {
        error "[$net getName] has no horizontal wire on [$layer getName]"
    }
    return $end
}

foreach {inst pin role} [list $nor3 A "words 0 to 3" $nor3 B "words 4 to 7" $nor3 C "word 8" $or2 A "error answer"] {
    set net [[$inst findITerm $pin] getNet]
    lassign [left_end $net $metal3] x y
    lappend labels [list $x [expr {$y + 0.9}] "[$net getName], $role" "bottom left"]
}

# SCALE
set scale 10.0
set scale_x [expr {[lindex $area 0] + 4.0}]
set scale_y [expr {[lindex $area 1] + 4.0}]

# PICTURE
# Labels and rulers exist only in a session of the GUI, so the picture is
# drawn in one that closes after its script. Highlight group 3 fills the
# labelled cells in magenta, which no layer here uses.
gui::show {
    foreach name $marked {
        gui::highlight_inst $name 3
    }
    foreach label $labels {
        lassign $label x y text anchor
        gui::add_label $x $y $text $anchor white 11
    }
    gui::add_ruler $scale_x $scale_y [expr {$scale_x + $scale}] $scale_y
    gui::add_label [expr {$scale_x + $scale + 0.8}] $scale_y um "left center" white 11
    save_image -width 1200 -area $area \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Layers/TopMetal1 false} \
        -display_option {Layers/TopMetal2 false} \
        $::env(PICTURE_PNG)
} false
