set corner $::env(CHECK_CORNER)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
set checks 0
set failures 0

proc check {ok message} {
    incr ::checks
    if {!$ok} {
        incr ::failures
        puts "views $::corner: FAIL $message"
    }
    return $ok
}

proc read_text {path} {
    if {![file readable $path]} {
        check 0 "$path is missing"
        return ""
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# timing agrees within 2% or 10 ps
proc near {value reference} {
    expr {abs($value - $reference) <= max(0.02 * abs($reference), 0.010)}
}

proc same_size {value reference} {
    expr {abs($value - $reference) <= 0.0005}
}

# the pin plan of the floorplan: edge, layers and the stretch of the edge that the pins share
set pin_plan {
    {isp_*} north {Metal2 Metal4} gap
    {dma_* clk rst_n} south {Metal2 Metal4} gap
    {reg_* cfg_clk cfg_rst_n scan_*} west {Metal3} channel
}
set clock_ports {clk cfg_clk}

# netlist: ports, scan flops and the buffers and inverters that scan nets pass through
proc net_name {text} {
    string trim [string trimleft [string trim $text] \\]
}

set netlist [read_text $views/$name.v]
set ports {}
foreach {line direction msb lsb port} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $netlist] {
    if {$msb eq ""} {
        dict set ports $port $direction
        continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        dict set ports "$port\[$bit\]" $direction
    }
}
check [expr {[dict size $ports] > 0}] "$views/$name.v declares no ports"

set scan_loads {}
set flop_output {}
set passes {}
set inverting {}
foreach {statement master instance pins} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\)\s*;} $netlist] {
    set scan [string match sg13g2_sdf* $master]
    if {!$scan && ![regexp {\.[XY]\(} $pins]} continue
    set connections {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)} $pins] {
        dict set connections $pin [net_name $net]
    }
    set instance [net_name $instance]
    if {$scan} {
        dict lappend scan_loads [dict get $connections SCD] [list flop $instance]
        dict set flop_output $instance [dict get $connections Q]
    } elseif {[lsort [dict keys $connections]] in {{A X} {A Y}}} {
        dict lappend scan_loads [dict get $connections A] [list pass $instance]
        dict set passes $instance [dict get $connections [lindex [lsort [dict keys $connections]] 1]]
        dict set inverting $instance [dict exists $connections Y]
    }
}
unset netlist

# abstract: outline, pins with their shapes and antenna figures, obstructions
proc parse_lef {path} {
    set lef [dict create pins {} obstructions {} size {}]
    set pin ""
    set layer ""
    set section top
    set number 0
    foreach line [split [read_text $path] \n] {
        incr number
        set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
        if {![llength $words]} continue
        set keyword [lindex $words 0]
        set known 1
        switch -- $section {
            top {
                switch -- $keyword {
                    VERSION - BUSBITCHARS - DIVIDERCHAR - DATABASE - MACRO - FOREIGN - CLASS - ORIGIN - SYMMETRY - SITE {}
                    UNITS { set section units }
                    SIZE { dict set lef size [list [lindex $words 1] [lindex $words 3]] }
                    PIN {
                        set pin [lindex $words 1]
                        set section pin
                        dict set lef pins $pin [dict create direction "" use SIGNAL shapes {} gate 0.0 diff 0.0]
                    }
                    OBS { set section obs }
                    END {}
                    default { set known 0 }
                }
            }
            units {
                if {$keyword eq "END"} { set section top }
            }
            pin {
                switch -- $keyword {
                    DIRECTION { dict set lef pins $pin direction [lindex $words 1] }
                    USE { dict set lef pins $pin use [lindex $words 1] }
                    SHAPE - ANTENNAPARTIALMETALAREA - ANTENNAPARTIALMETALSIDEAREA - ANTENNAPARTIALCUTAREA - ANTENNAMODEL -
                    ANTENNAMAXAREACAR - ANTENNAMAXSIDEAREACAR - ANTENNAMAXCUTCAR {}
                    ANTENNAGATEAREA { dict set lef pins $pin gate [expr {[dict get $lef pins $pin gate] + [lindex $words 1]}] }
                    ANTENNADIFFAREA { dict set lef pins $pin diff [expr {[dict get $lef pins $pin diff] + [lindex $words 1]}] }
                    PORT { set section port }
                    END { set section top }
                    default { set known 0 }
                }
            }
            port {
                switch -- $keyword {
                    LAYER { set layer [lindex $words 1] }
                    RECT {
                        set shapes [dict get $lef pins $pin shapes]
                        lappend shapes [list $layer {*}[lrange $words 1 4]]
                        dict set lef pins $pin shapes $shapes
                    }
                    END { set section pin }
                    default { set known 0 }
                }
            }
            obs {
                switch -- $keyword {
                    LAYER { set layer [lindex $words 1] }
                    RECT {
                        set rects [expr {[dict exists $lef obstructions $layer] ? [dict get $lef obstructions $layer] : {}}]
                        lappend rects [lrange $words 1 4]
                        dict set lef obstructions $layer $rects
                    }
                    END { set section top }
                    default { set known 0 }
                }
            }
        }
        if {!$known} {
            check 0 "$path line $number is not understood: [string trim $line]"
        }
    }
    return $lef
}

