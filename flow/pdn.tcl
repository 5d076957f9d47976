source [file join [file dirname [info script]] load.tcl]

set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails on Metal1 fed from north-south TopMetal1 straps, which are the block's supply pins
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
# the rails' stacks stay two cuts wide: full-width stacks on the first row beside an SRAM pin edge closed the
# router's way into the pins behind them (two knots at A_ADDR[3] to [5] of the vector field)
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# east-west Metal5 straps over the whole core, in a grid of their own so that the rails' stacks to TopMetal1 stay
# each strap is centred on a rail of its own net, so no stack of the other net meets it; the straps join TopMetal1
# alone, because vias down to the rail beneath would run the strap's whole length on Metal2 to Metal4 and close
# every vertical track across it
set rail_pitch 3.78
set strap_width 2.0
set strap_pitch 37.8
set strap_offset [expr {2 * $rail_pitch - $strap_width / 2}]
set strap_spacing [expr {5 * $rail_pitch - $strap_width}]
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $strap_offset -spacing $strap_spacing \
    -starts_with POWER
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAMs: the core's Metal5 straps cross their Metal4 pins
# at a pitch of 37.8 um a VDD strap falls within the 38.8 um of VDD! along the pin edge in either orientation
set srams [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]
define_pdn_grid -name sram -macro -instances $srams -halo {0 0 0 0} -voltage_domains CORE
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
