source [file join [file dirname [info script]] load.tcl]

# one corner a session, so that each view carries its own corner's delays
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

# the corner's extracted parasitics in place of the placement estimate
read_spef $views/${name}_$corner.spef

set liberty $views/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $liberty

# a hard macro's area is its outline, not the sum that the model writer counts
set die [$block getDieArea]
set outline [format %.4f [expr {[microns [$die dx]] * [microns [$die dy]]}]]
set file [open $liberty]
set text [read $file]
close $file
if {[regsub {(\n\s*cell\s*\(\s*"?[^\s")]+"?\s*\)\s*\{\s*\n\s*area\s*:\s*)[-+0-9.eE]+\s*;?} $text "\\1$outline;" text] != 1} {
    error "views: no cell area found in $liberty"
}
set file [open $liberty w]
puts -nonewline $file $text
close $file

# the abstract, with each pin's antenna figures, and the netlist do not depend on the corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
    write_verilog $views/$name.v
}
