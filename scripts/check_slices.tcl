# usage: CHECK_DEF=routed.def SLOTS=slices.tsv openroad -exit scripts/check_slices.tcl

set def_file $::env(CHECK_DEF)
set slots_file $::env(SLOTS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# names as the slot table spells them; DEF escapes the brackets
set insts {}
foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
}

# a register may move one row up or down, and no further than 5 um in all
set row_height 3.78
set distance_limit 5.0
set tolerance 0.001

# groups of the scripted cells, by instance name
set groups {
    {SRAM pin registers} {^u_[a-z_]+\.u_bank[01]\.}
    {extractor registers} {^u_(luma|chroma)_extract\.}
    {SAD lanes} {^u_search\.gen_lane\[}
    {blend lanes} {^u_(luma|chroma)_blend\.gen_lane\[}
}

proc group_of {name} {
    foreach {group pattern} $::groups {
        if {[regexp $pattern $name]} {
            return $group
        }
    }
    return ""
}

set faults 0
proc fault {text} {
    incr ::faults
    if {$::faults <= 40} {
        puts "FAIL $text"
    }
}

set table [open $slots_file r]
if {[gets $table] ne "instance\tx_um\ty_um"} {
    puts "FAIL $slots_file does not start with the slot table's header"
    exit 1
}
set count {}
set worst_row 0.0
set worst_distance 0.0
set worst_name ""
set moved 0
while {[gets $table line] >= 0} {
    if {$line eq ""} continue
    lassign [split $line \t] name slot_x slot_y
    set group [group_of $name]
    if {$group eq ""} {
        fault "$name: no group of the bit slices matches its name"
        continue
    }
    dict incr count $group

    if {![dict exists $insts $name]} {
        fault "$name: not in $def_file"
        continue
    }
    set inst [dict get $insts $name]
    set box [$inst getBBox]
    set dx [expr {double([$box xMin]) / $dbu - $slot_x}]
    set dy [expr {double([$box yMin]) / $dbu - $slot_y}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance > $tolerance} {
        incr moved
    }
    if {abs($dy) > $worst_row} {
        set worst_row [expr {abs($dy)}]
    }
    if {$distance > $worst_distance} {
        set worst_distance $distance
        set worst_name $name
    }
    if {abs($dy) > $row_height + $tolerance || $distance > $distance_limit + $tolerance} {
        fault [format "%s (%s): moved %.3f um across and %.3f um up from its slot at (%.3f, %.3f)" \
            $name $group $dx $dy $slot_x $slot_y]
    }
}
close $table

# a table without one of the groups comes from another layout
foreach {group pattern} $groups {
    if {![dict exists $count $group]} {
        fault "no $group in $slots_file"
    }
}
if {$faults > 40} {
    puts "FAIL ... [expr {$faults - 40}] more"
}

puts "slices: [tcl::mathop::+ {*}[dict values $count]] scripted cells in [file tail $def_file]"
dict for {group number} $count {
    puts [format "slices:   %-20s %6d" $group $number]
}
puts [format "slices: %d moved, worst vertical move %.3f um (limit %.2f), worst distance %.3f um (limit %.1f)" \
    $moved $worst_row $row_height $worst_distance $distance_limit]
if {$moved} {
    puts "slices: furthest moved $worst_name"
}
puts "slice check: $faults faults"
if {$faults} {
    exit 1
}
