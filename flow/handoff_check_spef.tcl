source flow/settings.tcl
set views $build/handoff
set corner $::env(HANDOFF_CORNER)

# READ BACK
set sram_corner [string map {m40C m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$corner.spef

# ANNOTATION
# A driver whose net has no load has no wire to extract and needs no
# annotation. These are the read data pins of the SRAM ports that only write,
# the inputs that the block does not read, and the open outputs of spare
# cells, which have no net at all.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unloaded 0
set missing {}
foreach {match name} [regexp -all -inline -line {^ (\S+)$} $report] {
    if {[get_ports -quiet $name] ne ""} {
        set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -of_objects $net]] - 1}]
    }
    if {$loads == 0} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
puts "$unloaded drivers without a load left out"
if {[llength $missing]} {
    error "[llength $missing] drivers unannotated, first [lindex $missing 0]"
}
puts [lindex [split $report \n] 0]
puts "SPEF PASS"