# Liberty: the library's templates and the cell's pins, each with its timing groups
proc parse_liberty {path} {
    set text [read_text $path]
    set text [regsub -all {/\*.*?\*/} $text " "]
    set text [regsub -all {\\\n} $text " "]
    set pattern {"[^"]*"|[A-Za-z_][A-Za-z0-9_.\[\]!']*|[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?|[(){}:;,]}
    set rest [string trim [regsub -all $pattern $text ""]]
    if {$rest ne ""} {
        check 0 "$path holds text that is not Liberty: [string range $rest 0 40]"
        return {}
    }
    set tokens [regexp -all -inline $pattern $text]
    set depth 0
    set node(0) [dict create type root args {} attributes {} groups {}]
    set count [llength $tokens]
    for {set at 0} {$at < $count} {} {
        set word [lindex $tokens $at]
        if {$word eq "\}"} {
            if {$depth == 0} break
            dict lappend node([expr {$depth - 1}]) groups $node($depth)
            unset node($depth)
            incr depth -1
            incr at
            continue
        }
        set next [lindex $tokens [incr at]]
        if {$next eq ":"} {
            set value {}
            while {[incr at] < $count && [lindex $tokens $at] ne ";"} {
                lappend value [string trim [lindex $tokens $at] \"]
            }
            dict set node($depth) attributes $word [join $value ""]
            incr at
        } elseif {$next eq "("} {
            set arguments {}
            while {[incr at] < $count && [lindex $tokens $at] ne ")"} {
                if {[lindex $tokens $at] ne ","} {
                    lappend arguments [string trim [lindex $tokens $at] \"]
                }
            }
            set after [lindex $tokens [incr at]]
            incr at
            if {$after eq "\{"} {
                incr depth
                set node($depth) [dict create type $word args $arguments attributes {} groups {}]
            } elseif {$after eq ";"} {
                dict set node($depth) attributes $word $arguments
            } else {
                check 0 "$path: '$word (...)' is followed by '$after'"
                return {}
            }
        } else {
            check 0 "$path: '$word' is followed by '$next'"
            return {}
        }
    }
    if {$depth != 0 || [llength [dict get $node(0) groups]] != 1} {
        check 0 "$path: groups do not close"
        return {}
    }
    return [lindex [dict get $node(0) groups] 0]
}

proc groups_of {node type} {
    lmap group [dict get $node groups] { if {[dict get $group type] ne $type} continue; set group }
}

proc attribute {node key {default ""}} {
    if {[dict exists $node attributes $key]} {
        return [dict get $node attributes $key]
    }
    return $default
}

proc interpolate {axis values x} {
    if {[llength $axis] == 1} {
        return [lindex $values 0]
    }
    set low 0
    while {$low < [llength $axis] - 2 && $x > [lindex $axis $low+1]} {
        incr low
    }
    set x0 [lindex $axis $low]
    set x1 [lindex $axis $low+1]
    set y0 [lindex $values $low]
    set y1 [lindex $values $low+1]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# a table's value at zero slew on every port and at the given load, the block's own for nothing outside it
proc table_value {library table load} {
    set template [lindex [dict get $table args] 0]
    set rows [lmap row [attribute $table values] { lmap value [split $row ,] { string trim $value } }]
    if {$template eq "scalar"} {
        return [lindex $rows 0 0]
    }
    set templates [dict get $library templates]
    if {![dict exists $templates $template]} {
        check 0 "template $template is not defined"
        return 0.0
    }
    set at {}
    foreach variable {variable_1 variable_2} index {index_1 index_2} {
        set kind [attribute [dict get $templates $template] $variable]
        if {$kind eq ""} break
        set axis [lmap value [split [join [attribute $table $index [attribute [dict get $templates $template] $index]] ,] ,] { string trim $value }]
        switch -- $kind {
            related_pin_transition - constrained_pin_transition - input_net_transition { set x 0.0 }
            total_output_net_capacitance { set x $load }
            default {
                check 0 "template $template has an axis of $kind"
                return 0.0
            }
        }
        lappend at $axis $x
    }
    if {[llength $at] == 2} {
        return [interpolate [lindex $at 0] [lindex $rows 0] [lindex $at 1]]
    }
    lassign $at axis1 x1 axis2 x2
    set column [lmap row $rows { interpolate $axis2 $row $x2 }]
    interpolate $axis1 $column $x1
}

# {pin {direction clock arcs}}, each arc {clock type early rise fall}
proc liberty_view {path} {
    set library [parse_liberty $path]
    if {![llength $library]} {
        return {}
    }
    check [expr {[attribute $library time_unit] eq "1ns"}] "$path: time unit is not 1ns"
    check [expr {[attribute $library capacitive_load_unit] eq {1 pF}}] "$path: capacitance unit is not 1 pF"
    set templates {}
    foreach template [groups_of $library lu_table_template] {
        dict set templates [lindex [dict get $template args] 0] $template
    }
    dict set library templates $templates
    set cells [lmap cell [groups_of $library cell] { if {[lindex [dict get $cell args] 0] ne $::name} continue; set cell }]
    if {![check [expr {[llength $cells] == 1}] "$path has no cell $::name"]} {
        return {}
    }
    set cell [lindex $cells 0]
    set pins {}
    set members [groups_of $cell pin]
    foreach bus [groups_of $cell bus] {
        foreach pin [groups_of $bus pin] {
            if {[attribute $pin direction] eq ""} {
                dict set pin attributes direction [attribute $bus direction]
            }
            lappend members $pin
        }
    }
    foreach pin $members {
        set load [attribute $pin rise_capacitance [attribute $pin capacitance 0.0]]
        set arcs {}
        foreach timing [groups_of $pin timing] {
            set type [attribute $timing timing_type combinational]
            set values {}
            foreach {rise fall} {rise_constraint fall_constraint cell_rise cell_fall} {
                foreach kind [list $rise $fall] {
                    set tables [groups_of $timing $kind]
                    if {[llength $tables]} {
                        lappend values [table_value $library [lindex $tables 0] $load]
                    }
                }
            }
            if {[llength $values] != 2} {
                check 0 "$path: pin [lindex [dict get $pin args] 0] has a $type arc without rise and fall tables"
                continue
            }
            lappend arcs [list [attribute $timing related_pin] $type [dict exists $timing attributes sdf_cond] {*}$values]
        }
        dict set pins [lindex [dict get $pin args] 0] [list [attribute $pin direction] [attribute $pin clock false] $arcs]
    }
    set power {}
    foreach pin [groups_of $cell pg_pin] {
        lappend power [lindex [dict get $pin args] 0]
    }
    return [dict create area [attribute $cell area 0] pins $pins power $power]
}

# the corner's model, and the slow one beside the fast
set liberty [liberty_view $views/${name}_$corner.lib]
set slow_liberty {}
if {$corner eq "fast"} {
    set slow_liberty [liberty_view $views/${name}_slow.lib]
}
set lef [parse_lef $views/$name.lef]

# labels of the layout, written by the GDS part of the check
set outline_gds {}
set labels {}
set number 0
foreach line [split [string trimright [read_text $::env(GDS_FACTS)] \n] \n] {
    incr number
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        bbox { set outline_gds [lrange $fields 1 4] }
        label { dict set labels [lindex $fields 1] [lrange $fields 2 end] }
        default { check 0 "$::env(GDS_FACTS) line $number is not understood: $line" }
    }
}

# every other file of the hand-off is there
foreach file [list $name.gds ${name}_$corner.spef ${name}_scan.tsv ${name}_func.sdc ${name}_shift.sdc] {
    check [file readable $views/$file] "$views/$file is missing"
}

# the routed block at this corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach path $::env(ADDITIONAL_LEFS) {
    read_lef $path
}
foreach path $::env(LIB_FILES) {
    read_liberty $path
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {double($value) / $::dbu}
}

# same names and directions in the netlist, the abstract, the model and the layout's labels
set signal_pins {}
set power_pins {}
dict for {pin facts} [dict get $lef pins] {
    if {[dict get $facts use] in {POWER GROUND}} {
        lappend power_pins $pin
    } else {
        dict set signal_pins $pin [string tolower [dict get $facts direction]]
    }
}
set model_pins {}
if {[dict size $liberty]} {
    dict for {pin facts} [dict get $liberty pins] {
        dict set model_pins $pin [lindex $facts 0]
    }
}
foreach {view found} [list abstract $signal_pins model $model_pins] {
    foreach port [lsort [dict keys $ports]] {
        if {[check [dict exists $found $port] "$port of the netlist is not in the $view"]} {
            check [expr {[dict get $found $port] eq [dict get $ports $port]}] \
                "$port is [dict get $ports $port] in the netlist and [dict get $found $port] in the $view"
        }
    }
    foreach pin [lsort [dict keys $found]] {
        check [dict exists $ports $pin] "$pin of the $view is not in the netlist"
    }
}
if {[dict size $liberty]} {
    check [expr {[lsort [dict get $liberty power]] eq [lsort $power_pins]}] \
        "supply pins are [lsort $power_pins] in the abstract and [lsort [dict get $liberty power]] in the model"
}
foreach pin [lsort [concat [dict keys $signal_pins] $power_pins]] {
    if {![check [dict exists $labels $pin] "$pin of the abstract has no label in the layout"]} continue
    lassign [dict get $labels $pin] layer x y
    set on_shape 0
    foreach shape [dict get $lef pins $pin shapes] {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set on_shape 1
        }
    }
    check $on_shape "the label of $pin on $layer at $x $y lies on none of the abstract's shapes of the pin"
    check [expr {[lindex [dict get $labels $pin] 3] ne "none"}] "the label of $pin stands on no pin shape in the layout"
}
foreach label [lsort [dict keys $labels]] {
    check [dict exists [dict get $lef pins] $label] "the layout's label $label is no pin of the abstract"
}

