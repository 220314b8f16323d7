source flow/settings.tcl

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach file $sram_lefs {
    read_lef $file
}

# DESIGN
read_db $build/final/$top.odb

# ABSTRACT
# Every layer that the block uses is blocked over its whole outline, so the
# top routes over the block only above TopMetal2.
write_abstract_lef -bloat_occupied_layers $build/handoff/$top.lef
