# usage: tclsh tests/faults/move_pin.tcl LAYOUT.def PIN X_UM Y_UM

lassign $argv def_file pin x_um y_um
set input [open $def_file]
set output [open $def_file.moved w]
set dbu 0
set current ""
set moved 0
while {[gets $input line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    } elseif {[string trim $line] eq "END PINS"} {
        puts $output $line
        fcopy $input $output
        break
    } elseif {[regexp {^\s*-\s+(\S+)\s+\+\s+NET\s} $line -> name]} {
        set current [string map {\\ {}} $name]
    } elseif {$current eq $pin && [regexp {^(.*\+\s+(?:PLACED|FIXED)\s+\(\s*)-?\d+\s+-?\d+(\s*\).*)$} $line -> head tail]} {
        set line "$head[expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}]$tail"
        incr moved
    }
    if {[string match {*;} [string trimright $line]]} {
        set current ""
    }
    puts $output $line
}
close $input
close $output
if {$moved != 1 || !$dbu} {
    file delete $def_file.moved
    puts stderr "move_pin: $pin is not placed in $def_file"
    exit 1
}
file rename -force $def_file.moved $def_file
puts "move_pin: $pin now at ($x_um, $y_um)"
