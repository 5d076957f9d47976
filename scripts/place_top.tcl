set views $::env(VIEWS_DIR)
set out $::env(TOP_DIR)
set design tnr
set top ${design}_top
set instance u_$design
set corners {slow fast}
set corner_libs [dict create slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)]
set_thread_count $::env(THREADS)

set figures {}
proc figure {key value} {
    dict set ::figures $key $value
}
proc write_report {result} {
    set report [open $::out/place_top.txt w]
    dict for {key value} $::figures {
        puts $report "$key $value"
    }
    puts $report "result $result"
    close $report
}
proc fail {message} {
    if {![info exists ::env(TOP_CORNER)]} {
        write_report "FAIL $message"
    }
    puts "place-top: FAIL $message"
    exit 1
}

# each corner is timed in a session of its own: with both models loaded, the fast scene takes the macro clock
# tree delay of the model read first (the slow one) and reads hold about 0.3 ns wrong at the register port
if {[info exists ::env(TOP_CORNER)]} {
    set corner $::env(TOP_CORNER)
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $views/$design.lef
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_liberty $views/${design}_$corner.lib
    read_def $out/$top.def
    read_spef $out/$top.spef
    read_sdc $views/${design}_func.sdc

    report_worst_slack -max -digits 3 > $out/timing_$corner.rpt
    report_worst_slack -min -digits 3 >> $out/timing_$corner.rpt
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $out/timing_$corner.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $out/timing_$corner.rpt

    set report [open $out/timing_$corner.rpt]
    set text [read $report]
    close $report
    set result [open $out/timing_$corner.txt w]
    foreach {min_max key} {max wns min whs} {
        if {![regexp "worst slack $min_max (-?\\d+\\.\\d+)" $text -> value]} {
            fail "no constrained path at the $corner corner ($min_max)"
        }
        puts $result "$key $value"
    }
    close $result
    exit
}

# delivered views
file mkdir $out
file delete -force $out/place_top.txt $out/route_drc.rpt $out/timing_slow.txt $out/timing_fast.txt
foreach name [list $design.lef ${design}_slow.lib ${design}_fast.lib $design.v ${design}_func.sdc] {
    if {![file readable $views/$name]} {
        fail "view $views/$name is missing"
    }
}

# ports from the netlist's module header
set netlist [open $views/$design.v]
set ports {}
set in_header 0
while {[gets $netlist line] >= 0} {
    if {[regexp "^module $design\\M" $line]} {
        set in_header 1
        continue
    }
    if {!$in_header} continue
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction msb lsb name]} {
        lappend ports [list $name $direction $msb $lsb]
    } elseif {[llength $ports]} {
        break
    }
}
close $netlist
if {![llength $ports]} {
    fail "$views/$design.v holds no module $design with ports"
}
set port_bits {}
foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb eq ""} {
        dict set port_bits $name $direction
        continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        dict set port_bits "$name\[$bit\]" $direction
    }
}

# top netlist: the block alone, each port wired to a top port of the same name
set netlist [open $out/$top.v w]
puts $netlist "module $top ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
    lassign $port name direction msb lsb
    puts $netlist [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
set connections [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}]
puts $netlist "  $design $instance ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist

# kit, then the block's abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || ![$master isBlock]} {
    fail "$views/$design.lef holds no block $design"
}

# abstract pins against the netlist
set lef_bits {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getName] [$mterm getSigType]
        continue
    }
    dict set lef_bits [$mterm getName] [string tolower [$mterm getIoType]]
}
dict for {bit direction} $port_bits {
    if {![dict exists $lef_bits $bit]} {
        fail "netlist port $bit has no pin in $design.lef"
    }
    if {[dict get $lef_bits $bit] ne $direction} {
        fail "pin $bit is [dict get $lef_bits $bit] in $design.lef and $direction in the netlist"
    }
}
dict for {bit direction} $lef_bits {
    if {![dict exists $port_bits $bit]} {
        fail "pin $bit of $design.lef is not in the netlist"
    }
}
if {[lsort [dict keys $supplies]] ne {VDD VSS}} {
    fail "the supply pins of $design.lef are [lsort [dict keys $supplies]], not VDD and VSS"
}

