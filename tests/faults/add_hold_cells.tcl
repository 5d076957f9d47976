# usage: tclsh tests/faults/add_hold_cells.tcl LAYOUT.def TOTAL
# buffers of the setup and design repair take hold cell names until the layout holds TOTAL of them

lassign $argv def_file total

# hold cells already there, and the first free number
set input [open $def_file]
set held 0
set last 0
set in_components 0
while {[gets $input line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[string trim $line] eq "END COMPONENTS"} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+hold(\d+)\s} $line -> number]} {
        incr held
        set last [expr {max($last, $number)}]
    }
}
close $input
set wanted [expr {$total - $held}]
if {$wanted <= 0} {
    puts stderr "add_hold_cells: $def_file already holds $held hold cells"
    exit 1
}

# clock-tree, port and tie cells keep their names
set input [open $def_file]
set output [open $def_file.renamed w]
set renamed {}
set in_components 0
while {[gets $input line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[string trim $line] eq "END COMPONENTS"} {
        set in_components 0
    } elseif {$in_components} {
        if {[dict size $renamed] < $wanted && [regexp {^(\s*-\s+)(\S+)(\s+sg13g2_buf_\d+\s.*)$} $line -> head name rest]
                && ![regexp {^(clk|cfg_clk|input\d|output\d|hold\d)|_port$|_root$} $name]} {
            set new hold[expr {$last + [dict size $renamed] + 1}]
            dict set renamed $name $new
            set line $head$new$rest
        }
    } elseif {[string first "( " $line] >= 0} {
        set map {}
        foreach {match name} [regexp -all -inline {\(\s+(\S+)\s} $line] {
            if {[dict exists $renamed $name]} {
                lappend map "( $name " "( [dict get $renamed $name] "
            }
        }
        if {[llength $map]} {
            set line [string map $map $line]
        }
    }
    puts $output $line
}
close $input
close $output
if {[dict size $renamed] < $wanted} {
    file delete $def_file.renamed
    puts stderr "add_hold_cells: only [dict size $renamed] buffers to rename in $def_file, $wanted wanted"
    exit 1
}
file rename -force $def_file.renamed $def_file
puts "add_hold_cells: [dict size $renamed] buffers renamed, $total hold cells in $def_file"
