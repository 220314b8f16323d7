source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach file $sram_lefs {
    read_lef $file
}
read_def $build/stitch/$top.def

save_image -width 1400 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal2 false} \
    $build/stitch/$top.png
