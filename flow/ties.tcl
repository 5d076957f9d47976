source [file join [file dirname [info script]] load.tcl]

# shared tie cells: each tie serves at most eight tied pins, the kit's fanout limit, all within one box
set loads_per_tie 8
set box_size [dbu 60.0]
set row_height [dbu 3.78]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# tied pins of each kind, taken off the few ties of synthesis
set db [ord::get_db]
set tie_kinds {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set removed 0
foreach {master_name port} $tie_kinds {
    set macro_loads($master_name) {}
    set cell_loads($master_name) {}
}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $tie_kinds $master_name]} continue
    set net [[$inst findITerm [dict get $tie_kinds $master_name]] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macro_loads($master_name) $iterm
            } else {
                lappend cell_loads($master_name) $iterm
            }
        }
        if {[llength [$net getBTerms]]} {
            error "ties: tie net [plain_name $net] reaches a port"
        }
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
}

set created 0
set widest 0
proc add_tie {master_name group x y} {
    set master [$::db findMaster $master_name]
    set index [incr ::created]
    set tie [odb::dbInst_create $::block $master tie_$index]
    set net [odb::dbNet_create $::block tie_${index}_net]
    [$tie findITerm [dict get $::tie_kinds $master_name]] connect $net
    foreach iterm $group {
        $iterm connect $net
    }
    set x [expr {max([[$::block getCoreArea] xMin], $x - [$master getWidth] / 2)}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
}

# a group closes at eight pins, or when the next pin would take it out of its box
proc groups_of {loads} {
    set groups {}
    set group {}
    foreach entry $loads {
        lassign $entry iterm x y
        if {[llength $group]} {
            set left [expr {min($left, $x)}]
            set right [expr {max($right, $x)}]
            set bottom [expr {min($bottom, $y)}]
            set top [expr {max($top, $y)}]
        }
        if {[llength $group] == $::loads_per_tie || ([llength $group] && ($right - $left > $::box_size || $top - $bottom > $::box_size))} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} {
            lassign [list $x $x $y $y] left right bottom top
        }
        lappend group $entry
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

proc place_group {master_name group y} {
    set xs [lmap entry $group { lindex $entry 1 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    add_tie $master_name [lmap entry $group { lindex $entry 0 }] $x $y
    set xs [lsort -integer $xs]
    set ::widest [expr {max($::widest, [lindex $xs end] - [lindex $xs 0])}]
}

# SRAM pins: each macro's tied pins in order along its pin edge, with the tie in the channel row beside the edge
foreach {master_name port} $tie_kinds {
    set by_macro {}
    foreach iterm $macro_loads($master_name) {
        set box [$iterm getBBox]
        dict lappend by_macro [[$iterm getInst] getName] [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict for {macro_name loads} $by_macro {
        set macro [$block findInst $macro_name]
        set box [$macro getBBox]
        set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - $row_height : [$box yMax]}]
        foreach group [groups_of [lsort -integer -index 1 $loads]] {
            place_group $master_name $group $y
        }
    }
}

# other tied pins: strips one box high, each swept along x, alternating direction so a group can turn the strip's end
foreach {master_name port} $tie_kinds {
    set strips {}
    set core_bottom [[$block getCoreArea] yMin]
    foreach iterm $cell_loads($master_name) {
        lassign [centre $iterm] x y
        dict lappend strips [expr {($y - $core_bottom) / $box_size}] [list $iterm $x $y]
    }
    foreach strip [lsort -integer [dict keys $strips]] {
        set loads [lsort -integer -index 1 [dict get $strips $strip]]
        if {$strip % 2} {
            set loads [lreverse $loads]
        }
        foreach group [groups_of $loads] {
            set ys [lmap entry $group { lindex $entry 2 }]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            set y [expr {$core_bottom + ($y - $core_bottom) / $row_height * $row_height}]
            place_group $master_name $group $y
        }
    }
}

# no tied pin may be left without its tie
foreach {master_name port} $tie_kinds {
    foreach iterm [concat $macro_loads($master_name) $cell_loads($master_name)] {
        if {[$iterm getNet] eq "NULL"} {
            error "ties: [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] lost its tie"
        }
    }
}
set pins 0
foreach {master_name port} $tie_kinds {
    incr pins [expr {[llength $macro_loads($master_name)] + [llength $cell_loads($master_name)]}]
}
puts [format "ties: %d tied pins on %d ties (%d removed), at most %d a tie, groups up to %.1f um wide" \
    $pins $created $removed $loads_per_tie [microns $widest]]

set report [open $::env(REPORTS_DIR)/ties.txt w]
puts $report "tied_pins $pins"
puts $report "ties $created"
puts $report "loads_per_tie $loads_per_tie"
puts $report "box_um [microns $box_size]"
close $report

save_stage
