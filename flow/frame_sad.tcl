source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

set db [ord::get_db]
set fanout_limit 8
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set tie_pins {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set gate_master sg13g2_slgcp_1
set buffer_master sg13g2_buf_4

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# the database keeps brackets in names escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc register_base {name} {
    regsub {\$.*$} $name {} base
    return $base
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc port {name} {
    foreach bterm [$::block getBTerms] {
        if {[plain_name $bterm] eq $name} {
            return $bterm
        }
    }
    error "frame_sad: no port $name"
}

# the release as it stands; fillers go now and come back after routing
remove_fillers
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
proc pin_signature {net} {
    set ids [lmap iterm [$net getITerms] { $iterm getId }]
    return [list [llength $ids] [tcl::mathop::+ 0 {*}$ids]]
}
set released_nets {}
foreach net [$block getNets] {
    dict set released_nets [$net getName] [pin_signature $net]
}
set released_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set released_flops [register_base [plain_name $inst]] $inst
    }
}
foreach inst [$block getInsts] {
    if {[string match u_frame_sad.* [plain_name $inst]]} {
        error "frame_sad: the release already holds [plain_name $inst]"
    }
}

# released cells stay locked while new cells are placed, sized and legalized
foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
}

# the router follows every edit from here on, to route again only the nets that change
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# both modes at both corners, with the sign-off's parasitics for the released nets: the functional mode takes
# over the scenes of load.tcl and the shift mode gets two of its own; each mode's port budgets follow its own
# clock arrival, so the parasitics come before the constraints
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
proc read_parasitics {slow fast} {
    foreach {scene file} [list slow $slow fast $fast shift_slow $slow shift_fast $fast] {
        read_spef -corner $scene $file
    }
}
read_parasitics $::env(SLOW_SPEF) $::env(FAST_SPEF)
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)

proc worst_slacks {} {
    set slacks {}
    foreach scene [sta::scenes] {
        dict set slacks [$scene name] [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    return $slacks
}
proc print_slacks {label slacks} {
    dict for {scene pair} $slacks {
        lassign $pair setup hold
        set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
        set corner [lindex [split $scene _] end]
        puts [format "frame_sad: %s, %-5s %-4s setup %+.3f ns, hold %+.3f ns" $label $mode $corner $setup $hold]
    }
}
set slacks_before [worst_slacks]
print_slacks "release" $slacks_before

# the clock nets above the registers of the paths that the release meets narrowly (hold under 0.1 ns, setup
# under 0.45 ns) take no branch, since even a short stub there delays those registers by a few picoseconds
proc clock_path {inst} {
    set found {}
    set pin [$inst findITerm CLK]
    while {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set net [$pin getNet]
        dict set found $net 1
        set source [driver $net]
        if {$source eq ""} break
        set upstream [$source getInst]
        set pin [$upstream findITerm CLK]
        if {$pin eq "NULL"} {
            set pin [$upstream findITerm A]
        }
    }
    return $found
}
set narrow_nets {}
foreach {delay limit} {min 0.1 max 0.45} {
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
            set inst [$block findInst [db_name [get_full_name [$pin instance]]]]
            if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
                set narrow_nets [dict merge $narrow_nets [clock_path $inst]]
            }
        }
    }
}

# a stub on a net above every register of its clock delays launch and capture alike, and the port budgets follow
# the mean arrival, so such a net stays open to branches even where a narrow path runs below it
set clocked {}
set root_of {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    set path [clock_path $inst]
    set root [lindex [dict keys $path] end]
    dict for {net flag} $path {
        dict incr clocked $net
        dict set root_of $net $root
    }
}
set shared_nets {}
dict for {net flag} $narrow_nets {
    if {[dict get $clocked $net] == [dict get $clocked [dict get $root_of $net]]} {
        dict set shared_nets $net 1
    }
}
puts "frame_sad: [expr {[dict size $narrow_nets] - [dict size $shared_nets]}] clock nets above narrowly met paths take no\
    branch, and [dict size $shared_nets] more above every register of their clock stay open"

# the patched synthesis, one standard cell at a time; no cone reaches into the SRAMs, whose bus pins are left out
set output_pins {}
proc is_output {master pin} {
    if {![dict exists $::output_pins $master $pin]} {
        set mterm [[$::db findMaster $master] findMTerm $pin]
        dict set ::output_pins $master $pin [expr {[$mterm getIoType] eq "OUTPUT"}]
    }
    return [dict get $::output_pins $master $pin]
}
set stream [open $::env(ECO_NETLIST)]
set name ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+)\s+\\?(\S+)\s+\($} $line -> master name]} {
        set master_of($name) $master
        set pins_of($name) {}
    } elseif {$name ne "" && [regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin net]} {
        set net [string trim [string map {\\ {}} $net]]
        lappend pins_of($name) $pin $net
        if {[is_output $master_of($name) $pin]} {
            set driver_of($net) [list $name $pin]
        }
    } elseif {[string match "*);*" $line] || [regexp {^\s*RM_} $line]} {
        set name ""
    }
}
close $stream

