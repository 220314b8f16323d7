source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach file $sram_lefs {
    read_lef $file
}
read_def $::env(PICTURE_DEF)

# PATCHED CELLS AND THEIR WIRES
# The picture keeps the macros, the ECO's cells and the wires of the nets
# that reach them. Everything else is taken out of this session's copy.
set block [ord::get_db_block]
set patched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_* $name] || [regexp {keep_bad|rb_err\\\[5|rb_err_seen\\\[5|error\\\[5|response\\\[104|snapshot\\\[104} $name]} {
        dict set patched $name 1
    }
}
puts "[dict size $patched] patched cells"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set reached 0
    foreach iterm [$net getITerms] {
        if {[dict exists $patched [[$iterm getInst] getName]]} {
            set reached 1
            break
        }
    }
    if {!$reached && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $patched [$inst getName]]} continue
    odb::dbInst_destroy $inst
}

save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $::env(PICTURE_PNG)
