# Power grid: Metal1 rails, Metal5 straps west to east over the SRAMs, TopMetal1 straps south to north as the supply pins

source [file join [file dirname [info script]] views.tcl]
open_stage scan_swap

# Supply nets
# The SRAMs' array supply VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails meet TopMetal1 by via stacks. Metal5 straps over the logic bands would cut off the rails beside them
# (PDN-0178) and take tracks from the window band's buses, so Metal5 carries straps over the SRAMs alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Two pairs of Metal5 straps cross each macro, one near each long edge. Whatever the orientation, one VDD strap
# lands on VDD! by the pin edge and the other on VDDARRAY! over the array, and the middle stays free for signals.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset $macro_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply shape, SRAM pins included, must reach the grid
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "the grid leaves parts of $net unconnected"
    }
}

save_stage power_grid