# one outline for the abstract, the layout, the routed block and the model
lassign [dict get $lef size] width height
set die [$block getDieArea]
check [expr {[same_size [microns [$die xMin]] 0] && [same_size [microns [$die yMin]] 0] && [same_size [microns [$die xMax]] $width] \
    && [same_size [microns [$die yMax]] $height]}] "the abstract is $width x $height um, the routed block's die [microns [$die dx]] x [microns [$die dy]] um"
if {[check [expr {[llength $outline_gds] == 4}] "the layout's outline is missing"]} {
    lassign $outline_gds x0 y0 x1 y1
    check [expr {[same_size $x0 0] && [same_size $y0 0] && [same_size $x1 $width] && [same_size $y1 $height]}] \
        "the layout spans $x0 $y0 $x1 $y1, the abstract 0 0 $width $height"
}
if {[dict size $liberty]} {
    set area [dict get $liberty area]
    check [expr {abs($area - $width * $height) <= 0.01}] "the model's area is $area um2, the outline [expr {$width * $height}] um2"
}

# pins on their planned edge, layer and stretch: streams at the mouths of the gap between the luma-window and the
# current-tile columns, register port and scan at the channel's height
set gap_left ""
set gap_right ""
set channel_bottom ""
set channel_top ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[regexp {^u_luma_extract\.u_bank0\.} [$inst getName]]} {
        set gap_left [microns [$box xMax]]
    }
    if {[regexp {^u_cur\.u_bank0\.} [$inst getName]]} {
        set gap_right [microns [$box xMin]]
    }
    if {[regexp {\.u_bank1\.} [$inst getName]]} {
        set channel_bottom [expr {$channel_bottom eq "" ? [microns [$box yMax]] : max($channel_bottom, [microns [$box yMax]])}]
    } else {
        set channel_top [expr {$channel_top eq "" ? [microns [$box yMin]] : min($channel_top, [microns [$box yMin]])}]
    }
}
check [expr {$gap_left ne "" && $gap_right ne "" && $channel_bottom ne "" && $channel_top ne ""}] \
    "the routed block lacks the macros that bound the stream gap and the channel"
