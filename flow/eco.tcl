source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setDoNotTouch 1
    }
}

# both modes at both corners: the functional mode takes over the scenes of load.tcl and the shift mode gets two
# of its own; each mode's port budgets follow its own clock arrival, so the parasitics come before the constraints
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

restore_cut_resistance

# parasitics as the sign-off takes them: one nominal extraction, its capacitance scaled by the spread of the kit's
# max and min rule sets for the slow and the fast corner
set nominal [file rootname $::env(FLOW_OUTPUT)].spef
proc extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::nominal
    set stream [open $::nominal]
    set text [read $stream]
    close $stream
    set unit [string first "*C_UNIT 1 PF" $text]
    if {$unit < 0} {
        error "eco: $::nominal has no capacitance unit of 1 PF to scale"
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set stream [open [file rootname $::env(FLOW_OUTPUT)]_$corner.spef w]
        puts -nonewline $stream [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
        close $stream
    }
    foreach {scene corner} {slow slow fast fast shift_slow slow shift_fast fast} {
        read_spef -corner $scene [file rootname $::env(FLOW_OUTPUT)]_$corner.spef
    }
}
extract
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)

# worst setup and hold of every scene, and the limits
proc violations {} {
    set setup 1e9
    set hold 1e9
    foreach scene [sta::scenes] {
        set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
        set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
    }
    set limits 0
    foreach check {max_slew max_capacitance max_fanout} {
        with_output_to_variable text { report_check_types -$check -violators }
        incr limits [regexp -all -line {\(VIOLATED\)$} $text]
    }
    return [list $setup $hold $limits]
}
proc print_slacks {label} {
    foreach scene [sta::scenes] {
        puts [format "eco: %s, %-10s setup %+.3f ns, hold %+.3f ns" $label [$scene name] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}
lassign [violations] setup hold limits
print_slacks "before"
puts "eco: before, $limits limit violations"

# the clock tree is evened out on extracted wires: the tree builder balances on its own estimates, which left
# branches of clk up to 0.1 ns from the rest, and the specification holds its registers to 0.15 ns. The macro
# branch keeps its cells and wires, and the SRAM clock pins leave the tree meanwhile, so that the SRAM lead is
# not taken for skew; they join it again in the first round, which routes their nets again
set macro_cells {}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    lappend macro_pins [list $pin $net]
    while {$net ne "NULL"} {
        $net setDoNotTouch 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[$cell getName] in $macro_cells} break
        lappend macro_cells [$cell getName]
        $cell setDoNotTouch 1
        if {[$cell getName] eq "clk_macro_root"} break
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}
proc move_macro_pins {join} {
    foreach pair $::macro_pins {
        lassign $pair pin net
        $net setDoNotTouch 0
        [$pin getInst] setDoNotTouch 0
        if {$join} {
            $pin connect $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        } else {
            $pin disconnect
        }
        [$pin getInst] setDoNotTouch 1
        $net setDoNotTouch [expr {!$join}]
    }
}
move_macro_pins 0

# the skew repair takes back any round in which a met hold check fails, though the hold repair below restores
# the specification's margin on the extracted wires; it therefore judges hold without the 0.05 ns uncertainty,
# and the constraints are read again behind it
foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold 0.0 [all_clocks]
}
set_mode func
source $::env(CLOCK_REPAIR_HOOK)
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach name $macro_cells {
    [$block findInst $name] setDoNotTouch 0
}

# every input that switches meets a buffer at its port: the repairs can join a load to a port's own net
set port_buffers 0
proc buffer_bare_ports {} {
    set added 0
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set loads [$net getITerms]
        if {![llength $loads]} continue
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        incr ::port_buffers
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] port_buffer_$::port_buffers]
        set buffered [odb::dbNet_create $::block port_buffer_${::port_buffers}_net]
        foreach load $loads {
            $load disconnect
            $load connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        set pin [$bterm getBBox]
        set core [$::block getCoreArea]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 8.0])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 4.0])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "eco: [$bterm getName] takes a port buffer"
        incr added
    }
    global_connect
    return $added
}

# the last hold repair reads extracted wires at each corner, so it aims at the specification's 0.05 ns of hold
# uncertainty alone; each round is extracted again after its route and judged on that
set rounds 0
while {$rounds == 0 || (($setup < 0 || $hold < 0 || $limits > 0) && $rounds < 3)} {
    incr rounds

    # only new and resized cells move; everything else is locked for the round
    remove_fillers
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend placed [$inst getName]
        }
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [llength [$net getITerms]]
    }

    global_route -start_incremental
    if {$rounds == 1} {
        move_macro_pins 1
        buffer_bare_ports
    }
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin 0.0
    foreach name $placed {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement

    # nets whose pins changed or moved lose their wires and are routed again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
            dict set touched $name $net
        }
    }
    set rerouted 0
    dict for {name net} $touched {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    global_route -end_incremental
    puts "eco: round $rounds, $rerouted nets routed again"

    detailed_route -top_routing_layer Metal5 -output_drc $::env(REPORTS_DIR)/eco_drc.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect

    extract
    lassign [violations] setup hold limits
    print_slacks "after round $rounds"
    puts "eco: after round $rounds, $limits limit violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.txt

save_stage

extract
report_stage_timing $::env(REPORTS_DIR)/eco_timing.txt
