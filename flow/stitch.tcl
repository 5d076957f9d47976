source [file join [file dirname [info script]] load.tcl]

set chain_count 8
set register_chain 7

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc port {name} {
    foreach bterm [$::block getBTerms] {
        if {[plain_name $bterm] eq $name} {
            return $bterm
        }
    }
    error "stitch: no port $name"
}

# the clock port behind a register, through clock gates and buffers
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [plain_name $bterm]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "stitch: clock net [plain_name $net] has no driver"
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "stitch: cannot trace the clock through [plain_name $driver]"
        }
        set net [$input getNet]
    }
    error "stitch: clock trace too deep"
}

# units of stitching: a synchronizer's two stages stay together, first stage first, so no chain ends on it
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    dict set flops [plain_name $inst] $inst
}
set base_names {}
dict for {name inst} $flops {
    regsub {\$.*$} $name {} base
    dict set base_names $base $inst
}
set units {}
set paired {}
dict for {base inst} $base_names {
    if {![regexp {^(.*)\.meta_q(.*)$} $base -> path tail]} continue
    if {![dict exists $base_names $path.sync_q$tail]} {
        error "stitch: synchronizer stage $base has no second stage"
    }
    set second [dict get $base_names $path.sync_q$tail]
    lappend units [list $inst $second]
    dict set paired $inst 1
    dict set paired $second 1
}
dict for {base inst} $base_names {
    if {![dict exists $paired $inst]} {
        lappend units [list $inst]
    }
}

# domains
set core_units {}
set register_units {}
foreach unit $units {
    set clocks [lsort -unique [lmap inst $unit { clock_source [[$inst findITerm CLK] getNet] }]]
    switch -- $clocks {
        clk { lappend core_units $unit }
        cfg_clk { lappend register_units $unit }
        default { error "stitch: [plain_name [lindex $unit 0]] is clocked by $clocks" }
    }
}

proc unit_x {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    return $x
}

proc unit_y {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    return $y
}

# a chain runs east along the lower half of its band and back west along the upper half, so both ends lie at the west pins
proc loop_order {units} {
    set by_y [lsort -command {apply {{a b} { expr {[unit_y $a] - [unit_y $b]} }}} $units]
    set half [expr {[llength $by_y] / 2}]
    set outward [lsort -command {apply {{a b} { expr {[unit_x $a] - [unit_x $b]} }}} [lrange $by_y 0 [expr {$half - 1}]]]
    set back [lsort -command {apply {{a b} { expr {[unit_x $b] - [unit_x $a]} }}} [lrange $by_y $half end]]
    return [concat $outward $back]
}

# the core domain cut into horizontal bands of equal count, one chain each
set chains {}
set core_chains [expr {$chain_count - 1}]
set by_y [lsort -command {apply {{a b} { expr {[unit_y $a] - [unit_y $b]} }}} $core_units]
set total [llength $by_y]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    dict set chains $chain [loop_order [lrange $by_y $first $last]]
}
dict set chains $register_chain [loop_order $register_units]

# remove the cells that tied a scan output low, once nothing reads them
proc remove_dead {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            return
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# stitch: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out
set table [open [file rootname $::env(FLOW_OUTPUT)].tsv w]
puts $table "chain\tposition\tinstance\tclock"
dict for {chain units} $chains {
    set scan_in [port "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_$chain]
        $scan_in connect $net
    }
    set position 0
    foreach unit $units {
        foreach inst $unit {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $net
            set net [[$inst findITerm Q] getNet]
            puts $table "$chain\t$position\t[plain_name $inst]\t[expr {$chain == $register_chain ? "cfg_clk" : "clk"}]"
            incr position
        }
    }
    set scan_out [port "scan_out\[$chain\]"]
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie ne "NULL"} {
        remove_dead $tie
    }
    puts "stitch: chain $chain, $position flops"
}
close $table

# nothing may be left untimed once the chains are in
with_output_to_variable gaps {
    check_setup
}
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "stitch: the constraints leave endpoints or registers untimed"
}

save_stage

