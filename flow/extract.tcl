# technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

read_def $::env(FLOW_INPUT)

# one nominal extraction with the kit's rules; vias take the technology LEF's cut resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set nominal $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_nominal.spef
write_spef $nominal

# the kit's reference rules are nominal only, so each corner scales the capacitance by the spread of the kit's
# max and min rule sets and keeps the resistance, as sign-off does
set file [open $nominal]
set text [read $file]
close $file
set unit [string first "*C_UNIT 1 PF" $text]
if {$unit < 0} {
    error "extract: $nominal has no capacitance unit of 1 PF to scale"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef w]
    puts -nonewline $file [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
    close $file
}
file delete $nominal
