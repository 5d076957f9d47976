source [file join [file dirname [info script]] load.tcl]

# one corner a session, so that each view carries its own corner's delays
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC_FILE)

write_timing_model -library_name ${::env(DESIGN_NAME)}_$corner -cell_name $::env(DESIGN_NAME) $views/$::env(DESIGN_NAME)_$corner.lib
write_spef $views/$::env(DESIGN_NAME)_$corner.spef

# the abstract and the netlist do not depend on the corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    write_verilog $views/$::env(DESIGN_NAME).v
}