# new registers and gates, found by name
set targets {}
foreach name [lsort [array names master_of u_frame_sad.*]] {
    if {[dict exists $scan_twin $master_of($name)] || $master_of($name) eq $gate_master} {
        lappend targets $name
        set is_target($name) 1
    }
}
if {![llength $targets]} {
    error "frame_sad: [file tail $::env(ECO_NETLIST)] holds no register under u_frame_sad"
}

# a driver that the release holds under the same name: a register (as its scan twin) or a named cell
proc released_cell {name master} {
    if {[regexp {^_[0-9]+_$} $name]} {
        return ""
    }
    if {[dict exists $::scan_twin $master]} {
        set base [register_base $name]
        if {![dict exists $::released_flops $base]} {
            error "frame_sad: register $base of the patched netlist is not in the release"
        }
        return [dict get $::released_flops $base]
    }
    set inst [$::block findInst [db_name $name]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        return $inst
    }
    return ""
}

# the net behind a port's input buffer, since the sign-off wants that buffer alone on the port
proc behind_port {name} {
    set net [[port $name] getNet]
    set readers [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $readers] != 1 || ![string match sg13g2_buf_* [[[lindex $readers 0] getMaster] getName]]} {
        error "frame_sad: port $name has no input buffer of its own"
    }
    return [[[lindex $readers 0] findITerm X] getNet]
}

# cones of the data, enable and reset pins, traced back to a released register or cell, a port or a tie
set cone {}
set queue {}
foreach name $targets {
    foreach {pin net} $pins_of($name) {
        if {$pin in {D GATE RESET_B}} {
            lappend queue $net
        }
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists source($net)]} continue
    if {![info exists driver_of($net)]} {
        set source($net) [list released [behind_port $net]]
        continue
    }
    lassign $driver_of($net) name pin
    set master $master_of($name)
    if {[dict exists $tie_pins $master]} {
        set source($net) [list tie $master]
        continue
    }
    if {[info exists is_target($name)]} {
        set source($net) new
        continue
    }
    set inst [released_cell $name $master]
    if {$inst ne ""} {
        set source($net) [list released [[$inst findITerm $pin] getNet]]
        continue
    }
    set source($net) new
    lappend cone $name
    foreach {pin input} $pins_of($name) {
        if {![is_output $master $pin]} {
            lappend queue $input
        }
    }
}
set boundary {}
foreach net [array names source] {
    if {[lindex $source($net) 0] eq "released"} {
        dict set boundary [plain_name [lindex $source($net) 1]] 1
    }
}
puts "frame_sad: [llength $targets] registers and gates, [llength $cone] cells in their cones, [dict size $boundary] released nets at the boundary"

# new cells: registers as scan flops with their names, gates with theirs, cone cells under new names
set created {}
set count(logic) 0
foreach name [concat $targets $cone] {
    set master $master_of($name)
    if {[dict exists $scan_twin $master]} {
        set master [dict get $scan_twin $master]
    }
    set new_name [expr {[info exists is_target($name)] ? $name : "frame_sad_logic_[incr count(logic)]"}]
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $new_name]]
    if {$inst eq "NULL"} {
        error "frame_sad: cannot create $new_name"
    }
    dict set created $name $inst
}

set count(net) 0
proc new_net {name} {
    if {[regexp {^_[0-9]+_$} $name] || $name eq ""} {
        set name "frame_sad_net_[incr ::count(net)]"
    }
    set net [odb::dbNet_create $::block [db_name $name]]
    if {$net eq "NULL"} {
        error "frame_sad: net $name exists already"
    }
    return $net
}

# outputs first, so that every input finds its net; clock, scan enable and scan data are wired later, and pins
# on released nets or ties wait for the placement
set new_net_of {}
dict for {name inst} $created {
    foreach {pin net} $pins_of($name) {
        if {[is_output $master_of($name) $pin]} {
            set db_net [new_net $net]
            if {$pin eq "GCLK"} {
                $db_net setSigType CLOCK
            }
            [$inst findITerm $pin] connect $db_net
            dict set new_net_of $net $db_net
        }
    }
}
set waiting {}
set tied {}
dict for {name inst} $created {
    foreach {pin net} $pins_of($name) {
        if {[is_output $master_of($name) $pin] || $pin in {CLK SCE SCD}} continue
        set iterm [$inst findITerm $pin]
        switch [lindex $source($net) 0] {
            new {
                $iterm connect [dict get $new_net_of $net]
            }
            released {
                dict lappend waiting [lindex $source($net) 1] $iterm
            }
            tie {
                dict lappend tied [lindex $source($net) 1] $iterm
            }
        }
    }
}