set stretches [dict create gap [list $gap_left $gap_right] channel [list [expr {$channel_bottom + 20}] [expr {$channel_top - 20}]]]
dict for {pin direction} $signal_pins {
    set planned ""
    foreach {patterns edge layers stretch} $pin_plan {
        foreach pattern $patterns {
            if {$planned eq "" && [string match $pattern $pin]} {
                set planned [list $edge $layers $stretch]
            }
        }
    }
    if {![check [expr {$planned ne ""}] "$pin has no place in the pin plan"]} continue
    lassign $planned edge layers stretch
    lassign [dict get $stretches $stretch] low high
    set shapes [dict get $lef pins $pin shapes]
    check [llength $shapes] "$pin has no shape in the abstract"
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set on_edge [dict get [dict create north [same_size $y1 $height] south [same_size $y0 0] west [same_size $x0 0]] $edge]
        set along [expr {$edge eq "west" ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        check $on_edge "$pin at $x0 $y0 $x1 $y1 is not on the $edge edge"
        check [expr {$layer in $layers}] "$pin is on $layer, planned [join $layers { or }]"
        check [expr {$low ne "" && $along >= $low && $along <= $high}] "$pin at [format %.2f $along] um lies outside the planned stretch $low to $high um"
    }
}

# obstructions over the whole outline on the block's routing layers, and nothing of the block on TopMetal2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set covered 0
    foreach rect [dict get [dict merge [dict create $layer {}] [dict get $lef obstructions]] $layer] {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width - 0.0005 && $y1 >= $height - 0.0005} {
            set covered 1
        }
    }
    check $covered "the abstract's obstructions do not cover the outline on $layer"
}
check [expr {![dict exists [dict get $lef obstructions] TopMetal2]}] "the abstract has obstructions on TopMetal2"
dict for {pin facts} [dict get $lef pins] {
    foreach shape [dict get $facts shapes] {
        check [expr {[lindex $shape 0] ne "TopMetal2"}] "$pin has a shape on TopMetal2"
    }
}

