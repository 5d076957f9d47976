source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setDoNotTouch 1
    }
}

# extraction reaches the timer through a SPEF file
set parasitics [file rootname $::env(FLOW_OUTPUT)].spef
proc extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::parasitics
    read_spef $::parasitics
}
extract

# setup at the slow corner, hold at the fast one and the limits, on extracted wires
proc violations {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set limits 0
    foreach check {max_slew max_capacitance max_fanout} {
        with_output_to_variable text { report_check_types -$check -violators }
        incr limits [regexp -all -line {\(VIOLATED\)$} $text]
    }
    return [list $setup $hold $limits]
}
lassign [violations] setup hold limits
puts "eco: before, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $limits limit violations"

# hold is held to 0.05 ns at sign-off; the sign-off's fast corner takes the extraction's minimum RC, which read
# 17 ps less hold than this nominal extraction on an SRAM mask input, so the repair aims 0.03 ns higher
set hold_target 0.08
set rounds 0
while {($setup < 0 || $hold < $hold_target || $limits > 0) && $rounds < 2} {
    incr rounds

    # only new and resized cells move; everything else is locked for the round
    remove_fillers
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend placed $inst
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
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_target
    foreach inst $placed {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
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
    puts "eco: after round $rounds, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $limits limit violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.txt

save_stage

extract
report_stage_timing $::env(REPORTS_DIR)/eco_timing.txt
