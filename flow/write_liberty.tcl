# Timing model of the final layout at one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

# Libraries of the one corner
# A session with several corners gave the fast model the slow corner's clock-to-output, so each corner is
# written in a session of its own.
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $build/final.odb

# The standalone constraints have no driving cell, which the model would count into every arc
read_sdc $views/$design.sdc
set_propagated_clock [all_clocks]
read_spef $views/$design.$corner.spef

# Sign-off's timing rules
# Sign-off times the inputs of a gate one at a time. The router's timer by default takes inputs that carry one
# signal as switching together, which shortens min delays, so the model would be tighter than sign-off's flat
# timing (34.7 ps of hold at fm_rsp_valid in revision B). The view hook sets sign-off's rule.
if {[info exists ::env(VIEW_HOOKS)]} {
    source $::env(VIEW_HOOKS)
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
