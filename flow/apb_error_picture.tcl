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

# The area around the cells on the patch nets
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
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "area $area"

save_image -width 1200 -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $::env(PICTURE_PNG)
