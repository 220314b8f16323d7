source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach file $sram_lefs {
    read_lef $file
}
read_def $::env(PICTURE_DEF)

# SPARES OVER THE LAYOUT
# The picture keeps the macros, the spare and tie cells and the tie wires.
# Everything else is taken out of this session's copy, so that the clusters
# stand out.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [string match spare_* [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spares
    } elseif {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
puts "$spares spare and tie cells"

save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $::env(PICTURE_PNG)