# read data: the released read cone gives 0 at 0x22, so each read data bit ORs in its FSAD bit under a shared
# decode of a read at 0x22; a bit whose data input is tied takes the term in the tie's place
set decode_inputs {
    sg13g2_nor4_1 {A reg_addr[7] B reg_addr[6] C reg_addr[4] D reg_addr[3]}
    sg13g2_nor3_1 {A reg_addr[2] B reg_addr[0] C reg_write}
    sg13g2_and2_1 {A reg_addr[5] B reg_addr[1]}
}
set decode [odb::dbInst_create $block [$db findMaster sg13g2_and3_1] frame_sad_read_decode]
set decode_net [new_net frame_sad_read_decode_net]
[$decode findITerm X] connect $decode_net
set count(read) 1
foreach {master inputs} $decode_inputs pin {A B C} {
    set inst [odb::dbInst_create $block [$db findMaster $master] frame_sad_read_[incr count(read)]]
    set net [new_net frame_sad_read_${pin}]
    [$inst findITerm [expr {[string match sg13g2_and* $master] ? "X" : "Y"}]] connect $net
    [$decode findITerm $pin] connect $net
    foreach {input port_name} $inputs {
        dict lappend waiting [behind_port $port_name] [$inst findITerm $input]
    }
}
set decode_loads {}
set tied_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
    set register [dict get $released_flops u_regs.rdata_q\[$bit\]]
    set data [$register findITerm D]
    set old [$data getNet]
    set fsad [dict get $new_net_of "u_frame_sad.fsad_q\[$bit\]"]
    set old_driver [[driver $old] getInst]
    if {[dict exists $tie_pins [[$old_driver getMaster] getName]]} {
        set term [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] frame_sad_read_[incr count(read)]]
        [$term findITerm A] connect $fsad
        lappend decode_loads [$term findITerm B]
        lappend tied_bits $bit
    } else {
        set term [odb::dbInst_create $block [$db findMaster sg13g2_a21o_1] frame_sad_read_[incr count(read)]]
        [$term findITerm A1] connect $fsad
        lappend decode_loads [$term findITerm A2]
        [$term findITerm B1] connect $old
    }
    $data disconnect
    set net [new_net frame_sad_read_data_$bit]
    [$term findITerm X] connect $net
    $data connect $net
}
puts "frame_sad: read data bits [join $tied_bits {, }] were tied and take the term alone"

# first places: each new cell moves to the mean of the pins it joins, over rounds; a released register pulls
# four times as hard, so that the cells that read it stand near it, and clock, reset, scan and high-fanout nets
# pull nothing
set movable {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        dict set movable $inst 1
    }
}
set pulls {}
dict for {net iterms} $waiting {
    foreach iterm $iterms {
        set pull [list fixed [centre [[driver $net] getInst]]]
        dict lappend pulls [$iterm getInst] $pull $pull $pull $pull
    }
}
dict for {inst flag} $movable {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {RESET_B SCE SCD} || [llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[dict exists $movable $neighbour]} {
                dict lappend pulls $inst [list cell $neighbour]
            } else {
                dict lappend pulls $inst [list fixed [centre $neighbour]]
            }
        }
    }
}
set anchors {}
dict for {inst entries} $pulls {
    foreach entry $entries {
        if {[lindex $entry 0] eq "fixed"} {
            lappend anchors [lindex $entry 1]
        }
    }
}
set middle [list [expr {[tcl::mathop::+ {*}[lmap a $anchors { lindex $a 0 }]] / [llength $anchors]}] \
    [expr {[tcl::mathop::+ {*}[lmap a $anchors { lindex $a 1 }]] / [llength $anchors]}]]
dict for {inst flag} $movable {
    set wish($inst) $middle
}
for {set round 0} {$round < 100} {incr round} {
    dict for {inst entries} $pulls {
        set xs {}
        set ys {}
        foreach entry $entries {
            lassign $entry kind value
            lassign [expr {$kind eq "fixed" ? $value : $wish($value)}] x y
            lappend xs $x
            lappend ys $y
        }
        set wish($inst) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}

# each gate's registers gather round their mean with the gate among them, and so do a synchronizer's two stages
set group_of {}
foreach name $targets {
    if {$master_of($name) ne $gate_master} continue
    set clock_net [dict get $pins_of($name) GCLK]
    foreach other $targets {
        if {[dict exists $pins_of($other) CLK] && [dict get $pins_of($other) CLK] eq $clock_net && $other ne $name} {
            dict lappend group_of $name $other
        }
    }
}
set gatherings [dict values [dict map {gate members} $group_of { concat $gate $members }]]
foreach name $targets {
    if {[regexp {^(.*)\.meta_q(\$.*)?$} $name -> path]} {
        lappend gatherings [list $name [lsearch -inline -glob $targets "$path.sync_q*"]]
    }
}
foreach names $gatherings {
    set insts [lmap member $names { dict get $created $member }]
    set x [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex $wish($inst) 0 }]] / [llength $insts]}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex $wish($inst) 1 }]] / [llength $insts]}]
    foreach inst $insts {
        set wish($inst) [list $x $y]
    }
}

