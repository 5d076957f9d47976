# usage: tclsh tests/faults/swap_cell.tcl LAYOUT.def INSTANCE MASTER
# INSTANCE becomes a MASTER with the same pins where it stands

lassign $argv def_file instance master
set escaped [string map {[ {\[} ] {\]}} $instance]
set stamp [file mtime $def_file]
set input [open $def_file]
set output [open $def_file.swapped w]
set swapped 0
set old_master ""
while {[gets $input line] >= 0} {
    if {[string trim $line] eq "END COMPONENTS"} {
        puts $output $line
        fcopy $input $output
        break
    } elseif {([string first "- $escaped " $line] >= 0 || [string first "- $instance " $line] >= 0)
            && [regexp {^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$} $line -> head name space old_master rest]
            && [string map {\\ {}} $name] eq $instance} {
        set line "$head$name$space$master$rest"
        incr swapped
    }
    puts $output $line
}
close $input
close $output
if {$swapped != 1} {
    file delete $def_file.swapped
    puts stderr "swap_cell: $instance is not a component of $def_file"
    exit 1
}
file rename -force $def_file.swapped $def_file

# the layout keeps its time, so that the parasitics extracted after it, which name the same pins, still apply
file mtime $def_file $stamp
puts "swap_cell: $instance is now $master, was $old_master"
