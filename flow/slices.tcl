source [file join [file dirname [info script]] load.tcl]

set site_width [dbu 0.48]
set row_height [dbu 3.78]

# registers and lane clock gates, by instance name
proc sliced_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_sdf* $master] || [string match sg13g2_slgcp* $master]}]
}

# names as the RTL spells them; DEF escapes the brackets
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# vector and bit of a register, for ordering
proc bit_key {name} {
    if {[regexp {^(.*)\[([0-9]+)\](\$.*)?$} $name -> vector bit]} {
        return [list $vector $bit]
    }
    regsub {\$.*$} $name {} vector
    return [list $vector 0]
}

# a clock gate sorts just ahead of the first register that it clocks
proc order_key {inst} {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        return [bit_key [plain_name $inst]]
    }
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads [bit_key [plain_name [$iterm getInst]]]
        }
    }
    if {![llength $loads]} {
        return [bit_key [plain_name $inst]]
    }
    return [list [lindex [lsort -index 0 [lsort -integer -index 1 $loads]] 0 0] -1]
}

proc sort_by_bit {insts} {
    set keyed [lmap inst $insts { list {*}[order_key $inst] $inst }]
    return [lmap entry [lsort -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# the channel row next to a macro's pin edge, counted away from it
proc row_y {macro step} {
    set base [[$::block getCoreArea] yMin]
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set first [expr {([$box yMin] - $base) / $::row_height - 1}]
        return [expr {$base + ($first - $step) * $::row_height}]
    }
    set first [expr {([$box yMax] - $base + $::row_height - 1) / $::row_height}]
    return [expr {$base + ($first + $step) * $::row_height}]
}

proc row_orient {y} {
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "slices: no row at y [microns $y]"
}

# each cell goes to the row of the band where it lands nearest its wish, never over another
proc pack {cells wishes macro first_row rows} {
    set row_end {}
    for {set step $first_row} {$step < $first_row + $rows} {incr step} {
        dict set row_end $step [[$::block getCoreArea] xMin]
    }
    set order [lsort -real -index 1 [lmap cell $cells wish $wishes { list $cell $wish }]]
    foreach entry $order {
        lassign $entry cell wish
        set width [[$cell getMaster] getWidth]
        set left [expr {int(($wish - $width / 2) / $::site_width) * $::site_width}]
        set best ""
        dict for {step end} $row_end {
            set x [expr {max($left, $end)}]
            if {$best eq "" || $x - $left < $best_shift} {
                set best $step
                set best_x $x
                set best_shift [expr {$x - $left}]
            }
        }
        set y [row_y $macro $best]
        $cell setOrient [row_orient $y]
        $cell setLocation $best_x $y
        $cell setPlacementStatus FIRM
        dict set row_end $best [expr {$best_x + $width}]
        lappend ::slots $cell
    }
    return [expr {$first_row + $rows}]
}

proc pin_x {macro pin} {
    set box [[$macro findITerm $pin] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# pin registers in bit order along the edge: captures nearest, then data, then masks
# a free row after each band of two leaves room for the gates in front of the registers
proc place_wrapper {prefix macro} {
    set bands {{rdata_q A_DOUT capture_q A_REN enable_q A_MEN} {wdata_q A_DIN addr_q A_ADDR write_q A_WEN} {wmask_q A_BM}}
    set registers [dict get $::cells_by_unit $prefix]
    set first_row 0
    foreach band $bands {
        set cells {}
        set wishes {}
        foreach {vector pin} $band {
            foreach inst $registers {
                lassign [bit_key [plain_name $inst]] name bit
                if {$name ne "$prefix.$vector"} continue
                lappend cells $inst
                set terminal [expr {$pin in {A_DOUT A_DIN A_BM A_ADDR} ? "$pin\[$bit\]" : $pin}]
                lappend wishes [pin_x $macro $terminal]
            }
        }
        if {[llength $cells] == 0} {
            error "slices: no pin registers of $prefix in band [lindex $band 0]"
        }
        set first_row [expr {[pack $cells $wishes $macro $first_row 2] + 1}]
    }

    # clock gates of the pin registers in the free row behind the first band, each over the middle of its registers
    set gates {}
    set wishes {}
    foreach inst $registers {
        if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
        set xs {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            set load [$iterm getInst]
            if {$load ne $inst && $load in $::slots} {
                set box [$load getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        if {![llength $xs]} {
            error "slices: clock gate [plain_name $inst] clocks none of the pin registers"
        }
        lappend gates $inst
        lappend wishes [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    }
    if {[llength $gates]} {
        pack $gates $wishes $macro 2 1
    }
    return $first_row
}

# other registers of a unit, each vector spread over the macro's width in bit order, half of the band's area left to logic
proc place_spread {insts macro first_row} {
    if {![llength $insts]} {
        return $first_row
    }
    set box [$macro getBBox]
    set widths {}
    foreach inst $insts {
        lassign [bit_key [plain_name $inst]] vector bit
        dict set widths $vector [expr {max($bit + 1, [dict exists $widths $vector] ? [dict get $widths $vector] : 0)}]
    }
    set wishes [lmap inst $insts {
        lassign [bit_key [plain_name $inst]] vector bit
        expr {[$box xMin] + ($bit + 0.5) * ([$box xMax] - [$box xMin]) / [dict get $widths $vector]}
    }]
    set total 0
    foreach inst $insts { incr total [[$inst getMaster] getWidth] }
    set rows [expr {int(ceil(2.0 * $total / ([$box xMax] - [$box xMin]))) + 1}]
    return [pack $insts $wishes $macro $first_row $rows]
}

# lanes in lane order, west to east, each filling its share of the macro's width on every other row,
# so that the lane's own logic stands among its registers
proc place_lanes {unit macro first_row} {
    set lanes {}
    foreach inst [dict get $::cells_by_unit $unit] {
        if {[regexp "^$unit\\.gen_lane\\\[(\[0-9\]+)\\\]\\.u_lane\\." [plain_name $inst] -> lane]} {
            dict lappend lanes $lane $inst
        }
    }
    if {![dict size $lanes]} {
        error "slices: no lanes found in $unit"
    }
    set box [$macro getBBox]
    set share [expr {([$box xMax] - [$box xMin]) / [dict size $lanes]}]
    set last_row $first_row
    foreach lane [lsort -integer [dict keys $lanes]] {
        set left [expr {([$box xMin] + $lane * $share) / $::site_width * $::site_width}]
        set right [expr {$left + $share}]
        set x $left
        set step $first_row
        foreach inst [sort_by_bit [dict get $lanes $lane]] {
            set width [[$inst getMaster] getWidth]
            if {$x + $width > $right && $x > $left} {
                set x $left
                incr step 2
            }
            set y [row_y $macro $step]
            $inst setOrient [row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend ::slots $inst
            set x [expr {$x + $width}]
        }
        set last_row [expr {max($last_row, $step + 1)}]
    }
    return $last_row
}

# registers and gates of each unit
set cells_by_unit {}
foreach inst [$block getInsts] {
    if {![sliced_cell $inst]} continue
    set name [plain_name $inst]
    foreach unit {u_field u_luma_extract u_cur u_chroma_extract u_search u_luma_blend u_chroma_blend} {
        if {[string match $unit.* $name]} {
            dict lappend cells_by_unit $unit $inst
            foreach bank {u_bank0 u_bank1} {
                if {[string match $unit.$bank.* $name]} {
                    dict lappend cells_by_unit $unit.$bank $inst
                }
            }
        }
    }
}

proc macro_of {unit bank} {
    set macro [$::block findInst $unit.$bank.u_macro]
    if {$macro eq "NULL"} {
        error "slices: no macro $unit.$bank.u_macro"
    }
    return $macro
}

set slots {}
foreach unit {u_field u_luma_extract u_cur u_chroma_extract} {
    foreach bank {u_bank0 u_bank1} {
        set next_row($unit.$bank) [place_wrapper $unit.$bank [macro_of $unit $bank]]
    }
}

# window extractors beneath bank 0, then the SAD lanes under the luma window and the blend lanes over bank 1
foreach unit {u_luma_extract u_chroma_extract} {
    set own [lmap inst [dict get $cells_by_unit $unit] {
        if {[string match $unit.u_bank* [plain_name $inst]]} continue
        set inst
    }]
    set next_row($unit.u_bank0) [place_spread [sort_by_bit $own] [macro_of $unit u_bank0] $next_row($unit.u_bank0)]
}
place_lanes u_search [macro_of u_luma_extract u_bank0] $next_row(u_luma_extract.u_bank0)
place_lanes u_luma_blend [macro_of u_luma_extract u_bank1] $next_row(u_luma_extract.u_bank1)
place_lanes u_chroma_blend [macro_of u_chroma_extract u_bank1] $next_row(u_chroma_extract.u_bank1)

# every slot on a row's sites, turned as its row, and clear of the others
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set by_row {}
foreach inst $slots {
    set box [$inst getBBox]
    set fits 0
    foreach span [expr {[dict exists $row_spans [$box yMin]] ? [dict get $row_spans [$box yMin]] : {}}] {
        lassign $span left right orient
        if {[$box xMin] >= $left && [$box xMax] <= $right && ([$box xMin] - $left) % $site_width == 0 && [$inst getOrient] eq $orient} {
            set fits 1
        }
    }
    if {!$fits} {
        error "slices: [plain_name $inst] at ([microns [$box xMin]], [microns [$box yMin]]) is off the rows"
    }
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [plain_name $inst]]
}
dict for {y cells} $by_row {
    set end -1
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell left right name
        if {$left < $end} {
            error "slices: $name overlaps its neighbour at y [microns $y]"
        }
        set end $right
    }
}

# the slots, for the check of the routed block
set table [open [file rootname $::env(FLOW_OUTPUT)].tsv w]
puts $table "instance\tx_um\ty_um"
foreach inst $slots {
    set box [$inst getBBox]
    puts $table [format "%s\t%.3f\t%.3f" [plain_name $inst] [microns [$box xMin]] [microns [$box yMin]]]
}
close $table
puts "slices: [llength $slots] cells placed in their slots"

save_stage
