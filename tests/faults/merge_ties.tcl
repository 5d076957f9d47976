# usage: tclsh tests/faults/merge_ties.tcl LAYOUT.def KEPT_TIE TAKEN_TIE
# the pins of TAKEN_TIE's net join KEPT_TIE's net, and TAKEN_TIE is left without loads

lassign $argv def_file kept taken
set input [open $def_file]
set text [read $input]
close $input

set start [string first "\nNETS " $text]
if {$start < 0} {
    puts stderr "merge_ties: no NETS section in $def_file"
    exit 1
}
set head [string range $text 0 $start]
set nets [string range $text [expr {$start + 1}] end]

proc net_span {nets tie} {
    set at [string first "( $tie L_" $nets]
    if {$at < 0} {
        puts stderr "merge_ties: $tie drives no net"
        exit 1
    }
    set begin [string last "\n    - " $nets $at]
    if {$begin < 0} {
        set begin [string last "\n- " $nets $at]
    }
    set end [string first ";" $nets $at]
    return [list [expr {$begin + 1}] $end]
}

# the taken net's loads, without its tie and wiring
lassign [net_span $nets $taken] begin end
set taken_net [string range $nets $begin $end]
set loads {}
foreach {match pin} [regexp -all -inline {\(\s*(\S+\s+\S+)\s*\)} [lindex [split $taken_net "+"] 0]] {
    if {![string match "$taken *" $pin]} {
        lappend loads "( $pin )"
    }
}
set nets [string replace $nets $begin $end "- [lindex $taken_net 1] ( $taken [lindex [regexp -inline {L_(?:HI|LO)} $taken_net] 0] ) ;"]

lassign [net_span $nets $kept] begin end
set kept_net [string range $nets $begin $end]
set name_end [string first ")" $kept_net]
set kept_net [string replace $kept_net $name_end $name_end ") [join $loads { }]"]
set nets [string replace $nets $begin $end $kept_net]

set output [open $def_file w]
puts -nonewline $output $head$nets
close $output
puts "merge_ties: [llength $loads] pins moved from $taken to $kept"
