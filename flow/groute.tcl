source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setDoNotTouch 1
    }
}

# Metal2 and Metal3 keep room for the cells' pins and the detailed router
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/groute_congestion.rpt
estimate_parasitics -global_routing

report_stage_timing $::env(REPORTS_DIR)/groute_before_repair.txt

# limits, setup at the slow corner and hold at the fast one on global-route wires, hold with 20 ps to spare
# until the routed repair reads extracted wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.02
global_route -start_incremental
detailed_placement
global_route -end_incremental

# antenna diodes on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_antennas -report_file $::env(REPORTS_DIR)/groute_antennas.txt

# fill cells go in before detailed routing; decap cells would break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing $::env(REPORTS_DIR)/groute_timing.txt

save_stage
