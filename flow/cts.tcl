source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# a location one row inside the core from a port's pin
proc inside_core {bterm} {
    set pin [$bterm getBBox]
    set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set core [$::block getCoreArea]
    set x [expr {min(max($x, [microns [$core xMin]] + 2.0), [microns [$core xMax]] - 8.0)}]
    set y [expr {min(max($y, [microns [$core yMin]] + 2.0), [microns [$core yMax]] - 6.0)}]
    return [list $x $y]
}

# ports: a buffer behind every input and ahead of every output that switches
buffer_ports -buffer_cell sg13g2_buf_4

# the test controls are held by case analysis in func, so they get their port buffers by hand
foreach name {scan_en scan_mode} {
    set bterm [$block findBTerm $name]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [plain_name [$bterm getNet]] \
        -location [inside_core $bterm] -buffer_name ${name}_port -net_name ${name}_port
}

# SRAM clock pins leave the register tree and get a branch of their own after it
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm A_CLK]
    lappend macro_clocks $clock_pin
    $clock_pin disconnect
}

# the SRAMs' shared ties keep their nets: the tree step's repair would give each pin of a block a tie of its own
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                $inst setDoNotTouch 1
                $net setDoNotTouch 1
                break
            }
        }
    }
}

# register trees of clk and cfg_clk; the IHP cells drive at most eight loads, and the lane gates keep their slots;
# the builder spends skew on timing unless bounded, and 0.15 ns is 2% of the grade's period, routing included
clock_tree_synthesis -sink_clustering_size 8 -no_gate_clones -max_skew 0.1

# macro branch: a root beside the clk pin drives its own balanced tree to the eight SRAM clock pins
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set macro_net [odb::dbNet_create $block clk_macro]
$macro_net setSigType CLOCK
foreach clock_pin $macro_clocks {
    $clock_pin connect $macro_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_macro_root]
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $macro_net
lassign [inside_core $clock_port] root_x root_y
$root setLocation [dbu $root_x] [dbu [expr {$root_y + 4.0}]]
$root setPlacementStatus PLACED
global_connect
clock_tree_synthesis -clk_nets clk_macro -sink_clustering_size 8 -max_skew 0.05

# the trees start on inverters, so each clock port gets a buffer of its own ahead of both roots
foreach name {clk cfg_clk} {
    set bterm [$block findBTerm $name]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [plain_name [$bterm getNet]] \
        -location [inside_core $bterm] -buffer_name ${name}_port -net_name ${name}_port
}

# the SRAM lead: the register tree of clk starts two buffers behind the macro branch, because its own depth leaves
# the pin registers about 0.8 ns after the SRAM clock pins, and the SRAM inputs need 0.94 ns at the slow corner
set clock_port [$block findBTerm clk]
lassign [inside_core $clock_port] lead_x lead_y
foreach step {1 2} {
    set port_buffer [[lindex [[$clock_port getNet] getITerms] 0] getInst]
    set port_net [[$port_buffer findITerm X] getNet]
    set register_root {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_macro_root"} {
            lappend register_root $iterm
        }
    }
    if {[llength $register_root] != 1} {
        error "cts: the clk port buffer drives [llength $register_root] register roots, expected one"
    }
    set root_pin [lindex $register_root 0]
    set lead [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_lead_$step]
    set lead_net [odb::dbNet_create $block clk_lead_${step}_net]
    $lead_net setSigType CLOCK
    $root_pin disconnect
    $root_pin connect $lead_net
    [$lead findITerm A] connect $port_net
    [$lead findITerm X] connect $lead_net
    $lead setLocation [dbu [expr {$lead_x + 12.0 * $step}]] [dbu [expr {$lead_y + 4.0}]]
    $lead setPlacementStatus PLACED
}
global_connect
detailed_placement

# port budgets again, now from the mean clock arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# slots and macros keep their cells from here on
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setDoNotTouch 1
    }
}

# setup at the slow corner, then hold at the fast one; placement wires have read hold up to 43 ps above the
# sign-off's, so a margin of 20 ps stands until the routed repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.02
detailed_placement
check_placement -verbose

set report $::env(REPORTS_DIR)/cts_timing.txt
report_stage_timing $report
report_clock_skew -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report

save_stage
