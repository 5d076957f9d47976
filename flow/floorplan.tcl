source [file join [file dirname [info script]] load.tcl]

# cell area as it will stand after scan, each flop at its scan twin's size
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        lappend macros $inst
        continue
    }
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $macros] != 8} {
    error "floorplan: expected 8 SRAM macros, found [llength $macros]"
}

# outline at the starting utilization, 3:1
set utilization 0.53
set aspect 3.0
set row_height 3.78
set site_width 0.48
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($aspect * $core_area) / $site_width)}]
# an even number of rows: with the rows turned over below, the rows beside both macro rows then face the SRAMs
# with their p-well; with an odd number the row under the north macros faces them with its n-well
set core_height [expr {$row_height * 2 * round($core_width / $aspect / $row_height / 2)}]

# release 1.2's core stays while the cells fill it within the floorplan check's half point of the starting
# utilization, so that the outline, the pins and the abstract stay as released
set released_width 3621.12
set released_height 1209.60
set released_utilization [expr {($cell_area + $macro_area) / ($released_width * $released_height)}]
if {abs($released_utilization - $utilization) <= 0.005} {
    set core_width $released_width
    set core_height $released_height
    puts [format "floorplan: release 1.2's core kept at %.2f %% utilization" [expr {100 * $released_utilization}]]
}

# columns west to east, with their spaces; the wide gap carries the streams
set macro_master [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set columns {u_field u_luma_extract u_cur u_chroma_extract}
set spacing_plans {
    {10.0 40.0 10.0}
    {5.0 30.0 5.0}
}
set spaces {}
foreach plan $spacing_plans {
    set row_width [expr {4 * $macro_width + [tcl::mathop::+ {*}$plan]}]
    if {$row_width <= $core_width} {
        set spaces $plan
        break
    }
}
set summary [format "cells %.4f mm2 with scan, macros %.4f mm2, core %.2f x %.2f um" \
    [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] $core_width $core_height]
puts "floorplan: $summary"
if {$spaces eq ""} {
    error "floorplan: the macro rows do not fit ($summary): a row needs [format %.2f $row_width] um even with 5 um spaces and a 30 um gap. Below about 0.59 mm2 of cells the vector-field pair must move to the west end of the channel, placed R90."
}
puts "floorplan: spaces [join $spaces { }] um, row [format %.2f $row_width] um"

# a margin of one row and seven sites keeps the rails' ends off the die edge
set core_left [expr {7 * $site_width}]
set core_bottom $row_height
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_right + $core_left}] [expr {$core_top + $core_bottom}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# every row turned over, so that the rows beside both macro rows face the SRAMs with their p-well: an n-well
# side came within 0.83 um of the macros' own n-well, which reaches 0.225 um past their edge (NW.b1 wants 1.8)
foreach row [$block getRows] {
    set box [$row getBBox]
    set flipped [dict get {R0 MX MX R0} [$row getOrient]]
    set name [$row getName]
    set site [$row getSite]
    set sites [$row getSiteCount]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $flipped HORIZONTAL $sites $spacing
}

# the rows beside the macro rows, turned as planned
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set core_box [$block getCoreArea]
set south_edge [expr {[microns [$core_box yMin]] + $macro_height}]
set north_edge [expr {[microns [$core_box yMax]] - $macro_height}]
foreach row [$block getRows] {
    set bottom [microns [[$row getBBox] yMin]]
    set top [microns [[$row getBBox] yMax]]
    if {$bottom >= $south_edge && $bottom - $south_edge < $row_height && [$row getOrient] ne "R0"} {
        error "floorplan: the row above the south macros at y $bottom is [$row getOrient], so its n-well faces them"
    }
    if {$top <= $north_edge && $north_edge - $top < $row_height && [$row getOrient] ne "MX"} {
        error "floorplan: the row below the north macros at y $bottom is [$row getOrient], so its n-well faces them"
    }
}

# the core as the rows and sites made it
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
if {$row_width > $core_width} {
    error "floorplan: the macro rows need [format %.2f $row_width] um, and the core came out [format %.2f $core_width] um wide"
}

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro rows: bank 0 north with pins facing south, bank 1 south mirrored with pins facing north
set manufacturing_grid 0.005
set sliver [expr {$site_width * floor(($core_width - $row_width) / 2 / $site_width)}]
set north_y [expr {$core_top - $macro_height}]
set south_top [expr {$core_bottom + $macro_height}]
set x [expr {$core_left + $sliver}]
set column_x {}
foreach column $columns space [concat $spaces 0] {
    set placed 0
    foreach inst $macros {
        if {![regexp "^${column}\\.u_bank(\[01\])\\." [$inst getName] -> bank]} continue
        if {$bank == 0} {
            place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
        } else {
            place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX -exact
        }
        $inst setPlacementStatus FIRM
        incr placed
    }
    if {$placed != 2} {
        error "floorplan: column $column has $placed of its 2 macros"
    }
    dict set column_x $column $x
    set x [expr {$x + $macro_width + $space}]
}

# hard blockages on the spaces and the row ends, where logic would only reach the channel through the gap
set gap_left [expr {[dict get $column_x u_luma_extract] + $macro_width}]
set gap_right [dict get $column_x u_cur]
set row_end [expr {[dict get $column_x u_chroma_extract] + $macro_width}]
set kept_out [list \
    [list $core_left [dict get $column_x u_field]] \
    [list [expr {[dict get $column_x u_field] + $macro_width}] [dict get $column_x u_luma_extract]] \
    [list [expr {[dict get $column_x u_cur] + $macro_width}] [dict get $column_x u_chroma_extract]] \
    [list $row_end $core_right]]
foreach span $kept_out {
    lassign $span left right
    if {$right - $left < $manufacturing_grid} continue
    create_blockage -region [list $left $core_bottom $right $south_top]
    create_blockage -region [list $left $north_y $right $core_top]
}
# rows stop 5 um short of the SRAMs' sides in the stream gap: cells flush with them break the wells' spacing to
# the macros' n-well and buried n-layer (NW.b1, NBL.b to NBL.d)
cut_rows -halo_width_x 5 -halo_width_y 0

# the rows left beside the macros, under the blockages, carry no cells and would only take rails
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $south_top] && [$box yMax] <= [dbu $north_y]} continue
    foreach span $kept_out {
        lassign $span left right
        if {[$box xMin] >= [dbu $left] && [$box xMax] <= [dbu $right]} {
            odb::dbRow_destroy $row
            break
        }
    }
}

