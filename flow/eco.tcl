# Timing ECO on the routed database: setup and hold on extracted wires at both corners, in both modes

source [file join [file dirname [info script]] views.tcl]
open_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

set reports $build/reports
file mkdir $reports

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

# Slew and load against their limits, worst over both corners
# The timer gives a net under case analysis no transition, so scan_en's hold is lifted for the check, as for the
# repair at placement, which builds scan_en's fanout tree. The fraction of the limit left at the worst pin.
proc design_rule_slack {} {
    unset_case_analysis [get_ports scan_en]
    set slew [sta::max_slew_check_slack_limit]
    set load [sta::max_capacitance_check_slack_limit]
    set_case_analysis 0 [get_ports scan_en]
    puts [format "slew %.1f%% and load %.1f%% under their limits at the worst pins, with scan_en's hold lifted" \
        [expr {100 * $slew}] [expr {100 * $load}]]
    expr {min($slew, $load)}
}

read_extracted_wires $reports/eco
lassign [worst_slacks] setup hold shift_hold
set rules [design_rule_slack]

# Clock gates with late or early branches
# The tree builder hangs a clock gate about where a register would hang, but the gate and the buffers behind it
# add up to half a nanosecond. On extracted wires such a branch can end more than 2% of the period after the
# registers' mean, the clock report's bound. A gate whose latest register lies over gate_lateness_limit after the
# mean at the slow corner is moved one level up the tree, onto the input net of the buffer that drives it, where
# that net has room under the fanout limit and a driver at least as strong as that buffer. On a weaker driver the
# move delays the whole branch below it: in run 031 a gate of revision C moved from a leaf of sg13g2_buf_16 onto a
# net of sg13g2_buf_4, and registers behind another gate on that leaf then ended 0.276 ns after the mean, where
# the latest had been 0.147 ns after it.
# The builder also hangs some gates on early leaves to make up for that delay, and such a branch can end as far
# before the mean (u_ingest.frame_number, 0.159 ns, once the refill and capture registers were gated). A gate
# whose earliest register lies over the same limit before the mean gets one buffer in front of its clock pin.
set gate_lateness_limit 0.12
set gate_delay_buffer sg13g2_buf_2
set fanout_limit 8
proc register_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Drive strength of a buffer by its name's last number (sg13g2_buf_16: 16), 0 for any other cell
proc drive_strength {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> strength]} {
        return $strength
    }
    return 0
}

proc gated_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_sdf} $master]} {
                lappend registers $iterm
            } elseif {[regexp {^sg13g2_buf_} $master]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $registers
}

set block [ord::get_db_block]
set register_mean [mean_clock_arrival core_clk slow]
set late_gates {}
set early_gates {}
foreach gate [$block getInsts] {
    if {![regexp {gcp_} [[$gate getMaster] getName]]} continue
    set times {}
    foreach iterm [gated_registers $gate] {
        set time [register_arrival $iterm]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {[llength $times] && [tcl::mathfunc::max {*}$times] - $register_mean > $gate_lateness_limit} {
        lappend late_gates $gate
    } elseif {[llength $times] && $register_mean - [tcl::mathfunc::min {*}$times] > $gate_lateness_limit} {
        lappend early_gates $gate
    }
}
puts [format "clock gates with a branch over %.2f ns after the mean of %.3f ns: %d" $gate_lateness_limit \
    $register_mean [llength $late_gates]]
puts [format "clock gates with a branch over %.2f ns before the mean: %d" $gate_lateness_limit [llength $early_gates]]

# Repair only where a check comes near failing
# The wires are extracted at sign-off's RC corners, so the margins cover only what still differs: each corner
# timed alone at sign-off, and the wires that the repair itself changes. Cells that the repair adds or resizes
# are placed next to their old places, and only their nets are routed again.
# The scan enable tree, built at placement, can end over the slew limit on the routed wires (nine pins of revision A
# up to 0.079 ns over 2.507 ns at the slow corner), so slew and load are repaired to rule_margin under the limits.
set setup_target 0.25
set hold_margin 0.03
set rule_margin 0.05
if {$setup < $setup_target || min($hold, $shift_hold) < $hold_margin || $rules < $rule_margin
    || [llength $late_gates] || [llength $early_gates]} {
    global_route -start_incremental
    foreach gate $late_gates {
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
        set upper [[[$driver getInst] findITerm A] getNet]
        if {[llength [$upper getITerms]] > $fanout_limit} continue
        set upper_driver [$upper getFirstOutput]
        if {$upper_driver eq "NULL" || [drive_strength [$upper_driver getInst]] < [drive_strength [$driver getInst]]} {
            puts "clock gate [$gate getName] left on [$net getName]: the net above has a weaker driver"
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $upper
        foreach changed [list $net $upper] {
            if {[$changed getWire] ne "NULL"} {
                odb::dbWire_destroy [$changed getWire]
            }
        }
        puts "clock gate [$gate getName] moved from [$net getName] to [$upper getName]"
    }
    set delayed 0
    foreach gate $early_gates {
        set net [[$gate findITerm CLK] getNet]
        insert_buffer -buffer_cell $gate_delay_buffer -load_pins [get_pins "[$gate getName]/CLK"] \
            -buffer_name clock_delay_gate_$delayed -net_name clock_delay_gate_$delayed
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "clock gate [$gate getName] delayed by a $gate_delay_buffer on [$net getName]"
        incr delayed
    }
    if {$shift_hold < $hold_margin} {
        read_mode shift
        repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_options
        read_mode func
    }
    repair_timing -setup -setup_margin $setup_target -max_utilization $max_utilization
    repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_options

    # Slew and load, the scan enable tree's included; delay cells that hold repair puts right at an SRAM pin can
    # break the pin's slew limit
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin [expr {100 * $rule_margin}] -cap_margin [expr {100 * $rule_margin}]
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    global_connect
    read_extracted_wires $reports/eco
    worst_slacks
    design_rule_slack
}
file delete {*}[glob -nocomplain $reports/eco.*.spef]

save_stage eco
