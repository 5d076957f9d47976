source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setDoNotTouch 1
    }
}

# guides as the global-route stage judged them
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $::env(REPORTS_DIR)/route_congestion.rpt

# signals stay on Metal1 to Metal5; TopMetal1 carries the grid alone
set markers $::env(REPORTS_DIR)/route_drc.rpt
detailed_route -top_routing_layer Metal5 -output_drc $markers

# knots that the router leaves: the nets named in its markers lose their wires and are routed again around the rest
for {set round 1} {$round <= 3} {incr round} {
    set stream [open $markers]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    if {![llength $names]} break
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route: round $round routes [llength $names] nets again"
    detailed_route -top_routing_layer Metal5 -output_drc $markers
}
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.txt

# the database and DEF first, since extraction drops the router's patches
save_stage

set parasitics [file rootname $::env(FLOW_OUTPUT)].spef
restore_cut_resistance
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $parasitics
read_spef $parasitics

report_stage_timing $::env(REPORTS_DIR)/route_timing.txt