# antenna figures: gate area of every cell pin on an input's net, diffusion area of the drivers and diodes
set cell_antennas {}
foreach path [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    set macro ""
    set pin ""
    foreach line [split [read_text $path] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set macro [lindex $words 1] }
            PIN { set pin [lindex $words 1] }
            ANTENNAGATEAREA - ANTENNADIFFAREA {
                set kind [dict get {ANTENNAGATEAREA gate ANTENNADIFFAREA diff} [lindex $words 0]]
                set previous [expr {[dict exists $cell_antennas $macro/$pin/$kind] ? [dict get $cell_antennas $macro/$pin/$kind] : 0.0}]
                dict set cell_antennas $macro/$pin/$kind [expr {max($previous, [lindex $words 1])}]
            }
        }
    }
}
set antenna_pins 0
dict for {pin direction} $signal_pins {
    set bterm [$block findBTerm $pin]
    if {![check [expr {$bterm ne "NULL" && [$bterm getNet] ne "NULL"}] "$pin is no connected pin of the routed block"]} continue
    set gate 0.0
    set diff 0.0
    foreach iterm [[$bterm getNet] getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $cell_antennas $key/gate]} {
            set gate [expr {$gate + [dict get $cell_antennas $key/gate]}]
        }
        if {[dict exists $cell_antennas $key/diff]} {
            set diff [expr {$diff + [dict get $cell_antennas $key/diff]}]
        }
    }
    set stated [dict get $lef pins $pin]
    if {$direction eq "input"} {
        check [expr {abs([dict get $stated gate] - $gate) <= max(0.0005, 0.001 * $gate)}] \
            "$pin states a gate area of [dict get $stated gate] um2, its net reaches [format %.4f $gate] um2"
    }
    check [expr {abs([dict get $stated diff] - $diff) <= max(0.0005, 0.001 * $diff)}] \
        "$pin states a diffusion area of [dict get $stated diff] um2, its net holds [format %.4f $diff] um2"
    if {$direction eq "output"} {
        check [expr {$diff > 0}] "$pin has no driver with a diffusion area"
    }
    incr antenna_pins
}

