# usage: TREE_DEF=final.def TREE_SPEF=slow.spef REPORT=clock.txt openroad -exit scripts/check_frame_sad.tcl
# clock arrival at the frame SAD registers against the released registers of the same clock, slow corner

set report [open $::env(REPORT) w]
set faults 0

proc say {text} {
    puts $text
    puts $::report $text
}

proc fault {text} {
    say "FAIL $text"
    incr ::faults
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(TREE_DEF)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $::env(TREE_SPEF)

# the new registers are those of u_frame_sad; an SRAM's clock pin is left out, as in the released figures
say "== clock arrival at the frame SAD registers ([file tail $::env(TREE_DEF)], slow corner, extracted, no derate)"
say [format "%-8s %-10s %6s %8s %8s %8s" clock registers count min mean max]
foreach clock {clk cfg_clk} {
    set arrivals [dict create new {} released {}]
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set instance [$pin instance]
        if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e20} {
            fault "$clock: no arrival at [get_full_name $pin]"
            continue
        }
        set kind [expr {[string match u_frame_sad.* [get_full_name $instance]] ? "new" : "released"}]
        dict lappend arrivals $kind $arrival
    }
    foreach kind {released new} {
        set values [lsort -real [dict get $arrivals $kind]]
        if {![llength $values]} {
            fault "$clock: no $kind registers"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set range $clock $kind [list [lindex $values 0] [lindex $values end]]
        say [format "%-8s %-10s %6d %8.3f %8.3f %8.3f" $clock $kind [llength $values] [lindex $values 0] $mean [lindex $values end]]
    }
    if {[dict exists $range $clock new] && [dict exists $range $clock released]} {
        lassign [dict get $range $clock released] earliest latest
        lassign [dict get $range $clock new] first last
        set skew [expr {max($latest, $last) - min($earliest, $first)}]
        say [format "%-8s skew with the new registers %.3f ns, released registers alone %.3f ns" $clock $skew [expr {$latest - $earliest}]]
        if {$first < $earliest || $last > $latest} {
            fault [format "%s: the new registers' arrivals %.3f to %.3f ns leave the released spread %.3f to %.3f ns" \
                $clock $first $last $earliest $latest]
        }
    }
}
say "frame SAD clock check: $faults faults"
close $report
if {$faults} {
    exit 1
}