# pins: streams at the gap's mouths, register port and scan on the west at the channel's height
set channel_bottom $south_top
set channel_top $north_y
set isp_ports [get_ports {isp_*}]
set south_ports [get_ports {dma_* clk rst_n}]
set west_ports [get_ports {cfg_clk cfg_rst_n reg_* scan_*}]
set_io_pin_constraint -pin_names $isp_ports -region top:[format %.3f-%.3f $gap_left $gap_right]
set_io_pin_constraint -pin_names $south_ports -region bottom:[format %.3f-%.3f $gap_left $gap_right]
set_io_pin_constraint -pin_names $west_ports -region left:[format %.3f-%.3f [expr {$channel_bottom + 20}] [expr {$channel_top - 20}]]
place_pins -hor_layers {Metal3} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

# macros must be legal: inside the core, on the grid, apart, turned as planned
set core [$block getCoreArea]
set grid [dbu $manufacturing_grid]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: macro $name lies outside the core"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid || $origin_y % $grid} {
        error "floorplan: macro $name is off the manufacturing grid"
    }
    set expected [expr {[string match *.u_bank0.* $name] ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
        error "floorplan: macro $name is [$inst getOrient], planned $expected"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "floorplan: macros $name and [$other getName] overlap"
        }
    }
}

set report [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_width_um [format %.2f $core_width]"
puts $report "core_height_um [format %.2f $core_height]"
puts $report "channel_height_um [format %.2f [expr {$channel_top - $channel_bottom}]]"
puts $report "spaces_um $spaces"
puts $report "sliver_um [format %.2f $sliver]"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $report

save_stage