# scan order: each chain traced from scan_in to scan_out through the delivered netlist
proc scan_next {net} {
    set found {}
    set waiting [list $net 0]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net inverted]
        if {[string match scan_out* $net]} {
            lappend found [list out $net $inverted]
        }
        if {![dict exists $::scan_loads $net]} continue
        foreach load [dict get $::scan_loads $net] {
            lassign $load kind instance
            if {$kind eq "flop"} {
                lappend found [list flop $instance $inverted]
            } else {
                lappend waiting [dict get $::passes $instance] [expr {$inverted ^ [dict get $::inverting $instance]}]
            }
        }
    }
    return $found
}

set table {}
set number 0
foreach line [lrange [split [string trimright [read_text $views/${name}_scan.tsv] \n] \n] 1 end] {
    incr number
    lassign [split $line \t] chain position instance clock
    if {![check [expr {[llength [split $line \t]] == 4 && [string is integer -strict $chain] && [string is integer -strict $position]}] \
            "${name}_scan.tsv line [expr {$number + 1}] is not understood: $line"]} continue
    dict lappend table $chain [list $position $instance $clock]
}
check [expr {[dict size $table] == 8}] "the scan order holds [dict size $table] chains, not 8"
set flop_clocks {}
foreach clock $clock_ports {
    create_clock -name $clock -period 10 [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach clock $clock_ports {
    foreach inst [all_registers -clock $clock -edge_triggered] {
        dict set flop_clocks [get_full_name $inst] $clock
    }
}
set chain_lengths {}
dict for {chain rows} $table {
    set listed [lmap row [lsort -integer -index 0 $rows] { lindex $row 1 }]
    set positions [lsort -integer [lmap row $rows { lindex $row 0 }]]
    set expected {}
    for {set position 0} {$position < [llength $rows]} {incr position} {
        lappend expected $position
    }
    check [expr {$positions eq $expected}] "chain $chain's positions do not run from 0 to [expr {[llength $rows] - 1}]"
    set traced {}
    set net "scan_in\[$chain\]"
    while {1} {
        set next [scan_next $net]
        if {![check [expr {[llength $next] == 1}] "chain $chain leads from net $net to [llength $next] scan inputs or outputs"]} break
        lassign [lindex $next 0] kind where inverted
        check [expr {!$inverted}] "chain $chain inverts between net $net and $where, which the scan order does not state"
        if {$kind eq "out"} {
            check [expr {$where eq "scan_out\[$chain\]"}] "chain $chain ends on $where"
            break
        }
        if {![check [expr {[llength $traced] <= [llength $listed]}] "chain $chain runs on past [llength $listed] flops"]} break
        lappend traced $where
        set net [dict get $flop_output $where]
    }
    dict set chain_lengths $chain [llength $traced]
    set first ""
    foreach listed_flop $listed traced_flop $traced {
        if {$listed_flop ne $traced_flop} {
            set first "$listed_flop listed, $traced_flop traced"
            break
        }
    }
    check [expr {$first eq ""}] "chain $chain: the scan order and the netlist part at $first"
    foreach row $rows {
        lassign $row position instance clock
        set found [expr {[dict exists $flop_clocks $instance] ? [dict get $flop_clocks $instance] : "no clock"}]
        check [expr {$found eq $clock}] "chain $chain: $instance is listed on $clock and clocked by $found"
    }
}

# the corner's parasitics and the block's bare timing: no driving cell, load, derate or uncertainty, and every
# mode's paths at once, as the model is written
read_spef $views/${name}_$corner.spef

# clock-to-output: arrival at each output from each clock edge, early and late
proc output_arrivals {port} {
    set found {}
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    foreach rf {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge]} continue
                set type [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}]
                set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]]
                dict set found [list $clock $type $side $rf] $time
            }
            $paths finish
        }
    }
    return $found
}

