source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach file $sram_lefs {
    read_lef $file
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# NAMES OF THE SPARE NOR3 AND NAND3
# In every cluster the two gates trade names, so the ECO stage takes the
# NAND3 for the NOR3 and wires it alike. A master swap would not do here,
# since the NAND3's pins lie elsewhere in the cell and the stage stops at
# its extraction on the tie wiring that misses them.
set nor3_gates [lmap inst [$block getInsts] { expr {[string match spare_*_nor3 [$inst getName]] ? $inst : [continue]} }]
set swapped 0
foreach nor3 $nor3_gates {
    regexp {^spare_(.+)_nor3$} [$nor3 getName] -> cluster
    set nand3 [$block findInst spare_${cluster}_nand3]
    if {$nand3 eq "NULL"} {
        error "cluster $cluster has no NAND3"
    }
    $nor3 rename spare_${cluster}_swapped
    $nand3 rename spare_${cluster}_nor3
    $nor3 rename spare_${cluster}_nand3
    incr swapped
}
if {$swapped == 0} {
    error "no spare NOR3 in $::env(SPARE_DB)"
}
puts "$swapped clusters with their NOR3 and NAND3 names swapped"

write_db $::env(SWAPPED_DB)