# keep-outs: the macros, and the slice bands (scripted registers by unit) with a margin of two rows and 5 um
set keep_outs {}
set bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    if {![dict exists $released [$inst getName]] || [lindex [dict get $released [$inst getName]] 4] ne "FIRM"} continue
    set name [plain_name $inst]
    if {![regexp {^(u_\w+\.(u_bank[01]|gen_lane))} $name -> unit] && ![regexp {^(u_\w+)\.} $name -> unit]} continue
    set box [$inst getBBox]
    if {[dict exists $bands $unit]} {
        lassign [dict get $bands $unit] left bottom right top
        dict set bands $unit [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
            [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    } else {
        dict set bands $unit [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set margin_x [dbu 5.0]
set margin_y [dbu 7.56]
puts "frame_sad: [dict size $bands] slice bands closed to new cells"
dict for {unit box} $bands {
    lassign $box left bottom right top
    lappend keep_outs [list [expr {$left - $margin_x}] [expr {$bottom - $margin_y}] [expr {$right + $margin_x}] [expr {$top + $margin_y}]]
}
proc outside_keep_outs {x y} {
    foreach box $::keep_outs {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$left - 1}] $y] [list [expr {$right + 1}] $y] [list $x [expr {$bottom - 1}]] [list $x [expr {$top + 1}]]]
        set steps [lmap move $moves { distance $move [list $x $y] }]
        lassign [lindex $moves [lsearch -exact $steps [tcl::mathfunc::min {*}$steps]]] x y
    }
    set core [$::block getCoreArea]
    return [list [expr {min(max($x, [$core xMin] + [dbu 10.0]), [$core xMax] - [dbu 10.0])}] \
        [expr {min(max($y, [$core yMin] + [dbu 4.0]), [$core yMax] - [dbu 4.0])}]]
}
proc place_at {inst x y} {
    lassign [outside_keep_outs $x $y] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
dict for {inst flag} $movable {
    place_at $inst {*}$wish($inst)
}

# the slice bands are closed to new cells while they are legalized
proc legalize {} {
    set blockages {}
    dict for {unit box} $::bands {
        lassign $box left bottom right top
        lappend blockages [odb::dbBlockage_create $::block [expr {$left - $::margin_x}] [expr {$bottom - $::margin_y}] \
            [expr {$right + $::margin_x}] [expr {$top + $::margin_y}]]
    }
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
}
legalize

# groups of at most size items ({object x y}) within a box, by halving the longer side
proc clusters {items size box} {
    if {![llength $items]} {
        return {}
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($width, $height) <= $box} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set groups [expr {int(ceil(double([llength $sorted]) / $size))}]
    set first [expr {$groups > 1 ? $size * (($groups + 1) / 2) : [llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 $first-1] $size $box] [clusters [lrange $sorted $first end] $size $box]]
}

proc located {iterms} {
    return [lmap iterm $iterms { list $iterm {*}[centre [$iterm getInst]] }]
}

proc mean_of {group} {
    set xs [lmap item $group { lindex $item 1 }]
    set ys [lmap item $group { lindex $item 2 }]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# nets that carry a released net's value: the net and the outputs of buffers behind it
proc taps {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend found {*}[taps [[$inst findITerm X] getNet]]
    }
    return $found
}

# loads share new buffers of at most eight loads, each placed at the given spot or else among its loads
set count(buffer) 0
proc buffer_group {group {spot ""}} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $::buffer_master] frame_sad_buffer_[incr ::count(buffer)]]
    set net [odb::dbNet_create $::block frame_sad_buffer_$::count(buffer)_net]
    [$buffer findITerm X] connect $net
    foreach item $group {
        [lindex $item 0] connect $net
    }
    place_at $buffer {*}[expr {$spot eq "" ? [mean_of $group] : $spot}]
    return [$buffer findITerm A]
}

# the pin of a tap with room that lies nearest a spot
proc nearest_tap {spot spare} {
    set best ""
    dict for {tap room} $spare {
        if {$room <= 0} continue
        foreach pin [$tap getITerms] {
            set gap [distance $spot [centre [$pin getInst]]]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $tap $gap [centre [$pin getInst]]]
            }
        }
    }
    return $best
}

# new loads join a released net in groups of at most eight: a lone load near a tap with spare fanout joins it,
# any other group takes a buffer placed at the nearest such tap, so that the released net gains only a short
# stub; where the taps lack room for the groups, buffers among the loads come first and join in turn
proc attach {source iterms {reach 50.0}} {
    set spare {}
    foreach tap [taps $source] {
        set room [expr {$::fanout_limit - [loads $tap]}]
        if {$room > 0} {
            dict set spare $tap $room
        }
    }
    set room [tcl::mathop::+ 0 {*}[dict values $spare]]
    if {!$room} {
        error "frame_sad: no spare fanout on [plain_name $source] or the buffers behind it"
    }
    set box 60.0
    set groups [clusters [located $iterms] $::fanout_limit [dbu $box]]
    if {[llength $groups] > $room} {
        while {[llength $groups] > $room && $box < 5000.0} {
            set box [expr {2 * $box}]
            set groups [clusters [located $iterms] $::fanout_limit [dbu $box]]
        }
        attach $source [lmap group $groups { buffer_group $group }] $reach
        return
    }
    foreach group $groups {
        lassign [nearest_tap [mean_of $group] $spare] tap gap spot
        if {[llength $group] == 1 && $gap <= [dbu $reach]} {
            [lindex $group 0 0] connect $tap
        } else {
            [buffer_group $group $spot] connect $tap
        }
        dict incr spare $tap -1
    }
}

