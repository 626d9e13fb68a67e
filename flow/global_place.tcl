# Global placement

source [file join [file dirname [info script]] views.tcl]
open_stage power_grid
read_constraints
source [file join [file dirname [info script]] clock_plan.tcl]
set_routing_layers -signal $signal_layers

# Every tied pin gets a tie cell of its own before placement, so that timing-driven placement builds no buffer
# tree on the tie nets. Design repair after placement merges neighbouring ties up to the fanout limit.
repair_tie_fanout

set options [list -density $place_density -pad_left $place_padding -pad_right $place_padding]
if {$place_timing_driven} {
    lappend options -timing_driven
}
global_placement {*}$options

save_stage global_place
