# usage: tclsh tests/faults/views_pin_edge.tcl ABSTRACT.lef PIN Y_UM
# deliberate test bug: the pin's shape in the abstract moves to the west edge at Y on Metal3, where the register
# port stands, so the abstract no longer matches the layout or the pin plan

lassign $argv lef_file pin y_um
set file [open $lef_file]
set text [read $file]
close $file

set quoted [string map {\[ \\\[ \] \\\]} $pin]
set pattern "(\n  PIN $quoted\n(?:\[^\n\]*\n)*?\\s*PORT\n\\s*LAYER )\\S+ ;\n\\s*RECT \[^;\]*;"
set shape [format "\\1Metal3 ;\n        RECT  0 %.2f 0.72 %.2f ;" $y_um [expr {$y_um + 0.2}]]
if {[regsub $pattern $text $shape text] != 1} {
    puts stderr "views_pin_edge: $pin has no shape in $lef_file"
    exit 1
}

set file [open $lef_file w]
puts -nonewline $file $text
close $file
puts "views_pin_edge: $pin now on the west edge at $y_um um"
