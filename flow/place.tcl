source [file join [file dirname [info script]] load.tcl]

# signals on Metal2 to Metal5; Metal1 is left to the cells' pins and rails
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# the channel holds about a third of its area in cells, so a target near half spreads them without stretching the buses
set density 0.55
global_placement -routability_driven -density $density

save_stage