# released nets and port buffers at the boundary, the read decode among them
dict for {net iterms} $waiting {
    attach $net $iterms
}
attach $decode_net $decode_loads

# tied pins share new ties of at most eight pins within 60 um, as the release's ties do
set count(tie) 0
dict for {master iterms} $tied {
    foreach group [clusters [located $iterms] $fanout_limit [dbu 60.0]] {
        set tie [odb::dbInst_create $block [$db findMaster $master] frame_sad_tie_[incr count(tie)]]
        set net [odb::dbNet_create $block frame_sad_tie_$count(tie)_net]
        [$tie findITerm [dict get $tie_pins $master]] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        place_at $tie {*}[mean_of $group]
    }
}

# scan enable from its port buffer's tree; each new flop takes its own output on SCD until the chains are cut
set enables {}
dict for {name inst} $created {
    if {[$inst findITerm SCE] ne "NULL"} {
        lappend enables [$inst findITerm SCE]
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    }
}
attach [behind_port scan_en] $enables

# clock: the released registers' arrival at the slow corner, SRAMs aside, against which new branches are balanced
proc register_arrivals {clock} {
    set found {}
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$::block findInst [db_name [get_full_name [$pin instance]]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e20} {
            dict set found [get_full_name $pin] $arrival
        }
    }
    return $found
}
proc spread {arrivals} {
    set times [lsort -real [dict values $arrivals]]
    return [list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}
foreach clock {clk cfg_clk} {
    set released_arrivals($clock) [register_arrivals $clock]
    lassign [spread $released_arrivals($clock)] early($clock) target($clock) late($clock)
    puts [format "frame_sad: %s arrives at the released registers from %.3f to %.3f ns, mean %.3f ns" \
        $clock $early($clock) $late($clock) $target($clock)]
}

# nets of a clock's ungated tree behind its port, with their parity through inverters
proc clock_taps {clock} {
    set found {}
    set queue [list [[port $clock] getNet] 0]
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        dict set found $net $parity
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend queue [[$inst findITerm X] getNet] $parity
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {1 - $parity}]
            }
        }
    }
    return $found
}

