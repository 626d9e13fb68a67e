# Clock trees, the early SRAM branch, and setup and hold repair at both corners

source [file join [file dirname [info script]] views.tcl]
open_stage detail_place
read_constraints
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_port_net [[$block findBTerm core_clk] getNet]

# Port buffers that placement left out
# Placement buffers no port under case analysis, such as the scan ports, and sign-off wants a buffer at every
# port that switches. Clock ports keep their root buffers.
set port_buffer sg13g2_buf_2
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set buffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
    if {[$bterm getIoType] eq "OUTPUT" && [llength $pins] == 0} continue
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_buffer
    lappend buffered [$bterm getName]
}
puts "ports buffered here: [llength $buffered] ([join $buffered {, }])"

# Setup repair takes out a buffer that costs time, which left scan_in[7] bare, so these stay as placed
set port_buffers [get_cells -quiet port_buffer*]
if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
}
detailed_placement

# SRAM clock pins off the core tree
# They must hang straight on the clock port, since a pin behind a clock gate can't be moved to the early branch.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] ne $clock_port_net} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not on the core_clk port"
        }
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
if {[llength $sram_clock_pins] == 0} {
    error "no SRAM clock pin found on core_clk"
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# Register trees
# The kit's Liberty limits every fanout to 8, clock nets included.
# Unbounded, the tree builder spends up to a tenth of the period on skew where it helps timing, and hangs gated
# branches early or late by up to 0.17 ns. The clock report holds every register within 2% of the period of the
# mean, so the tree is built to that skew, through the router's option that views.tcl reads from the tool folder.
set cluster_size 8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer sg13g2_buf_16
set max_skew [expr {0.02 * [get_property [get_clocks core_clk] period]}]
clock_tree_synthesis -sink_clustering_size $cluster_size -buf_list $clock_buffers -root_buf $root_buffer \
    {*}[clock_tree_skew_options $max_skew]

# Early SRAM branch
# A root buffer on the clock port drives the SRAM pins through a tree of their own, which is built without
# touching the register trees.
set db [ord::get_db]
set root_loads [$clock_port_net getITerms]
if {[llength $root_loads] != 1} {
    error "the core_clk port drives [llength $root_loads] pins after the tree, not one root buffer"
}
set register_root [lindex $root_loads 0]
lassign [[$register_root getInst] getLocation] root_x root_y
set sram_root [odb::dbInst_create $block [$db findMaster $root_buffer] sram_clock_root]
[$sram_root findITerm A] connect $clock_port_net
set sram_clock [odb::dbNet_create $block sram_clock]
[$sram_root findITerm X] connect $sram_clock
foreach iterm $sram_clock_pins {
    $iterm connect $sram_clock
}
$sram_root setLocation $root_x $root_y
$sram_root setPlacementStatus PLACED
clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size $cluster_size -buf_list $clock_buffers
detailed_placement

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
proc sram_mean_arrival {corner} {
    set total 0.0
    foreach iterm $::sram_clock_pins {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set total [expr {$total + [clock_arrival $pin $corner]}]
    }
    expr {$total / [llength $::sram_clock_pins]}
}

# Advance of the SRAM branch on the registers
# Each round puts one buffer at the root of the side that is early, until the advance lies within half the
# tolerance of the plan. A buffer moves it by about 0.1 ns, so a round that leaves it farther from the plan is
# taken back and the loop ends. The extracted wires of the final layout add up to 0.07 ns, which a stop at the
# edge of the full tolerance left outside the clock report's 0.15 ns with the spare cells in place.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set advance_tolerance 0.1
set advance_buffer sg13g2_buf_8
proc take_back_buffer {buffer pin} {
    set block [ord::get_db_block]
    set inst [$block findInst $buffer]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set iterm [[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]]
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
estimate_parasitics -placement
set advance [expr {[mean_clock_arrival core_clk slow] - [sram_mean_arrival slow]}]
for {set round 0} {$round < 6} {incr round} {
    puts [format "SRAM clock advance at the slow corner: %.3f ns" $advance]
    if {abs($advance - $sram_clock_advance) <= $advance_tolerance / 2} break
    if {$advance > $sram_clock_advance} {
        set late_side [$sram_root findITerm A]
    } else {
        set late_side $register_root
    }
    set pin "[[$late_side getInst] getName]/[[$late_side getMTerm] getName]"
    insert_buffer -buffer_cell $advance_buffer -load_pins [get_pins $pin] \
        -buffer_name clock_delay_$round -net_name clock_delay_$round
    estimate_parasitics -placement
    set next [expr {[mean_clock_arrival core_clk slow] - [sram_mean_arrival slow]}]
    if {abs($next - $sram_clock_advance) >= abs($advance - $sram_clock_advance)} {
        take_back_buffer clock_delay_$round $pin
        estimate_parasitics -placement
        puts [format "SRAM clock advance %.3f ns with clock_delay_$round, taken back" $next]
        break
    }
    set advance $next
    detailed_placement
}
if {abs($advance - $sram_clock_advance) > $advance_tolerance} {
    error [format "SRAM clock advance %.3f ns, not within %.2f ns of %.2f ns" $advance $advance_tolerance $sram_clock_advance]
}

# Scan chains in tree order
# Chains were stitched by location before the tree existed, so a hop often joined registers on leaves from
# different branches and needed hold cells in shift mode. Each chain keeps its registers but visits them leaf by
# leaf, and the leaves in groups under one parent, each group placed where its registers stood on average.
proc driving_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [$driver getInst]
}

proc is_scan_register {inst} {
    regexp {^sg13g2_sdf} [[$inst getMaster] getName]
}

# Registers of one chain, traced back from its output gate through any buffers, and the net that feeds the first
proc chain_registers {gate} {
    set registers {}
    set net [[$gate findITerm A] getNet]
    while {1} {
        set inst [driving_inst $net]
        if {$inst eq ""} break
        if {[is_scan_register $inst]} {
            set registers [linsert $registers 0 $inst]
            set net [[$inst findITerm SCD] getNet]
            continue
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    if {[llength $registers] == 0} {
        return {}
    }
    list $registers [[[lindex $registers 0] findITerm SCD] getNet]
}

proc clock_parent {net} {
    set inst [driving_inst $net]
    if {$inst eq ""} {
        return $net
    }
    foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [$input getNet]
        }
    }
    return $net
}

proc tree_order {registers} {
    set position 0
    set leaves {}
    set parents {}
    foreach inst $registers {
        set leaf [[$inst findITerm CLK] getNet]
        dict lappend leaves $leaf [list $position $inst]
        dict set parents $leaf [clock_parent $leaf]
        incr position
    }
    set groups {}
    dict for {leaf members} $leaves {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
        dict lappend groups [dict get $parents $leaf] [list $mean [lmap member $members { lindex $member 1 }]]
    }
    set ordered {}
    dict for {parent group} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap leaf $group { lindex $leaf 0 }]] / double([llength $group])}]
        lappend ordered [list $mean [lsort -real -index 0 $group]]
    }
    set order {}
    foreach group [lsort -real -index 0 $ordered] {
        foreach leaf [lindex $group 1] {
            lappend order {*}[lindex $leaf 1]
        }
    }
    return $order
}

