# CACHE_OFF as a metal-only change on the base level's routed database, with spare cells alone

source [file join [file dirname [info script]] .. flow views.tcl]
read_corners
read_db $::env(BASE_LAYOUT)/final.odb
read_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Nets that synthesis left without names, found by their function in the base netlist (scripts/eco_nets.py)
set found_nets {}
set channel [open $::env(ECO_NETS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
        dict set found_nets {*}$line
    }
}
close $channel
proc found_net {key} {
    global found_nets block
    if {![dict exists $found_nets $key]} {
        error "no net $key in $::env(ECO_NETS)"
    }
    set net [$block findNet [dict get $found_nets $key]]
    if {$net eq "NULL"} {
        error "net [dict get $found_nets $key] ($key) is not in the database"
    }
    return $net
}

# Registers by name, as synthesis keeps them: the name, then $ and the kind of flop
proc register {name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first "$name\$" $plain] != 0 && $plain ne $name} continue
        if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && ![is_spare $inst]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers match $name"
    }
    return [lindex $found 0]
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return $net
}

set control_bit [pin_net [register {u_ring.control_register[2]}] Q]
set publish_load [found_net publish_load]
set config_capture [found_net config_capture]
set params_select [found_net params_select]
set read_hit [found_net read_hit]
set tile_start [pin_net [register u_tokenizer.started_late] D]
set cache_hit_register [register u_cache.hit]
set cache_hit [pin_net $cache_hit_register Q]
set core_reset [pin_net [register {u_ring.core_config[0]}] RESET_B]
set response_register [register {u_ring.out_shift[3]}]
set response_next [pin_net $response_register D]
set snapshot_register [register {u_ingest.snapshot[0]}]

# Geometry
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance_um {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / 1000.0}
}
proc driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "[$net getName] has no driver"
    }
    $driver getInst
}

# Spares
# A spare is free while its output has no net. The nearest free one of a kind is taken.
set output_pin {flop Q mux2 X xor2 X andor X nand2 Y nor2 Y inv Y buf X}
proc spare_kind {inst} {
    regsub {_\d+$} [lindex [regexp -inline {^spare_\d+_(.+)$} [$inst getName]] 1] {} kind
    return $kind
}
proc take_spare {kind point} {
    global block output_pin used_spares
    set best ""
    set best_distance Inf
    foreach inst [$block getInsts] {
        if {![is_spare $inst] || [spare_kind $inst] ne $kind} continue
        if {[[$inst findITerm [dict get $output_pin $kind]] getNet] ne "NULL"} continue
        set far [distance_um [centre $inst] $point]
        if {$far < $best_distance} {
            set best $inst
            set best_distance $far
        }
    }
    if {$best eq ""} {
        error "no free spare $kind"
    }
    $best setDoNotTouch 0
    lappend used_spares $best
    return $best
}
# Connections, and the nets whose wires go
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}
proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

# A tap on a signal: the net itself or a copy of it through buffers and inverters with room under the fanout
# limit, the one whose driver lies nearest the new load. A select pin may take an inverted copy, and its caller
# then swaps the two data inputs.
proc signal_copies {net} {
    set inverted 0
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
        set driver [$net getFirstOutput]
    }
    set queue [list $net $inverted]
    set copies {}
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        lappend copies $net $inverted
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_spare $inst]} continue
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
                lappend queue [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet] [expr {$inverted ^ ($kind eq "inv")}]
            }
        }
    }
    return $copies
}
proc tap {net point {either_polarity 0}} {
    global fanout_limit
    set polarity -1
    foreach {copy inverted} [signal_copies $net] {
        if {$copy eq $net} {
            set polarity $inverted
        }
    }
    set best ""
    set best_distance Inf
    foreach {copy inverted} [signal_copies $net] {
        if {[sink_count $copy] >= $fanout_limit} continue
        if {$inverted != $polarity && !$either_polarity} continue
        set driver [$copy getFirstOutput]
        set far [expr {$driver eq "NULL" ? 0 : [distance_um [centre [$driver getInst]] $point]}]
        if {$far < $best_distance} {
            set best [list $copy [expr {$inverted != $polarity}]]
            set best_distance $far
        }
    }
    if {$best eq ""} {
        error "no copy of [$net getName] has room for another load"
    }
    if {$either_polarity} {
        return $best
    }
    return [lindex $best 0]
}

# A MUX2 that holds a register's value and loads new data on a select signal
proc hold_mux {mux select held data} {
    lassign [tap $select [centre $mux] 1] net inverted
    attach $mux S $net
    attach $mux [expr {$inverted ? "A1" : "A0"}] $held
    attach $mux [expr {$inverted ? "A0" : "A1"}] $data
}

