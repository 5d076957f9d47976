set_thread_count $::env(THREADS)

# libraries, slow corner first for its units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# scan flops come in after the floorplan, latches and the platform's barred cells never
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

# the library bars its clock gate so that nothing infers one; the RTL's wrapper places it on purpose, and no
# gate is inferred here
unset_dont_use sg13g2_slgcp_1

read_rtl -top $::env(TOP) $::env(RTL)

# registers pair by name with the RTL and keep their polarity, for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

synthesize -stages $::env(STAGES)

report_results > $::env(REPORTS)/synth_results.txt
report_cell_usage > $::env(REPORTS)/synth_cells.txt
report_checks -path_count 20 > $::env(REPORTS)/synth_paths.txt
report_self_check > $::env(REPORTS)/synth_self_check.txt
report_memories > $::env(REPORTS)/synth_memories.txt

write_netlist $::env(NETLIST)