# input checks: with the clock's own input delay of 0 and paths to the other clock cut, the setup time is the
# period less the port's slack, and the hold time its hold slack negated
proc input_checks {port clock} {
    set found {}
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]]} {
        return $found
    }
    set period [get_property [get_clocks $clock] period]
    foreach {type side} {setup_rising max hold_rising min} {
        foreach rf {rise fall} {
            set slack [get_property [get_ports $port] slack_${side}_$rf]
            if {![string is double -strict $slack] || abs($slack) > 1e6} continue
            dict set found [list $clock $type $rf] [expr {$side eq "max" ? $period - $slack : -$slack}]
        }
    }
    return $found
}

set block_arcs {}
sta::worst_slack_cmd max
dict for {port direction} $ports {
    if {$direction eq "output"} {
        dict set block_arcs $port [output_arrivals $port]
    }
}
set inputs [lmap port [dict keys $ports] { if {[dict get $ports $port] ne "input" || $port in $clock_ports} continue; set port }]
foreach clock $clock_ports {
    set others [lsearch -all -inline -not $clock_ports $clock]
    foreach port $inputs {
        set_input_delay 0.0 -clock $clock [get_ports $port]
    }
    foreach other $others {
        set_false_path -from [get_clocks $clock] -to [get_clocks $other]
    }
    foreach port $inputs {
        dict set block_arcs $port [dict merge [expr {[dict exists $block_arcs $port] ? [dict get $block_arcs $port] : {}}] [input_checks $port $clock]]
    }
    foreach other $others {
        unset_path_exceptions -from [get_clocks $clock] -to [get_clocks $other]
    }
}

# the model's arcs against the block's, at zero slew and with no load outside the block: a timer counts an output
# pin's own capacitance into the load that it drives
set liberty_pins [expr {[dict size $liberty] ? [dict get $liberty pins] : {}}]
set compared 0
set widest {0.0 none}
dict for {port direction} $ports {
    if {$port in $clock_ports || ![dict exists $liberty_pins $port]} continue
    set model {}
    set late {}
    foreach arc [lindex [dict get $liberty_pins $port] 2] {
        lassign $arc clock type early rise fall
        switch -- $type {
            setup_rising - hold_rising {
                foreach rf {rise fall} value [list $rise $fall] {
                    set key [list $clock $type $rf]
                    dict set model $key [expr {[dict exists $model $key] ? max([dict get $model $key], $value) : $value}]
                }
            }
            rising_edge - falling_edge {
                foreach rf {rise fall} value [list $rise $fall] {
                    dict set model [list $clock $type [expr {$early ? "min" : "max"}] $rf] $value
                    if {!$early} {
                        dict set late [list $clock $type min $rf] $value
                    }
                }
            }
            default { check 0 "$port has a $type arc, which the block has no path for" }
        }
    }
    # a model with one clock-to-output arc gives it for early and late paths alike
    set model [dict merge $late $model]
    set found [expr {[dict exists $block_arcs $port] ? [dict get $block_arcs $port] : {}}]
    dict for {key value} $found {
        if {![check [dict exists $model $key] "$port lacks the arc [join $key] ([format %.4f $value] ns in the block)"]} continue
        incr compared
        if {abs([dict get $model $key] - $value) > [lindex $widest 0]} {
            set widest [list [expr {abs([dict get $model $key] - $value)}] "$port [join $key]"]
        }
        check [near [dict get $model $key] $value] \
            "$port [join $key]: [format %.4f [dict get $model $key]] ns in the model, [format %.4f $value] ns in the block"
    }
    dict for {key value} $model {
        check [dict exists $found $key] "$port has the arc [join $key] ([format %.4f $value] ns), but the block has no such path"
    }
}
check [expr {$compared > 0}] "no arc of the model was compared"