proc arrival_at {iterm} {
    return [get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# a branch hangs on the released tree net, with spare fanout, whose arrival plus the branch's own delay comes
# nearest the released registers' mean; it joins the net directly within 50 um of one of its pins, or else
# through a feed buffer of its own placed at that pin, so that the released net gains only a short stub; the
# feed's size trims the delay, its wire to the branch counts by the feed's drive, and 100 um of distance weigh
# as 10 ps more
set hung {}
set count(feed) 0
proc hang {input clock branch feed_delays} {
    set net [$input getNet]
    if {$net ne "NULL"} {
        $input disconnect
        set source [driver $net]
        if {$source ne "" && [string match frame_sad_feed_* [[$source getInst] getName]]} {
            odb::dbInst_destroy [$source getInst]
            odb::dbNet_destroy $net
        }
    }
    set spot [centre [$input getInst]]
    set best ""
    dict for {net parity} [clock_taps $clock] {
        if {$parity || ![dict exists $::released_nets [$net getName]] || [loads $net] >= $::fanout_limit} continue
        if {[dict exists $::narrow_nets $net] && ![dict exists $::shared_nets $net]} continue
        set source [driver $net]
        if {$source eq ""} continue
        set arrival [arrival_at $source]
        lassign [nearest_tap $spot [dict create $net 1]] tap gap tap_spot
        set gap [microns $gap]
        dict for {feed model} $feed_delays {
            if {$feed eq "none" && $gap > 50.0} continue
            lassign $model delay rate
            set cost [expr {abs($arrival + $delay + $rate * $gap + $branch - $::target($clock)) + 0.0001 * $gap}]
            if {$best eq "" || $cost < $best_cost} {
                set best $net
                set best_feed $feed
                set best_cost $cost
                set best_spot $tap_spot
                set best_gap $gap
            }
        }
    }
    if {$best eq ""} {
        error "frame_sad: no net of the $clock tree has spare fanout"
    }
    if {$best_feed ne "none"} {
        set feed [odb::dbInst_create $::block [$::db findMaster $best_feed] frame_sad_feed_[incr ::count(feed)]]
        set net [odb::dbNet_create $::block frame_sad_feed_$::count(feed)_net]
        $net setSigType CLOCK
        [$feed findITerm A] connect $best
        [$feed findITerm X] connect $net
        $input connect $net
        place_at $feed {*}$best_spot
    } else {
        $input connect $best
    }
    dict set ::hung $input [list $best $best_feed $best_gap]
}

# feed delay in ns, and ns more per um of wire to the branch
set feed_estimates {none {0.0 0.0} sg13g2_buf_8 {0.08 0.00006} sg13g2_buf_4 {0.11 0.00011} sg13g2_buf_2 {0.15 0.00022}}

# each gate drives leaf buffers of at most eight registers; the ungated registers of a domain get leaves of
# their own; gates and the leaves of ungated registers hang on the tree
set count(clock) 0
proc build_leaves {iterms driver_net} {
    set inputs {}
    foreach group [clusters [located $iterms] $::fanout_limit [dbu 200.0]] {
        set leaf [odb::dbInst_create $::block [$::db findMaster $::buffer_master] frame_sad_clock_[incr ::count(clock)]]
        set net [odb::dbNet_create $::block frame_sad_clock_$::count(clock)_net]
        $net setSigType CLOCK
        [$leaf findITerm X] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        place_at $leaf {*}[mean_of $group]
        if {$driver_net ne ""} {
            [$leaf findITerm A] connect $driver_net
        }
        lappend inputs [$leaf findITerm A]
    }
    return $inputs
}
set branches {}
set ungated {}
foreach name $targets {
    set clock_net [dict get $pins_of($name) CLK]
    if {$clock_net ni {clk cfg_clk}} continue
    if {$master_of($name) eq $gate_master} {
        set gate [dict get $created $name]
        set members [lmap member [dict get $group_of $name] { [dict get $created $member] findITerm CLK }]
        build_leaves $members [[$gate findITerm GCLK] getNet]
        dict set branches [$gate findITerm CLK] [list $clock_net 0.55 $members $name]
    } else {
        dict lappend ungated $clock_net [[dict get $created $name] findITerm CLK]
    }
}
dict for {clock iterms} $ungated {
    foreach input [build_leaves $iterms ""] {
        set members {}
        foreach iterm [[[[$input getInst] findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend members $iterm
            }
        }
        dict set branches $input [list $clock 0.2 $members "[plain_name [$input getInst]] ($clock)"]
    }
}
dict for {input branch} $branches {
    lassign $branch clock delay
    hang $input $clock $delay $feed_estimates
    dict set feed_delays $input $feed_estimates
}

legalize

# branches hang again by their measured delays, now that the cells stand legally, for three rounds
proc branch_report {input branch} {
    set members [lindex $branch 2]
    set times [lsort -real [lmap iterm $members { arrival_at $iterm }]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set start [arrival_at [driver [lindex [dict get $::hung $input] 0]]]
    return [list $start [arrival_at $input] [lindex $times 0] $mean [lindex $times end]]
}
for {set round 0} {$round < 3} {incr round} {
    dict for {input branch} $branches {
        lassign [branch_report $input $branch] start feed first mean last
        lassign $branch clock estimate members label
        lassign [dict get $hung $input] tap feed_cell gap
        if {$feed_cell ne "none"} {
            set rate [lindex [dict get $feed_delays $input $feed_cell] 1]
            dict set feed_delays $input $feed_cell [list [expr {$feed - $start - $rate * $gap}] $rate]
        }
        hang $input $clock [expr {$mean - $feed}] [dict get $feed_delays $input]
    }
    legalize
}
dict for {input branch} $branches {
    lassign [branch_report $input $branch] start feed first mean last
    lassign $branch clock estimate members label
    set feed_cell [lindex [dict get $hung $input] 1]
    set through [expr {$feed_cell eq "none" ? "" : " through a feed buffer ($feed_cell)"}]
    puts [format "frame_sad: %s hangs on %s (%.3f ns)%s, %d registers at %.3f to %.3f ns" \
        $label [plain_name [lindex [dict get $hung $input] 0]] $start $through [llength $members] $first $last]
}

# scan: the chains as released
set chains {}
set chain_clock {}
set stream [open $::env(CHAINS_IN)]
set header [gets $stream]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] chain position instance clock
    dict lappend chains $chain $instance
    dict set chain_clock $chain $clock
}
close $stream
set lengths_before [dict map {chain names} $chains { llength $names }]

# the flop behind a scan input, through the buffers that later stages put on the scan nets
proc scan_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set source [driver $net]
        if {$source eq ""} {
            return ""
        }
        set inst [$source getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            return $inst
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# units of new flops: a synchronizer's two stages stay together, first stage first
set units {}
set paired {}
foreach name $targets {
    if {![regexp {^(.*)\.meta_q(\$.*)?$} $name -> path]} continue
    set second [lsearch -inline -glob $targets "$path.sync_q*"]
    if {$second eq ""} {
        error "frame_sad: synchronizer stage $name has no second stage"
    }
    lappend units [list $name $second]
    dict set paired $name 1
    dict set paired $second 1
}
foreach name $targets {
    if {$master_of($name) ne $gate_master && ![dict exists $paired $name]} {
        lappend units [list $name]
    }
}

proc domain_of {name} {
    set clock_net [dict get $::pins_of($name) CLK]
    if {$clock_net in {clk cfg_clk}} {
        return $clock_net
    }
    foreach gate [dict keys $::group_of] {
        if {[dict get $::pins_of($gate) GCLK] eq $clock_net} {
            return [dict get $::pins_of($gate) CLK]
        }
    }
    error "frame_sad: no clock domain for $name"
}
set chain_spots {}
dict for {chain names} $chains {
    foreach name $names {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} {
            error "frame_sad: chain $chain names $name, which the release lacks"
        }
        dict lappend chain_spots $chain [list $inst {*}[centre $inst]]
    }
}
# a unit joins the chain of its domain that keeps the chains even, where a chain's nearest flop 10 um further
# away counts as one flop more in it
set joining {}
set lengths $lengths_before
foreach unit $units {
    set clock [domain_of [lindex $unit 0]]
    set spot [centre [dict get $created [lindex $unit 0]]]
    set best ""
    dict for {chain spots} $chain_spots {
        if {[dict get $chain_clock $chain] ne $clock} continue
        set gap [tcl::mathfunc::min {*}[lmap entry $spots { distance $spot [lrange $entry 1 2] }]]
        set cost [expr {[dict get $lengths $chain] + [microns $gap] / 10.0}]
        if {$best eq "" || $cost < $best_cost} {
            set best $chain
            set best_cost $cost
        }
    }
    dict lappend joining $best $unit
    dict incr lengths $best [llength $unit]
}

# per chain: cut the link whose detour through the new flops is shortest, and run them nearest first
set table_rows {}
dict for {chain joined} $joining {
    set spots [lmap unit $joined { centre [dict get $created [lindex $unit 0]] }]
    set middle [list [expr {[tcl::mathop::+ {*}[lmap s $spots { lindex $s 0 }]] / [llength $spots]}] \
        [expr {[tcl::mathop::+ {*}[lmap s $spots { lindex $s 1 }]] / [llength $spots]}]]
    set links [dict get $chain_spots $chain]
    set best ""
    for {set position 0} {$position < [llength $links] - 1} {incr position} {
        set before [lrange [lindex $links $position] 1 2]
        set after [lrange [lindex $links $position+1] 1 2]
        set detour [expr {[distance $before $middle] + [distance $middle $after] - [distance $before $after]}]
        if {$best eq "" || $detour < $best_detour} {
            set best $position
            set best_detour $detour
        }
    }
    set previous_flop [lindex $links $best 0]
    set next_flop [lindex $links $best+1 0]
    set scan_data [$next_flop findITerm SCD]
    set net [$scan_data getNet]
    if {[scan_source $net] ne $previous_flop} {
        error "frame_sad: chain $chain does not run from [plain_name $previous_flop] to [plain_name $next_flop] as its table says"
    }

    set order {}
    set here [centre $previous_flop]
    while {[llength $joined]} {
        set gaps [lmap unit $joined { distance $here [centre [dict get $created [lindex $unit 0]]] }]
        set index [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
        lappend order {*}[lindex $joined $index]
        set here [centre [dict get $created [lindex $joined $index end]]]
        set joined [lreplace $joined $index $index]
    }

    $scan_data disconnect
    foreach name $order {
        set inst [dict get $created $name]
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
    }
    $scan_data connect $net
    set names [dict get $chains $chain]
    dict set chains $chain [linsert $names $best+1 {*}$order]
    puts "frame_sad: chain $chain takes [llength $order] flops between [plain_name $previous_flop] and [plain_name $next_flop]"
}
dict for {chain names} $chains {
    puts "frame_sad: chain $chain, [dict get $lengths_before $chain] flops before, [llength $names] after"
}

# repair: only new cells may be added or sized; released cells and nets, and the new clock cells, stay as they are
set marked_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] || [regexp {^frame_sad_(clock|feed)_} [$inst getName]] \
            || [[$inst getMaster] getName] eq $gate_master} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $released_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend marked_nets $net
    }
}
global_connect
print_slacks "placed" [worst_slacks]
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/frame_sad_placed.txt
repair_design
repair_timing -setup -setup_margin 0.15 -skip_placing_again
repair_timing -hold -hold_margin 0.08 -skip_placing_again
legalize
foreach net $marked_nets {
    $net setDoNotTouch 0
}
print_slacks "repaired" [worst_slacks]

