# usage: tclsh tests/faults/move_component.tcl LAYOUT.def INSTANCE DX_UM [ORIENT]

lassign $argv def_file instance dx_um orient
set escaped [string map {[ {\[} ] {\]}} $instance]
set input [open $def_file]
set output [open $def_file.moved w]
set dbu 0
set moved 0
while {[gets $input line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    } elseif {[string trim $line] eq "END COMPONENTS"} {
        puts $output $line
        fcopy $input $output
        break
    } elseif {([string first "- $escaped " $line] >= 0 || [string first "- $instance " $line] >= 0)
            && [regexp {^(\s*-\s+)(\S+)(\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\)\s*)(\S+)(.*)$} \
            $line -> head name middle x tail old_orient rest] && [string map {\\ {}} $name] eq $instance} {
        set x [expr {$x + round($dx_um * $dbu)}]
        if {$orient eq ""} {
            set orient $old_orient
        }
        set line "$head$name$middle$x$tail$orient$rest"
        incr moved
    }
    puts $output $line
}
close $input
close $output
if {$moved != 1 || !$dbu} {
    file delete $def_file.moved
    puts stderr "move_component: $instance is not placed in $def_file"
    exit 1
}
file rename -force $def_file.moved $def_file
puts "move_component: $instance moved $dx_um um across, now $orient"
