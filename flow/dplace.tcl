source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# the scripted slots and the macros stay where they are, at their sizes
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setDoNotTouch 1
    }
}

# limits, with the scan enable's tree although case analysis holds it, then setup on placement wires
# pins keep their logic so that the equivalence proof stays short
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# congestion and timing on global routes; Metal2 and Metal3 keep room for the cells' pins and the detailed router
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/dplace_congestion.rpt
estimate_parasitics -global_routing

set report $::env(REPORTS_DIR)/dplace_timing.txt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# the worst path to each of the worst endpoints with its wires, read by unit and cause
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {input_pin fanout} -digits 3 \
    > $::env(REPORTS_DIR)/dplace_paths.txt

save_stage