set scan_out_gates [lmap inst [$block getInsts] {
    if {[regexp {^scan_out_gate_[0-9]+$} [$inst getName]]} { set inst } else continue
}]
set restitched 0
foreach gate $scan_out_gates {
    regexp {([0-9]+)$} [$gate getName] -> chain
    lassign [chain_registers $gate] registers head
    if {[llength $registers] == 0} {
        error "scan chain $chain traces to no register"
    }
    set order [tree_order $registers]

    # No chain ends on a synchronizer's first stage
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [regexp {sync_stage1|\Wf1\W} [[lindex $order $index] getName]]} {
        incr index -1
    }
    set last [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $last

    set old_nets [lmap inst $registers { [$inst findITerm SCD] getNet }]
    lappend old_nets [[$gate findITerm A] getNet]
    set previous $head
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst Q]
    }
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $previous
    foreach net [lsort -unique $old_nets] {
        remove_dead_drivers $net
    }
    incr restitched [llength $order]
    puts "chain $chain: [llength $order] registers in tree order"
}
if {$restitched == 0} {
    error "no scan chain found to order by the tree"
}
detailed_placement

# Port budgets against the built tree
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at both corners
set hold_margin 0.05
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_options
detailed_placement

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

# Hold in the shift mode
# The paths from the scan inputs into the chains are timed only in this mode.
read_mode shift
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_options
detailed_placement
read_mode func
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "%s corner: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f, SRAM advance %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] \
        [expr {[mean_clock_arrival core_clk $corner] - [sram_mean_arrival $corner]}]]
}

save_stage cts
