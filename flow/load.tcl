# the layout tool's own checks, where it has them
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}

# technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# the cut layers' resistance as the technology LEF gives it, before the platform's estimate figures replace it
set cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set cut_resistance [$layer getName] [$layer getResistance]
    }
}

# the slow corner alone, or slow and fast from the clock tree on
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# the previous stage's checkpoint, or the netlist for the first
if {[file extension $::env(FLOW_INPUT)] eq ".v"} {
    read_verilog $::env(FLOW_INPUT)
    link_design $::env(DESIGN_NAME)
} else {
    read_def $::env(FLOW_INPUT)
}

# supply pins; the SRAM array and periphery both run from VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

source $::env(PLATFORM_DIR)/setRC.tcl

# estimates and extraction take the vias' resistance from the technology LEF, as sign-off does: the platform's
# figures above are a tenth of it, and with them the routed block read a fifth of sign-off's wire resistance and
# setup 0.17 ns better than sign-off's extraction
proc restore_cut_resistance {} {
    dict for {name ohms} $::cut_resistance {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
}
restore_cut_resistance

# behind a built tree the port budgets count from the registers' mean clock arrival, which needs the wires
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# the stage's checkpoint: DEF for the next stage, Verilog for the checks, the database for a restart
proc save_stage {} {
    write_def $::env(FLOW_OUTPUT)
    write_verilog [file rootname $::env(FLOW_OUTPUT)].v
    write_db [file rootname $::env(FLOW_OUTPUT)].odb
}

# slack at both corners, the worst paths and the limits, into the stage's report
proc report_stage_timing {file} {
    report_worst_slack -max -digits 3 > $file
    report_worst_slack -min -digits 3 >> $file
    report_tns -digits 3 >> $file
    report_checks -path_delay max -group_path_count 10 -format end >> $file
    report_checks -path_delay min -group_path_count 10 -format end >> $file
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