# Clock leaves
# A new register joins a leaf of its tree with room under the fanout limit. Leaves whose registers arrive more
# than leaf_arrival_window from the mean of the tree's registers at the slow corner are passed over, about half
# the clock report's bound, so the new register arrives with the rest. Leaves that feed only clock gates arrive early by design and are left out.
set fanout_limit 8
set leaf_arrival_window 0.08
set stub_limit 150.0
set stub_weight 2.0
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc register_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}
proc leaf_arrival {net} {
    set times {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {![regexp {^sg13g2_sdf} [[[$iterm getInst] getMaster] getName]]} continue
        set time [register_arrival $iterm]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
# The spare flop and its leaf are chosen together, as the pair with the least distance from the flop to its loads
# plus stub_weight times the stub from the leaf's driver to the flop. A micron of stub counts twice as
# much, since it delays the leaf's own registers too. No stub is longer than stub_limit.
set arrival_cache {}
proc leaf_arrivals {leaves} {
    global arrival_cache
    set arrivals {}
    foreach net $leaves {
        if {![dict exists $arrival_cache $net]} {
            dict set arrival_cache $net [leaf_arrival $net]
        }
        set time [dict get $arrival_cache $net]
        if {$time ne ""} {
            dict set arrivals $net $time
        }
    }
    return $arrivals
}
proc take_register {leaves point what} {
    global fanout_limit leaf_arrival_window stub_limit stub_weight leaf_choices block output_pin
    set arrivals [leaf_arrivals $leaves]
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set drivers {}
    dict for {net time} $arrivals {
        if {[sink_count $net] >= $fanout_limit || abs($time - $mean) > $leaf_arrival_window} continue
        dict set drivers $net [centre [driver_inst $net]]
    }
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_spare $inst] && [spare_kind $inst] eq "flop" && [[$inst findITerm Q] getNet] eq "NULL"} {
            lappend flops $inst [centre $inst]
        }
    }
    set best ""
    set best_cost Inf
    foreach {inst place} $flops {
        set reach [distance_um $place $point]
        dict for {net driver} $drivers {
            set stub [distance_um $place $driver]
            if {$stub > $stub_limit} continue
            set cost [expr {$reach + $stub_weight * $stub}]
            if {$cost < $best_cost} {
                set best [list $inst $net]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "no free spare flop and leaf with room for $what"
    }
    lassign $best flop leaf
    $flop setDoNotTouch 0
    global used_spares
    lappend used_spares $flop
    set driver [driver_inst $leaf]
    lappend leaf_choices [format "%-12s %-20s on %-28s %-14s %d sinks, registers at %.3f ns (tree mean %.3f), stub %.0f um" \
        $what [$flop getName] [$leaf getName] [[$driver getMaster] getName] [sink_count $leaf] [dict get $arrivals $leaf] \
        $mean [distance_um [centre $flop] [centre $driver]]]
    attach $flop CLK $leaf
    return $flop
}

proc leaves_of {root} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp "^clknet_leaf_\\d+_[string map {. \\.} $root]\$" [$net getName]]} {
            lappend leaves $net
        }
    }
    return $leaves
}
proc gated_leaves {register} {
    set net [[$register findITerm CLK] getNet]
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
        error "[$register getName] hangs on [$net getName], which is no leaf of a tree"
    }
    leaves_of $root
}

# Timing on extracted wires before the change, for the leaf choice and the record, and the base's own slew,
# capacitance and fanout misses by this tool's measure, which the change must not add to
read_extracted_wires $reports/base
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/base_design_rules.rpt
set used_spares {}
set leaf_choices {}
global_route -start_incremental

# Bank bit, ring_clk
# Held without reset, as spare flops are tied. The spare MUX2 keeps the value and takes CTRL bit 2 on the bank's
# load.
set bank_flop [take_register [leaves_of ring_clk] [centre [register {u_ring.control_register[2]}]] "bank bit"]
set bank_mux [take_spare mux2 [centre $bank_flop]]
set bank_bit [new_net eco_bank_cache_off]
set bank_next [new_net eco_bank_cache_off_next]
attach $bank_flop Q $bank_bit
hold_mux $bank_mux $publish_load $bank_bit [tap $control_bit [centre $bank_mux]]
attach $bank_mux X $bank_next
attach $bank_flop D $bank_next

# Core copy bit, core_clk
# Cleared by the core reset like the rest of the copy, and loaded from the bank on the capture.
set copy_flop [take_register [leaves_of core_clk] [centre [driver_inst $config_capture]] "copy bit"]
set copy_mux [take_spare mux2 [centre $copy_flop]]
set copy_bit [new_net eco_copy_cache_off]
set copy_next [new_net eco_copy_cache_off_next]
attach $copy_flop Q $copy_bit
hold_mux $copy_mux $config_capture $copy_bit $bank_bit
attach $copy_mux X $copy_next
attach $copy_flop D $copy_next
attach $copy_flop RESET_B [tap $core_reset [centre $copy_flop]]

# The cache hit's loads in the choice, which set the place of the tile bit and the AND. The scan chain keeps the
# register's own output.
set hit_loads {}
foreach iterm [$cache_hit getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_sdf} [[[$iterm getInst] getMaster] getName]] && $pin eq "SCD"} continue
    lappend hit_loads $iterm
}
if {![llength $hit_loads]} {
    error "the cache hit has no functional load"
}
set choice_point [centre [[lindex $hit_loads 0] getInst]]

