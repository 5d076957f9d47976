# usage: CHECK_DEF=placed.def openroad -exit scripts/check_floorplan.tcl

set def_file $::env(CHECK_DEF)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {text} {
    puts "FAIL $text"
    incr ::faults
}

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# targets
set utilization_target 0.53
set utilization_ceiling 0.60
set aspect_target 3.0
set columns {u_field u_luma_extract u_cur u_chroma_extract}
set spacing_plans {{10.0 40.0 10.0} {5.0 30.0 5.0}}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal4 Metal5 TopMetal1}
set chain_count 8
set register_chain 7

# outline and utilization
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_target) > 0.02} {
    fault "outline: aspect [format %.3f $aspect], planned $aspect_target"
}
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization < $utilization_target - 0.005 || $utilization > $utilization_ceiling} {
    fault "utilization [format %.3f $utilization], from $utilization_target to $utilization_ceiling allowed"
}

# macros: two rows of four, bank 0 north in R0, bank 1 south mirrored, columns west to east with the planned spaces
set column_boxes {}
foreach column $columns {
    foreach bank {0 1} {
        set inst [$block findInst $column.u_bank$bank.u_macro]
        if {$inst eq "NULL"} {
            fault "macro $column.u_bank$bank.u_macro is missing"
            continue
        }
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {$bank == 0 && ($orient ne "R0" || [$box yMax] != [$core yMax])} {
            fault "macro [$inst getName] is $orient at the top [um [$box yMax]], planned R0 flush with the north core edge"
        }
        if {$bank == 1 && ($orient ne "MX" || [$box yMin] != [$core yMin])} {
            fault "macro [$inst getName] is $orient at the bottom [um [$box yMin]], planned MX flush with the south core edge"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fault "macro [$inst getName] is not fixed"
        }
        dict set column_boxes $column $bank [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set spaces {}
set previous ""
foreach column $columns {
    lassign [dict get $column_boxes $column 0] north_left - north_right
    lassign [dict get $column_boxes $column 1] south_left - south_right
    if {$north_left != $south_left} {
        fault "column $column: the banks stand at x [um $north_left] and [um $south_left], not one above the other"
    }
    if {$previous ne ""} {
        lappend spaces [um [expr {$north_left - $previous}]]
    }
    set previous $north_right
}
set planned 0
foreach plan $spacing_plans {
    if {[lmap space $plan { format %.2f $space }] eq $spaces} {
        set planned 1
    }
}
if {!$planned} {
    fault "macro spaces $spaces um, planned one of: $spacing_plans"
}
lassign [dict get $column_boxes u_luma_extract 0] - macro_bottom gap_left
lassign [dict get $column_boxes u_cur 0] gap_right
lassign [dict get $column_boxes u_field 1] - - - channel_bottom
set channel_top $macro_bottom

# keep-outs: standard cells only in the channel between the rows and in the stream gap
set outside 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        fault "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    set in_channel [expr {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top}]
    set in_gap [expr {[$box xMin] >= $gap_left && [$box xMax] <= $gap_right}]
    if {!$in_channel && !$in_gap} {
        if {[incr outside] <= 5} {
            fault "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) lies outside the channel and the gap"
        }
    }
}
if {$outside > 5} {
    fault "[expr {$outside - 5}] more cells outside the channel and the gap"
}

# pins: streams at the gap's mouths, register port and scan west at the channel's height
foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        fault "pin $name is not placed"
        continue
    }
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {[$layer getName] ni $signal_layers} {
        fault "pin $name is on [$layer getName]"
    }
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match isp_* $name]} {
        set side north
        set good [expr {[$box yMax] == [[$block getDieArea] yMax] && $middle_x > $gap_left && $middle_x < $gap_right}]
    } elseif {[string match dma_* $name] || $name in {clk rst_n}} {
        set side south
        set good [expr {[$box yMin] == [[$block getDieArea] yMin] && $middle_x > $gap_left && $middle_x < $gap_right}]
    } else {
        set side west
        set good [expr {[$box xMin] == [[$block getDieArea] xMin] && $middle_y > $channel_bottom && $middle_y < $channel_top}]
    }
    if {!$good} {
        fault "pin $name at ([um $middle_x], [um $middle_y]) is off its place on the $side edge"
    }
}

# supply: both nets, pinned on TopMetal1, on the grid's layers only
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fault "supply net $name is missing"
        continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $pin_layers] ne "TopMetal1"} {
        fault "supply $name has pins on [lsort -unique $pin_layers], planned TopMetal1"
    }
    # the stacks' min-area pads (DRCFILL) on the layers between are part of their vias
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box getWireShapeType] eq "DRCFILL"} continue
            if {$layer ne "NULL" && [$layer getName] ni $supply_layers} {
                fault "supply $name has a wire on [$layer getName]"
                break
            }
        }
    }
}