# routing: released nets whose pins changed lose their wires, and they and the new nets are routed
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $released_nets $name] && [dict get $released_nets $name] eq [pin_signature $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
# new signal nets stay below Metal5, which carries the buses over the macros and the released long nets: on it
# the new wires lay more coupling on the released paths that set the worst setup slack
set new_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $released_nets [$net getName]]} {
        lappend new_nets [$net getName]
    }
}
set_net_routing -layers Metal2-Metal4 [get_nets $new_nets]
global_route -end_incremental
puts "frame_sad: $rerouted nets routed again"

set markers $::env(REPORTS_DIR)/frame_sad_drc.rpt
detailed_route -top_routing_layer Metal5 -output_drc $markers

# knots that the router leaves: the nets named in its markers lose their wires and are routed again
proc marked_nets {file} {
    set stream [open $file]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    return $names
}
for {set round 1} {$round <= 3} {incr round} {
    set names [marked_nets $markers]
    if {![llength $names]} break
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "frame_sad: round $round routes [llength $names] nets again"
    detailed_route -top_routing_layer Metal5 -output_drc $markers
}
set violations [llength [marked_nets $markers]]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/frame_sad_antennas.txt]

# diodes where the router could not cure an antenna, and their nets routed again
if {$antennas} {
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 10
    legalize
    global_route -end_incremental
    detailed_route -top_routing_layer Metal5 -output_drc $markers
    set violations [llength [marked_nets $markers]]
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/frame_sad_antennas.txt]
}

