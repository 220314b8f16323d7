lassign $argv dont_use_file netlist_file

set handle [open $dont_use_file]
set excluded [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $excluded] == 0} {
    error "$dont_use_file lists no cells"
}

# READ THE NETLIST
# Every line must be a declaration, an instance or one of its pins, or the
# check fails rather than pass over what it cannot read.
set cells 0
set spares 0
set found {}
set number 0
set handle [open $netlist_file]
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [regexp {^(//|/\*.*\*/$|\(\*)} $line]} continue
    if {[regexp {^(module|endmodule|input|output|inout|wire|assign)\M} $line]} continue
    if {[regexp {^(\.|\))} $line]} continue
    if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $line -> cell name]} {
        incr cells
        if {[string match spare_* $name]} {
            incr spares
        }
        if {$cell in $excluded} {
            lappend found "$name ($cell)"
        }
        continue
    }
    if {[regexp {^[A-Za-z0-9_$\[\]:.\\\{\}, ]+[,;)\}]*$} $line]} continue
    error "$netlist_file:$number: unread line: $line"
}
close $handle

# VERDICT
if {$cells == 0} {
    error "$netlist_file holds no cells"
}
puts "$netlist_file: $cells cells ([expr {$cells - $spares}] of the function, $spares spare), [llength $found] excluded"
if {[llength $found] > 0} {
    puts [join [lrange $found 0 19] "\n"]
    exit 1
}
