source [file join [file dirname [info script]] load.tcl]

# every flop becomes its scan twin, with its name and nets and the scan enable on SCE
# SCD takes the flop's own output until the chains are stitched by location, so no input floats meanwhile
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $name]} continue
    set twin [$db findMaster [dict get $scan_twin $name]]
    set instance_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${instance_name}_q]
    }
    [$flop findITerm SCD] connect [$output getNet]
    incr swapped
}

set flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_dfrbp* [$master getName]]} {
        error "scan: [$inst getName] has no scan twin"
    }
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr flops
    }
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts "scan: $swapped flops swapped, $flops scan flops"

set report [open $::env(REPORTS_DIR)/scan.txt w]
puts $report "scan_flops $flops"
puts $report "cell_area_um2 [format %.1f $cell_area]"
close $report

save_stage
