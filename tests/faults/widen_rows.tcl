# usage: tclsh tests/faults/widen_rows.tcl FLOORPLAN.def PERCENT

lassign $argv def_file percent
set channel [open $def_file]
set lines [split [read $channel] \n]
close $channel

# every row longer by the same share, and the die by the longest row's growth
set rows 0
set added 0
set die ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^(ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+)(\d+)(\s+BY\s+1\s+STEP\s+)(\d+)(.*)$} $line -> head sites middle step tail]} {
        set more [expr {round($sites * $percent / 100.0)}]
        set added [expr {max($added, $more * $step)}]
        lset lines $index "$head[expr {$sites + $more}]$middle$step$tail"
        incr rows
    } elseif {[regexp {^DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ;$} $line]} {
        set die $index
    }
}
if {!$rows || $die eq ""} {
    puts stderr "widen_rows: no rows or no rectangular die area in $def_file"
    exit 1
}
lassign [regexp -inline -all -- {-?\d+} [lindex $lines $die]] left bottom right top
lset lines $die "DIEAREA ( $left $bottom ) ( [expr {$right + $added}] $top ) ;"

set channel [open $def_file w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "widen_rows: $rows rows $percent% wider"