# clock pins: marked as clocks, with the insertion delay of the earliest and the latest register or macro
with_output_to_variable latency_report { report_clock_latency -digits 5 }
set insertion {}
set section ""
set edge ""
foreach line [split $latency_report \n] {
    if {[regexp {^Clock (\S+)} $line -> section]} {
        set edge ""
    } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
    } elseif {$edge eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> earliest latest]} {
        dict set insertion $section [list $earliest $latest]
    }
}
foreach clock $clock_ports {
    if {![check [dict exists $insertion $clock] "no clock latency reported for $clock"]} continue
    lassign [dict get $insertion $clock] earliest latest
    if {![dict exists $liberty_pins $clock]} continue
    lassign [dict get $liberty_pins $clock] direction is_clock arcs
    check [expr {$is_clock eq "true"}] "$clock is not marked as a clock in the model"
    foreach {type reference} [list min_clock_tree_path $earliest max_clock_tree_path $latest] {
        set values [lmap arc $arcs { if {[lindex $arc 1] ne $type} continue; lindex $arc 3 }]
        if {![check [expr {[llength $values] == 1}] "$clock has [llength $values] $type arcs in the model"]} continue
        check [near [lindex $values 0] $reference] "$clock $type: [lindex $values 0] ns in the model, $reference ns in the block"
    }
}

# the fast model's clock-to-output lies below the slow one's
if {$corner eq "fast" && [dict size $slow_liberty]} {
    dict for {port facts} $liberty_pins {
        if {[lindex $facts 0] ne "output"} continue
        foreach arc [lindex $facts 2] {
            lassign $arc clock type early rise fall
            if {$early || $type ne "rising_edge" || ![dict exists $slow_liberty pins $port]} continue
            foreach slow_arc [lindex [dict get $slow_liberty pins $port] 2] {
                lassign $slow_arc slow_clock slow_type slow_early slow_rise slow_fall
                if {$slow_clock ne $clock || $slow_type ne $type || $slow_early} continue
                check [expr {$rise < $slow_rise && $fall < $slow_fall}] \
                    "$port: the fast model's clock-to-output ($rise, $fall ns) is not below the slow one's ($slow_rise, $slow_fall ns)"
            }
        }
    }
}

# figures for the integration notes, then the verdict
dict for {clock span} $insertion {
    puts [format "views %s: %s insertion delay %.3f to %.3f ns" $corner $clock {*}$span]
}
puts [format "views %s: widest difference of model and block %.1f ps, %s" $corner [expr {1000 * [lindex $widest 0]}] [lindex $widest 1]]
puts "views $corner: antenna figures of $antenna_pins pins checked against the cells' own"
dict for {chain length} $chain_lengths {
    puts "views $corner: chain $chain traced through $length flops"
}
if {$failures} {
    puts "views check $corner: FAIL, $failures of $checks checks failed"
    exit 1
}
puts "views check $corner: pass, $checks checks, $compared arcs within 2% or 10 ps of the block"
