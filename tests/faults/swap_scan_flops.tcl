# usage: tclsh tests/faults/swap_scan_flops.tcl CHAINS.tsv CHAIN POSITION POSITION

lassign $argv table_file chain first second
set channel [open $table_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# rows of the two positions in the chain table
set rows {}
for {set index 1} {$index < [llength $lines]} {incr index} {
    lassign [split [lindex $lines $index] \t] row_chain position
    if {$row_chain eq $chain && $position in [list $first $second]} {
        lappend rows $index
    }
}
if {[llength $rows] != 2 || $first == $second} {
    puts stderr "swap_scan_flops: chain $chain has no two flops at positions $first and $second"
    exit 1
}

# instances exchanged, positions kept
lassign $rows row_a row_b
set fields_a [split [lindex $lines $row_a] \t]
set fields_b [split [lindex $lines $row_b] \t]
lset lines $row_a [join [lreplace $fields_a 2 2 [lindex $fields_b 2]] \t]
lset lines $row_b [join [lreplace $fields_b 2 2 [lindex $fields_a 2]] \t]

set channel [open $table_file w]
puts $channel [join $lines \n]
close $channel
puts "swap_scan_flops: chain $chain, [lindex $fields_a 2] and [lindex $fields_b 2] exchanged"