# the models' pins against the netlist
foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_liberty $views/${design}_$corner.lib
    dict for {bit direction} $port_bits {
        set pin [get_lib_pins -quiet ${design}_$corner/$design/$bit]
        if {![llength $pin]} {
            fail "netlist port $bit has no pin in ${design}_$corner.lib"
        }
        if {[get_property $pin direction] ne $direction} {
            fail "pin $bit is [get_property $pin direction] in ${design}_$corner.lib and $direction in the netlist"
        }
    }
}

read_verilog $out/$top.v
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# die: the block with a channel on every side for the wires to its pins
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
set channel 50.4
set die_width [expr {$block_width + 2 * $channel}]
set die_height [expr {$block_height + 2 * $channel}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
figure die_um [format "%.2f x %.2f" $die_width $die_height]

# tracks as in the block, so that its pins stay on them
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# block R0, ISP pins north
place_macro -macro_name $instance -location [list $channel $channel] -orientation R0 -exact
set inst [$block findInst $instance]
$inst setPlacementStatus FIRM
lassign [$inst getOrigin] origin_x origin_y
figure block_origin_um [format "%.2f %.2f" [microns $origin_x] [microns $origin_y]]
figure block_orientation [$inst getOrient]

# the block inside the die with its channel, and on the tracks
set box [$inst getBBox]
set die [$block getDieArea]
set margin [expr {round($channel * $dbu)}]
if {[$box xMin] - [$die xMin] < $margin || [$box yMin] - [$die yMin] < $margin \
        || [$die xMax] - [$box xMax] < $margin || [$die yMax] - [$box yMax] < $margin} {
    fail "$instance does not keep the $channel um channel inside the die"
}
if {$origin_x % round(0.48 * $dbu) || $origin_y % round(0.42 * $dbu)} {
    fail "$instance stands off the routing tracks"
}

# top pins on the die edge facing the block's own, on the same layer
set sides {
    north {isp_*}
    south {dma_* clk rst_n}
    west {cfg_* reg_* scan_*}
}
set side_counts {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set width [microns [$shape getDX]]
    set height [microns [$shape getDY]]
    set x_middle [microns [expr {$origin_x + ([$shape xMin] + [$shape xMax]) / 2}]]
    set y_middle [microns [expr {$origin_y + ([$shape yMin] + [$shape yMax]) / 2}]]
    if {[$shape yMax] == [$master getHeight]} {
        set side north
        set location [list $x_middle [expr {$die_height - $height / 2}]]
    } elseif {[$shape yMin] == 0} {
        set side south
        set location [list $x_middle [expr {$height / 2}]]
    } elseif {[$shape xMin] == 0} {
        set side west
        set location [list [expr {$width / 2}] $y_middle]
    } elseif {[$shape xMax] == [$master getWidth]} {
        set side east
        set location [list [expr {$die_width - $width / 2}] $y_middle]
    } else {
        fail "pin $name of $design.lef does not lie on the block's edge"
    }
    set planned ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned $edge
            }
        }
    }
    if {$side ne $planned} {
        fail "pin $name is on the block's $side edge, planned [expr {$planned eq "" ? "nowhere" : $planned}]"
    }
    dict incr side_counts $side
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -force_to_die_boundary
}
figure pins $side_counts

# legal placement
if {[catch {check_placement -verbose -report_file_name $out/placement.rpt} message]} {
    fail "placement is not legal ($message, placement.rpt)"
}

# supplies: TopMetal2 straps across the die, joined to the block's TopMetal1 pins by a macro grid
add_global_connection -net VDD -inst_pattern "^$instance\$" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern "^$instance\$" -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_width 5.0
set strap_pitch 75.6
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set strap_offset [expr {$channel + 10.0}]
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing \
    -offset $strap_offset -starts_with POWER
define_pdn_grid -name block -macro -instances $instance -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
if {[catch pdngen message]} {
    fail "the supply grid cannot be built ($message, see the log)"
}
figure strap_width_um $strap_width
figure strap_pitch_um $strap_pitch

