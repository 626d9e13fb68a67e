# Timing ECO on the routed database: setup and hold on extracted wires at both corners, in both modes

source [file join [file dirname [info script]] views.tcl]
open_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

set reports $build/reports
file mkdir $reports

# Extracted wires, passed to the timer through a SPEF file of the reports
proc read_extraction {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::reports/eco.spef
    read_spef $::reports/eco.spef
}

# Constraints of one mode, replacing those of the other
# Case analysis stays until it is lifted, so every input's is lifted before the other mode's constraints are read.
# The clocks' new periods are announced as warnings, which are the only ones let through.
proc read_mode {mode} {
    set ::env(SIGNOFF_MODE) $mode
    unset_case_analysis [all_inputs]
    with_output_to_variable messages { read_sdc $::sdc }
    foreach line [split $messages \n] {
        if {[regexp {^\[(WARNING|ERROR)} $line] && ![regexp {STA-9735} $line]} {
            error "constraints of the $mode mode: $line"
        }
    }
    set_propagated_clock [all_clocks]
}

# Setup and hold of the functional mode and hold of the shift mode, worst over both corners
proc worst_slacks {} {
    read_mode func
    set setup [expr {min([worst_slack -max -corner slow], [worst_slack -max -corner fast])}]
    set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
    read_mode shift
    set shift_hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
    read_mode func
    puts [format "setup WNS %.3f ns, hold WNS %.3f ns, shift hold WNS %.3f ns" $setup $hold $shift_hold]
    list $setup $hold $shift_hold
}

read_extraction
lassign [worst_slacks] setup hold shift_hold

# Repair only where a check comes near failing
# Sign-off extracts the slow corner with maximum RC and the fast one with minimum RC. On the first routed
# layouts it read setup up to 0.23 ns and hold up to 0.04 ns worse than this extraction, and on the frozen
# layout the finish stage read hold 0.03 ns below what this stage saw, so setup is held to 0.25 ns and hold to
# 0.1 ns here. Cells that the repair adds or resizes are placed next to their old places, and
# only their nets are routed again.
set setup_target 0.25
set hold_margin 0.1
if {$setup < $setup_target || min($hold, $shift_hold) < $hold_margin} {
    global_route -start_incremental
    if {$shift_hold < $hold_margin} {
        read_mode shift
        repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
        read_mode func
    }
    repair_timing -setup -setup_margin $setup_target -max_utilization $max_utilization
    repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

    # Delay cells that hold repair puts right at an SRAM pin can break the pin's slew limit
    repair_design
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    global_connect
    read_extraction
    worst_slacks
}
file delete $reports/eco.spef

save_stage eco
