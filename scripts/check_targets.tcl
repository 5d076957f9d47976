# usage: FLOORPLAN_DEF=floorplan.def TREE_DEF=cts.def [TREE_SPEF=final.spef] REPORT=targets.txt openroad -exit scripts/check_targets.tcl

set report_file $::env(REPORT)
set report [open $report_file w]
set faults 0
set sections {}

proc say {text} {
    puts $text
    puts $::report $text
}

proc fault {text} {
    say "FAIL $text"
    incr ::faults
}

proc um2 {value} {
    return [expr {double($value) / $::dbu / $::dbu}]
}

# utilization at the floorplan, each flop at its scan twin's size as the outline was derived
set utilization_target 0.53
set utilization_tolerance 0.005
set floorplan_def $::env(FLOORPLAN_DEF)
if {![file exists $floorplan_def]} {
    fault "utilization: no floorplan at $floorplan_def"
} else {
    # a database of its own, apart from the clock tree's below
    set db [odb::dbDatabase_create]
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        odb::read_lef $db $lef
    }
    set block [[odb::read_def [$db getTech] $floorplan_def] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        if {[regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> kind]} {
            set master [$db findMaster sg13g2_s$kind]
        }
        set area [um2 [expr {[$master getWidth] * [$master getHeight]}]]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [um2 [expr {[$core dx] * [$core dy]}]]
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    say "== utilization at the floorplan ([file tail $floorplan_def])"
    say [format "cells with scan   %12.1f um2" $cell_area]
    say [format "macros            %12.1f um2" $macro_area]
    say [format "core              %12.1f um2 (%.2f x %.2f um)" $core_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    say [format "utilization       %12.2f %% (target %.0f %%, within %.1f points)" [expr {100 * $utilization}] \
        [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
    if {abs($utilization - $utilization_target) > $utilization_tolerance} {
        fault [format "utilization: %.2f %% at the floorplan, target %.0f %%" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
    }
    lappend sections utilization
}

# clock tree: insertion delay and skew at the slow corner, from the clock-tree or routed layout
set tree_def [expr {[info exists ::env(TREE_DEF)] ? $::env(TREE_DEF) : ""}]
if {$tree_def eq "" || ![file exists $tree_def]} {
    fault "clock tree: the clock-tree stage is missing (no clock-tree or routed DEF[expr {$tree_def eq "" ? "" : " at $tree_def"}])"
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_def $tree_def
    set block [ord::get_db_block]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl

    # the tree's own figures, without on-chip variation
    unset_timing_derate
    set_propagated_clock [all_clocks]
    if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
        read_spef $::env(TREE_SPEF)
        set parasitics "extracted, [file tail $::env(TREE_SPEF)]"
        set extracted 1
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
        set extracted 0
    }

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        }
    }

    say "== clock tree ([file tail $tree_def], slow corner, parasitics $parasitics, no derate)"
    set figures {}
    foreach clock {clk cfg_clk} {
        # a port that still drives its sinks directly has no tree
        set port_net [[$block findBTerm $clock] getNet]
        set direct [llength [$port_net getITerms]]
        if {$direct > 64} {
            fault "clock tree: $clock drives $direct pins straight from its port, so [file tail $tree_def] holds no tree"
            continue
        }

        set registers {}
        set srams {}
        foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {[get_full_name [$pin instance]] in $macros} {
                lappend srams $pin
            } else {
                lappend registers $pin
            }
        }
        foreach {kind pins} [list registers $registers "SRAM clock pins" $srams all [concat $registers $srams]] {
            if {![llength $pins]} {
                if {$kind ne "SRAM clock pins" || $clock eq "clk"} {
                    fault "clock tree: no $kind on $clock"
                }
                continue
            }
            set latencies {}
            foreach pin $pins {
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival eq "" || $arrival > 1e20} {
                    fault "clock tree: no arrival of $clock at [get_full_name $pin]"
                    continue
                }
                lappend latencies $arrival
            }
            if {![llength $latencies]} continue
            set latencies [lsort -real $latencies]
            set shortest [lindex $latencies 0]
            set longest [lindex $latencies end]
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            dict set figures $clock $kind [list [llength $latencies] $shortest $mean $longest [expr {$longest - $shortest}]]
        }
    }

    say "-- insertion delay (ns)"
    say [format "%-8s %-16s %7s %8s %8s %8s" clock sinks count min mean max]
    dict for {clock kinds} $figures {
        dict for {kind row} $kinds {
            lassign $row count shortest mean longest
            say [format "%-8s %-16s %7d %8.3f %8.3f %8.3f" $clock $kind $count $shortest $mean $longest]
        }
    }

    # the registers on clk within 2 % of the grade's 7.24 ns period; cfg_clk is reported only
    set skew_target 0.150
    say "-- clock skew (ns, latest minus earliest arrival)"
    say [format "%-8s %-16s %8s %12s" clock sinks skew target]
    dict for {clock kinds} $figures {
        dict for {kind row} $kinds {
            set target [expr {$clock eq "clk" && $kind eq "registers" ? [format "at most %.3f" $skew_target] : ""}]
            say [format "%-8s %-16s %8.3f %12s" $clock $kind [lindex $row 4] $target]
        }
    }

    # the skew target is judged on the routed block with the router's parasitics, since estimates from placement
    # read well above the extraction; a clock-tree layout is reported only
    if {[dict exists $figures clk registers]} {
        set skew [lindex [dict get $figures clk registers] 4]
        if {$extracted && $skew > $skew_target} {
            fault [format "clock skew: clk registers %.3f ns, target at most %.3f ns" $skew $skew_target]
        } elseif {!$extracted && $routed} {
            fault "clock skew: [file tail $tree_def] is routed but has no extracted parasitics, so the clk target cannot be judged"
        } elseif {!$extracted} {
            say [format "clk registers: the target of at most %.3f ns is not judged before routing" $skew_target]
        }
    }
    foreach clock {clk cfg_clk} {
        if {![dict exists $figures $clock all]} {
            fault "clock tree: no figures for $clock"
        }
    }
    if {[dict exists $figures clk all] && [dict exists $figures cfg_clk all]} {
        lappend sections "insertion delay" "clock skew"
    }
}