# every TopMetal1 pin shape of the block under at least one via from a strap of its net
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no net $net_name"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $net_name && [$iterm getNet] ne $net} {
            fail "$instance/$net_name is not on $net_name"
        }
    }
    set shapes {}
    foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach shape [$mpin getGeometry] {
            lappend shapes [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
                [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]]
        }
    }
    set fed {}
    set vias 0
    set cuts 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [$wire getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "TopMetal1"} continue
            incr vias
            set params [$via getViaParams]
            incr cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
            lassign [$wire getViaXY] x y
            foreach shape $shapes {
                lassign $shape x_min y_min x_max y_max
                if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                    dict incr fed $shape
                }
            }
        }
    }
    if {[dict size $fed] < [llength $shapes]} {
        fail "[expr {[llength $shapes] - [dict size $fed]}] of the [llength $shapes] TopMetal1 pins of $net_name have no via from TopMetal2"
    }
    figure ${net_name}_feed "[llength $shapes] pins, $vias vias, $cuts cuts"
    if {[catch {check_power_grid -net $net_name} message]} {
        fail "$net_name is not one connected grid ($message)"
    }
}

# signal routes on Metal1 to Metal5
set_routing_layers -signal Metal1-Metal5
if {[catch {global_route -congestion_report_file $out/congestion.rpt} message]} {
    fail "global route overflows ($message, congestion.rpt)"
}
figure overflow 0
detailed_route -output_drc $out/route_drc.rpt -verbose 0
if {![file exists $out/route_drc.rpt]} {
    fail "the router wrote no DRC report"
}
set report [open $out/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
figure drc_markers $markers
if {$markers} {
    fail "the router left $markers DRC markers (route_drc.rpt)"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} {
        fail "net [$net getName] is not routed"
    }
}

report_wire_length -net * -detailed_route -file $out/wire_length.txt
set total 0.0
set longest 0.0
set lengths [open $out/wire_length.txt]
while {[gets $lengths line] >= 0} {
    if {[regexp {^\S+ (\S+) ([0-9.]+) } $line -> name length]} {
        set total [expr {$total + $length}]
        set longest [expr {max($longest, $length)}]
    }
}
close $lengths
figure wire_um [format %.0f $total]
figure longest_net_um [format %.1f $longest]

check_antennas -report_file $out/antenna.rpt
set antennas [ant::antenna_violation_count]
figure antenna_violations $antennas
if {$antennas} {
    fail "$antennas antenna violations (antenna.rpt)"
}

write_def $out/$top.def
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$top.spef

# timing: a session for each corner, with the block's own constraints on the top's ports; the clocks stay ideal,
# so the timer puts the edge at the block's registers and takes each model's clock tree path off at its clock pins,
# as the port budgets count from the registers' clock
foreach corner $corners {
    set ::env(TOP_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -no_splash -exit [info script] > $out/timing_$corner.log 2>@1}]} {
        set log [open $out/timing_$corner.log]
        set lines [split [read $log] \n]
        close $log
        set message [lsearch -inline -regexp $lines {^place-top: FAIL|^Error}]
        unset ::env(TOP_CORNER)
        fail "$corner timing: [expr {$message eq "" ? "the session ended without figures" : $message}]"
    }
    unset ::env(TOP_CORNER)
    set result [open $out/timing_$corner.txt]
    set slacks [read $result]
    close $result
    figure ${corner}_wns_ns [dict get $slacks wns]
    figure ${corner}_whs_ns [dict get $slacks whs]
}
foreach {corner kind key} {slow setup wns slow hold whs fast hold whs} {
    set value [dict get $figures ${corner}_${key}_ns]
    if {$value < 0} {
        fail "$corner $kind misses by [format %.3f [expr {-$value}]] ns (timing_$corner.rpt)"
    }
}

write_report PASS
puts [format "place-top: PASS die %s um, %s %s at (%s) um, wire %s um, overflow %d, DRC markers %d, slow WNS %.3f WHS %.3f ns, fast WNS %.3f WHS %.3f ns" \
    [dict get $figures die_um] $instance [dict get $figures block_orientation] [join [dict get $figures block_origin_um] {, }] \
    [dict get $figures wire_um] [dict get $figures overflow] [dict get $figures drc_markers] \
    [dict get $figures slow_wns_ns] [dict get $figures slow_whs_ns] [dict get $figures fast_wns_ns] [dict get $figures fast_whs_ns]]