# The AND on the cache hit: a MUX2 that passes the hit while the tile's bit is 0 and its tied-low input while it
# is 1. It takes the spare nearest the choice, since the hit's path ends in the token's kind.
set hit_mux [take_spare mux2 $choice_point]
set masked_hit [new_net eco_cache_hit_masked]
attach $hit_mux A0 $cache_hit
attach $hit_mux X $masked_hit
foreach iterm $hit_loads {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $masked_hit
}

# Tile bit, core_clk, loaded at the tile's start
set tile_flop [take_register [leaves_of core_clk] [centre $hit_mux] "tile bit"]
set tile_mux [take_spare mux2 [centre $tile_flop]]
set tile_bit [new_net eco_tile_cache_off]
set tile_next [new_net eco_tile_cache_off_next]
attach $tile_flop Q $tile_bit
attach $hit_mux S $tile_bit
attach $tile_mux X $tile_next
attach $tile_flop D $tile_next

# Snapshot bit, on the leaf of the snapshot's gated clock with a free slot nearest the tile bit. The snapshot
# sits in the ingest and the choice in the tokenizer, so one of the bit's two wires is long whatever the place.
set snapshot_flop [take_register [gated_leaves $snapshot_register] [centre $tile_flop] "snapshot bit"]
set snapshot_bit [new_net eco_snapshot_cache_off]
attach $snapshot_flop Q $snapshot_bit
attach $snapshot_flop D $copy_bit
hold_mux $tile_mux $tile_start $tile_bit $snapshot_bit

# PARAMS bit 3: a read of PARAMS puts a 1 into bit 3 of the response
set params_gate [take_spare andor [centre $response_register]]
set response_bit [new_net eco_response_bit3]
attach $params_gate A1 [tap $read_hit [centre $params_gate]]
attach $params_gate A2 [tap $params_select [centre $params_gate]]
attach $params_gate B1 $response_next
attach $params_gate X $response_bit
attach $response_register D $response_bit

# Routing
# Only the touched nets lose their wires. The incremental global route gives them guides, and the detailed
# route fills them in around the rest.
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/eco_change_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
file delete -force $reports/final_drc.rpt
drt::check_drc -output_file $reports/final_drc.rpt
set antenna_faults [check_antennas -report_file $reports/antenna_final.rpt]

# Record of the change
set record [open $reports/eco_change.txt w]
puts $record "spare cells used"
foreach inst $used_spares {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $inst} {
                lappend loads [distance_um [centre $inst] [centre [$load getInst]]]
            }
        }
    }
    lassign [centre $inst] x y
    puts $record [format "  %-20s %-18s at (%.1f, %.1f) um, %d loads, farthest %.0f um" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $loads] \
        [expr {[llength $loads] ? [tcl::mathfunc::max {*}$loads] : 0}]]
}
puts $record "clock leaves"
foreach line $leaf_choices {
    puts $record "  $line"
}
puts $record "nets rerouted ([llength $touched])"
foreach net [lsort [lmap net $touched { $net getName }]] {
    puts $record "  $net"
}
close $record

# Timing after the change, on extracted wires
read_extracted_wires $reports/final
set metrics [open $reports/final_metrics.txt w]
foreach corner {slow fast} {
    foreach {kind option} {setup -max hold -min} {
        puts $metrics [format "%-28s %.3f" ${kind}_wns_$corner [worst_slack $option -corner $corner]]
    }
}
set drc_markers 0
if {[file exists $reports/final_drc.rpt]} {
    set channel [open $reports/final_drc.rpt]
    set drc_markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts $metrics [format "%-28s %d" router_markers $drc_markers]
puts $metrics [format "%-28s %d" antenna_faults $antenna_faults]
close $metrics
report_checks -corner slow -path_delay max -through [get_nets [lmap net [list $bank_next $copy_next $tile_next $masked_hit $response_bit] { $net getName }]] \
    -format end > $reports/eco_change_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_design_rules.rpt

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v

if {$drc_markers > 0 || $antenna_faults > 0} {
    error "the changed layout has $drc_markers router markers and $antenna_faults antenna faults"
}

# A hold miss, or a slew, capacitance or fanout miss that the base does not have, would need a repair with spare
# buffers, which this change did not need and the script does not make, so it stops here. A miss of the base
# itself is carried as it is and listed in the record; sign-off judges the changed layout on its own.
proc rule_misses {path} {
    set misses {}
    set section ""
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
            set section $kind
        } elseif {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
            lappend misses "$section $pin"
        }
    }
    close $channel
    return $misses
}
set base_misses [rule_misses $reports/base_design_rules.rpt]
set new_misses {}
foreach miss [rule_misses $reports/final_design_rules.rpt] {
    if {[lsearch -exact $base_misses $miss] < 0} {
        lappend new_misses $miss
    }
}
set record [open $reports/eco_change.txt a]
puts $record "base misses by this tool's measure, carried: [expr {[llength $base_misses] ? [join $base_misses {, }] : {none}}]"
close $record
set hold_worst [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
if {$hold_worst < 0 || [llength $new_misses] > 0} {
    error [format "the change leaves hold at %.3f ns and %d slew, capacitance or fanout misses that the base does not have: %s" \
        $hold_worst [llength $new_misses] [join $new_misses {, }]]
}
