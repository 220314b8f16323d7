source flow/settings.tcl
set views $build/handoff
set corner $::env(HANDOFF_CORNER)

# READ BACK
# Each model is read in a session of its own, because the timer links the
# block to the first library that holds its cell.
read_liberty $views/${top}_$corner.lib

# WRAPPER
# The model is placed alone in a small top with every output on a port of its
# own, so that the timer reports its clock-to-output delays.
set outputs {}
set buses {}
foreach pin [get_lib_pins */$top/*] {
    if {[get_property $pin direction] eq "output"} {
        lappend outputs [get_name $pin]
    }
}
foreach name $outputs {
    if {[regexp {^(\w+)\[(\d+)\]$} $name match bus bit]} {
        dict lappend buses $bus $bit
    }
}
set scalars {}
foreach name $outputs {
    if {![string match {*\[*} $name] && ![dict exists $buses $name]} {
        lappend scalars $name
    }
}
set outputs $scalars
set connections {".clk(clk)" ".pclk(pclk)"}
set ports $outputs
foreach name $outputs {
    lappend connections ".$name\($name\)"
}
dict for {bus bits} $buses {
    set wires [lmap bit [lsort -integer -decreasing $bits] { string cat ${bus}_$bit }]
    lappend ports {*}$wires
    lappend connections ".$bus\({[join $wires ,]}\)"
}
set wrapper [open $views/check/$corner.v w]
puts $wrapper "module wrapper (clk, pclk, [join $ports {, }]);"
puts $wrapper "  input clk, pclk;"
puts $wrapper "  output [join $ports {, }];"
puts $wrapper "  $top block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $views/check/$corner.v
link_design wrapper

# CLOCK TO OUTPUT
# Both clocks get one long period and no relation, so that the setup slack of
# an output with no outside delay is the period less its latest arrival, and
# its hold slack is its earliest arrival.
set period 100.0
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
foreach clock {clk pclk} {
    set_output_delay 0.0 -clock $clock -add_delay [get_ports $ports]
}
set figures [open $views/check/$corner.txt w]
foreach side {max min} {
    with_output_to_variable report [list report_checks -path_delay $side -format slack_only -digits 4]
    foreach {match clock slack} [regexp -all -inline -line {^(clk|pclk)\s+(-?[0-9.]+)$} $report] {
        set delay [expr {$side eq "max" ? $period - $slack : $slack}]
        puts [format "%s %s %s clock to output %.3f ns" $corner $clock $side $delay]
        puts $figures "$clock $side $delay"
    }
}
close $figures

# ORDER OF CORNERS
# A model written with another corner loaded repeats that corner's delays, so
# each corner whose figures are at hand must be faster than the one before it.
set delays {}
foreach known {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    if {[file exists $views/check/$known.txt]} {
        set handle [open $views/check/$known.txt]
        foreach {clock side delay} [read $handle] {
            dict set delays $known $clock,$side $delay
        }
        close $handle
    }
}
foreach {slower faster} {slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C} {
    if {![dict exists $delays $slower] || ![dict exists $delays $faster]} continue
    dict for {key delay} [dict get $delays $faster] {
        if {$delay >= [dict get $delays $slower $key]} {
            error "$faster is not faster than $slower at $key"
        }
    }
}
puts "LIBERTY PASS"