# routing layers in the flow's settings and on the signal wires
foreach script [glob -nocomplain flow/*.tcl] {
    set text [read [set channel [open $script]]]
    close $channel
    foreach {- low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)-(\S+)} $text] {
        if {$low ni $signal_layers || $high ni $signal_layers} {
            fault "$script routes signals on $low to $high"
        }
    }
    foreach {- low high} [regexp -all -inline {set_routing_layers[^\n]*-clock\s+(\S+)-(\S+)} $text] {
        if {$low ni $signal_layers || $high ni $signal_layers} {
            fault "$script routes clocks on $low to $high"
        }
    }
}
set text [read [set channel [open $def_file]]]
close $channel
set nets_section [string range $text [string first "\nNETS " $text] end]
foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $nets_section] {
    if {$layer ni $signal_layers} {
        fault "a signal net is routed on $layer"
        break
    }
}

# scan: eight chains from scan_in to scan_out, every flop once, one clock a chain, none ending on a synchronizer's first stage
# repair before the clock tree strings slew buffers along scan_en, which the
# tree stage replaces, so the walk back to a port may be long
proc clock_source {net} {
    for {set depth 0} {$depth < 4096} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [plain_name $bterm]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "none"
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "none"
        }
        set net [$input getNet]
    }
    return "none"
}

# the scan data pin fed by a net, through buffers, hold delay cells and pairs of inverters
proc repeater_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
        return ""
    }
    if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
        return [list [[$inst findITerm X] getNet] 0]
    }
    if {[string match sg13g2_inv* $master]} {
        return [list [[$inst findITerm Y] getNet] 1]
    }
    return ""
}

proc next_flop {net {inverted 0} {depth 0}} {
    if {$depth > 16} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {!$inverted && [[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set step [repeater_output $iterm]
        if {$step eq ""} continue
        lassign $step output flips
        set found [next_flop $output [expr {$inverted ^ $flips}] [expr {$depth + 1}]]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

proc reaches_port {net name {inverted 0} {depth 0}} {
    if {$depth > 16} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {!$inverted && [plain_name $bterm] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set step [repeater_output $iterm]
        if {$step eq ""} continue
        lassign $step output flips
        if {[reaches_port $output $name [expr {$inverted ^ $flips}] [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

set flops {}
foreach inst $cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [clock_source $enable] ne "scan_en"} {
            fault "[$inst getName] has no scan enable"
        }
    }
}
if {![dict size $flops]} {
    fault "no scan flops"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm ""
    foreach candidate [$block getBTerms] {
        if {[plain_name $candidate] eq "scan_in\[$chain\]"} {
            set bterm $candidate
        }
    }
    if {$bterm eq "" || [$bterm getNet] eq "NULL"} {
        fault "chain $chain: scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set last ""
    while {[set flop [next_flop $net]] ne ""} {
        set name [$flop getName]
        if {![dict exists $flops $name] || [dict get $flops $name]} {
            fault "chain $chain: $name is no free scan flop"
            break
        }
        dict set flops $name 1
        lappend clocks [clock_source [[$flop findITerm CLK] getNet]]
        set last $flop
        set net [[$flop findITerm Q] getNet]
        incr length
    }
    if {![reaches_port $net "scan_out\[$chain\]"]} {
        fault "chain $chain: ends at [expr {$last eq "" ? "scan_in" : [$last getName]}], not at scan_out\[$chain\]"
    }
    set clocks [lsort -unique $clocks]
    set expected [expr {$chain == $register_chain ? "cfg_clk" : "clk"}]
    if {$clocks ne $expected} {
        fault "chain $chain: clocked by $clocks, planned $expected"
    }
    if {$last ne "" && [string match *meta_q* [plain_name $last]]} {
        fault "chain $chain: ends on the synchronizer stage [$last getName]"
    }
    puts "chain $chain: $length flops on $clocks"
}
set missing [llength [lmap {name seen} $flops { expr {$seen ? [continue] : $name} }]]
if {$missing} {
    fault "$missing scan flops are on no chain"
}

puts [format "floorplan check: core %.2f x %.2f um, utilization %.1f%%, spaces %s um, %d scan flops, %d faults" \
    $core_width $core_height [expr {100 * $utilization}] $spaces [dict size $flops] $faults]
if {$faults} {
    exit 1
}
