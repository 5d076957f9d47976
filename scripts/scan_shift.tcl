# usage: tclsh scripts/scan_shift.tcl CHAINS.tsv OUTPUT.svh

lassign $argv table_file output_file
if {$table_file eq "" || $output_file eq ""} {
    puts stderr "usage: tclsh scan_shift.tcl CHAINS.tsv OUTPUT.svh"
    exit 2
}

set chain_count 8

# chain, position, instance, clock
set table [open $table_file r]
set header [gets $table]
if {$header ne "chain\tposition\tinstance\tclock"} {
    puts stderr "scan_shift: $table_file does not start with the chain table's header"
    exit 1
}
set flops {}
while {[gets $table line] >= 0} {
    if {$line eq ""} continue
    lassign [split $line \t] chain position instance clock
    dict set flops $chain $position [list $instance $clock]
}
close $table

# every chain present and numbered without gaps
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $flops $chain]} {
        puts stderr "scan_shift: chain $chain is missing from $table_file"
        exit 1
    }
    set length [dict size [dict get $flops $chain]]
    for {set position 0} {$position < $length} {incr position} {
        if {![dict exists $flops $chain $position]} {
            puts stderr "scan_shift: chain $chain has no flop at position $position"
            exit 1
        }
    }
    lappend lengths $length
}
if {[dict size $flops] != $chain_count} {
    puts stderr "scan_shift: $table_file holds [dict size $flops] chains, expected $chain_count"
    exit 1
}

set out [open $output_file w]
puts $out "localparam int CHAINS = $chain_count;"
puts $out "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $out "localparam string CHAIN_CLOCK \[CHAINS\] = '{[join [lmap chain [lsort -integer [dict keys $flops]] {
    format {"%s"} [lindex [dict get $flops $chain 0] 1]
}] {, }]};"
puts $out ""

# the netlist escapes every flattened name, and an escaped name ends at a space
puts $out "task automatic check_positions(input int shifts);"
dict for {chain positions} $flops {
    for {set position 0} {$position < [dict size $positions]} {incr position} {
        set instance [lindex [dict get $positions $position] 0]
        puts $out "    check_position($chain, $position, dut.\\$instance .Q, shifts);"
    }
}
puts $out "endtask"
close $out
puts "scan_shift: [llength $lengths] chains, lengths [join $lengths { }]"
