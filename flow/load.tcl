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
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# the previous stage's checkpoint, or the netlist for the first
if {[file extension $::env(FLOW_INPUT)] eq ".v"} {
    read_verilog $::env(FLOW_INPUT)
    link_design $::env(DESIGN_NAME)
} else {
    read_def $::env(FLOW_INPUT)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# the stage's checkpoint: DEF for the next stage, Verilog for the checks
proc save_stage {} {
    write_def $::env(FLOW_OUTPUT)
    write_verilog [file rootname $::env(FLOW_OUTPUT)].v
}
