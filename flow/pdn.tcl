source [file join [file dirname [info script]] load.tcl]

# supply nets; the SRAM array and periphery both run from VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails on Metal1 fed straight from north-south TopMetal1 straps, which are the block's supply pins
# the channel gets no Metal5 straps: the rails' via stacks to TopMetal1 cannot pass a Metal5 strap of the same grid, and the channel's buses want those tracks
# each TopMetal1 pair stands 12 um apart so that one pair feeds the rails in the stream gap
set top_pitch 75.6
set top_width 3.0
set top_spacing 9.0
set west_bank [[$block findInst u_luma_extract.u_bank0.u_macro] getBBox]
set east_bank [[$block findInst u_cur.u_bank0.u_macro] getBBox]
set gap_middle [expr {([microns [$west_bank xMax]] + [microns [$east_bank xMin]]) / 2}]
set top_offset [expr {fmod($gap_middle - $top_width - $top_spacing / 2, $top_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset -spacing $top_spacing
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: east-west Metal5 straps across their Metal4 pins, up to TopMetal1
# at a pitch of 37.8 um a VDD strap falls within the 38.8 um of VDD! along the pin edge in either orientation
set strap_pitch 37.8
set srams [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]
define_pdn_grid -name sram -macro -instances $srams -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch $strap_pitch -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