# released cells back to their own status, and fill in the gaps
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        $inst setPlacementStatus [lindex [dict get $released $name] 4]
    }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# nothing of the release may have moved, changed size or gone
set moved 0
set resized 0
set removed 0
dict for {name state} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    lassign $state x y orient master status
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [list $x $y $orient $status]} {
        incr moved
        puts "frame_sad: [plain_name $inst] moved from $x $y $orient $status to [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
}

# cells added, by kind
set kinds {flops 0 gates 0 logic 0 buffers 0 ties 0 {clock buffers} 0 {hold and repair cells} 0}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {[dict exists $released [$inst getName]] || [[$inst getMaster] isFiller]} continue
    if {[info exists is_target($name)]} {
        dict incr kinds [expr {$master eq $gate_master ? "gates" : "flops"}]
    } elseif {[regexp {^frame_sad_(logic|read)_} $name]} {
        dict incr kinds logic
    } elseif {[string match frame_sad_buffer_* $name]} {
        dict incr kinds buffers
    } elseif {[string match frame_sad_tie_* $name]} {
        dict incr kinds ties
    } elseif {[regexp {^frame_sad_(clock|feed)_} $name]} {
        dict incr kinds {clock buffers}
    } else {
        dict incr kinds {hold and repair cells}
    }
}
set added [tcl::mathop::+ {*}[dict values $kinds]]
puts "frame_sad: $added cells added ([join [lmap {kind number} $kinds { string cat $number " " $kind }] {, }])"
puts "frame_sad: $resized released cells resized, $moved moved, $removed removed"
puts "frame_sad: $rerouted nets routed again, $violations router violations, $antennas antenna violations"

if {$resized || $moved || $removed || $violations} {
    error "frame_sad: the release changed ($resized resized, $moved moved, $removed removed) or the route has $violations violations"
}

# the checkpoint and the chain table, before extraction, which drops the router's patches
save_stage
set table [open $::env(CHAINS_OUT) w]
puts $table $header
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        puts $table "$chain\t$position\t$name\t[dict get $chain_clock $chain]"
        incr position
    }
}
close $table

# a fresh extraction, kept as the stage's parasitics for the clock figures and scaled to each corner as for the
# views, for the closing figures
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set nominal [file rootname $::env(FLOW_OUTPUT)].spef
write_spef $nominal
set stream [open $nominal]
set text [read $stream]
close $stream
set unit [string first "*C_UNIT 1 PF" $text]
if {$unit < 0} {
    error "frame_sad: $nominal has no capacitance unit of 1 PF to scale"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
    set parasitics($corner) [file rootname $::env(FLOW_OUTPUT)]_$corner.spef
    set stream [open $parasitics($corner) w]
    puts -nonewline $stream [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
    close $stream
}
unset text
read_parasitics $parasitics(slow) $parasitics(fast)

print_slacks "release" $slacks_before
print_slacks "extracted" [worst_slacks]

# clock arrival at the new flops against the released registers, at the slow corner
foreach clock {clk cfg_clk} {
    set arrivals [register_arrivals $clock]
    set old {}
    set new {}
    dict for {pin time} $arrivals {
        if {[string match u_frame_sad.* $pin]} {
            dict set new $pin $time
        } else {
            dict set old $pin $time
        }
    }
    lassign [spread $old] first mean last
    lassign [spread $new] new_first new_mean new_last
    puts [format "frame_sad: %s, released registers %.3f to %.3f ns (mean %.3f), new flops %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
        $clock $first $last $mean $new_first $new_last $new_mean [expr {max($last, $new_last) - min($first, $new_first)}]]
}
dict for {input branch} $branches {
    lassign [branch_report $input $branch] start feed first mean last
    puts [format "frame_sad: branch %s from %.3f ns, registers %.3f to %.3f ns" [lindex $branch 3] $start $first $last]
}

set report $::env(REPORTS_DIR)/frame_sad_timing.txt
report_stage_timing $report
foreach scene [sta::scenes] {
    report_checks -path_delay max -scenes [$scene name] -group_path_count 5 -format end >> $report
    report_checks -path_delay min -scenes [$scene name] -group_path_count 5 -format end >> $report
    report_checks -path_delay min_max -scenes [$scene name] -fields {slew cap fanout} -digits 3 >> $report
}
report_clock_skew -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report