# shared ties in the routed block: at most eight tied pins each, and no more than the release allows
set tie_limit 2000
set tie_fanout 8
if {$tree_def ne "" && [file exists $tree_def]} {
    set ties 0
    set tied_pins 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name ni {sg13g2_tielo sg13g2_tiehi}} continue
        incr ties
        set net [[$inst findITerm [expr {$name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        incr tied_pins $loads
        if {$loads > $tie_fanout} {
            fault "ties: [$inst getName] drives $loads pins, limit $tie_fanout"
        }
    }
    say "== ties ([file tail $tree_def])"
    say [format "tie cells         %12d (goal at most %d)" $ties $tie_limit]
    say [format "tied pins         %12d (at most %d a tie)" $tied_pins $tie_fanout]
    if {$ties > $tie_limit} {
        fault "ties: $ties tie cells in [file tail $tree_def], goal at most $tie_limit"
    }
    lappend sections ties
}

# hold cells in the routed block, by the kind of pin that each one finally delays
proc is_hold_cell {inst} {
    return [regexp {^hold\d+$} [$inst getName]]
}

proc endpoint_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {[regexp {^A_(DIN|BM)\[} $pin] ? "SRAM data or mask" : "SRAM address or control"}]
    }
    set cell [$master getName]
    if {[regexp {^sg13g2_s?lgcp_} $cell] && $pin in {GATE SCE}} {
        return "clock-gate enable"
    }
    if {[regexp {^sg13g2_s?df} $cell]} {
        if {$pin eq "D"} {
            return "flop data"
        }
        if {$pin in {SCD SCE}} {
            return "flop scan input"
        }
    }
    return other
}

# the pins that a hold cell reaches through any hold cells after it, as {kind pin} pairs
proc hold_endpoints {inst} {
    set name [$inst getName]
    if {[dict exists $::hold_reach $name]} {
        return [dict get $::hold_reach $name]
    }
    dict set ::hold_reach $name {}
    set reached {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            lappend reached [list "output port" [$bterm getName]]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            if {[is_hold_cell $next]} {
                lappend reached {*}[hold_endpoints $next]
            } else {
                lappend reached [list [endpoint_kind $load] "[$next getName]/[[$load getMTerm] getName]"]
            }
        }
    }
    set reached [lsort -unique $reached]
    dict set ::hold_reach $name $reached
    return $reached
}

if {$tree_def ne "" && [file exists $tree_def]} {
    # the resizer's hold repair names its buffers hold<N> at every stage; clock-tree, port, fanout and setup
    # buffers carry other names
    set hold_limit 2500
    set hold_reach {}
    set hold_cells 0
    set kinds {"SRAM data or mask" "SRAM address or control" "flop data" "flop scan input" "clock-gate enable" "output port" other}
    set cells_by_kind [dict create]
    set endpoints_by_kind [dict create]
    set mixed 0
    foreach inst [$block getInsts] {
        if {![is_hold_cell $inst]} continue
        incr hold_cells
        set reached [hold_endpoints $inst]
        set reached_kinds [lsort -unique [lmap pair $reached {lindex $pair 0}]]
        foreach kind $reached_kinds {
            dict incr cells_by_kind $kind
        }
        if {[llength $reached_kinds] > 1} {
            incr mixed
        }
        foreach pair $reached {
            dict set endpoints_by_kind [lindex $pair 0] [lindex $pair 1] 1
        }
    }

    say "== hold cells ([file tail $tree_def], [expr {$routed ? "routed" : "not routed"}])"
    say [format "%-24s %10s %10s" "endpoint kind" "hold cells" endpoints]
    set all_endpoints 0
    foreach kind $kinds {
        set cells [expr {[dict exists $cells_by_kind $kind] ? [dict get $cells_by_kind $kind] : 0}]
        set pins [expr {[dict exists $endpoints_by_kind $kind] ? [dict size [dict get $endpoints_by_kind $kind]] : 0}]
        incr all_endpoints $pins
        say [format "%-24s %10d %10d" $kind $cells $pins]
    }
    say [format "%-24s %10d %10d" all $hold_cells $all_endpoints]
    if {$mixed} {
        say "$mixed hold cells reach more than one kind and are counted under each"
    }
    say [format "hold cells        %12d (target at most %d)" $hold_cells $hold_limit]
    if {$hold_cells > $hold_limit} {
        fault "hold cells: $hold_cells in [file tail $tree_def], target at most $hold_limit"
    }
    lappend sections "hold cells"
}

# every section present, or the check fails
foreach section {utilization "insertion delay" "clock skew" ties "hold cells"} {
    if {$section ni $sections} {
        fault "report: section '$section' is missing"
    }
}
say "targets check: $faults faults"
close $report
if {$faults} {
    exit 1
}
