# Placement checks and reports: legality, supplies, timing at both corners, cell count, utilization, density and
# the window band's routing demand

source [file join [file dirname [info script]] views.tcl]
open_stage detail_place

# Constraints that name nothing or leave an endpoint unconstrained stop the flow
read_constraints
source [file join [file dirname [info script]] clock_plan.tcl]

# Macros inside the core, on the site and row grid, fixed and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set faults {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name reaches outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
        lappend faults "$name lies off the site grid at ([$box xMin], [$box yMin])"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$macro getPlacementStatus], not fixed"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "[$first getName] overlaps [$second getName]"
        }
    }
}
if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
}

# Standard cells on legal sites
check_placement -verbose

# Supplies: the grid whole, and every supply pin on a net
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "the grid leaves parts of $net unconnected"
    }
}
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    error "[llength $open_supplies] supply pins are not connected: [join [lrange $open_supplies 0 9] {, }]"
}

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
set metrics [open $reports/placed_metrics.txt w]
proc metric {name value} {
    puts $::metrics [format "%-28s %s" $name $value]
    puts [format "metric %-28s %s" $name $value]
}

# Timing
foreach corner {slow fast} {
    metric setup_wns_$corner [format %.3f [worst_slack -max -corner $corner]]
    metric setup_tns_$corner [format %.3f [total_negative_slack -max -corner $corner]]
    metric hold_wns_$corner [format %.3f [worst_slack -min -corner $corner]]
    metric hold_tns_$corner [format %.3f [total_negative_slack -min -corner $corner]]
}
report_checks -corner slow -path_delay max -group_path_count 30 -sort_by_slack -format end > $reports/setup_slow_ends.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/setup_slow_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 30 -sort_by_slack -format end > $reports/hold_fast_ends.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/hold_fast_paths.rpt
# Choice loop, against its budget of 70% of the period at placement
set loop_pins [get_pins -of_objects [get_cells u_tokenizer.last_engine*] -filter "direction == input && name == D"]
set loop_arrival 0.0
foreach pin $loop_pins {
    set loop_arrival [expr {max($loop_arrival, [get_property $pin arrival_max])}]
}
metric choice_loop_arrival_ns [format %.3f $loop_arrival]
metric choice_loop_share_pct [format %.1f [expr {100 * $loop_arrival / [get_property [get_clocks core_clk] period]}]]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.rpt

# Cells as placed, without fill, tap and decap cells
set cells 0
set cell_area 0.0
set macro_area 0.0
array set kinds {register 0 buffer 0 inverter 0 tie 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {_(fill|decap)_|antenna|tap} $name]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_s?df} $name]} {
        incr kinds(register)
    } elseif {[regexp {^sg13g2_(buf|dlygate)_} $name]} {
        incr kinds(buffer)
    } elseif {[regexp {^sg13g2_inv_} $name]} {
        incr kinds(inverter)
    } elseif {[regexp {^sg13g2_tie} $name]} {
        incr kinds(tie)
    } else {
        incr kinds(other)
    }
}
metric cells $cells
metric open_supply_pins [llength $open_supplies]
foreach kind {register buffer inverter tie other} {
    metric cells_$kind $kinds($kind)
}

# Utilization over the core less the SRAMs, and density over the rows that remain for cells
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}
metric core_area_um2 [format %.0f $core_area]
metric macro_area_um2 [format %.0f $macro_area]
metric placeable_area_um2 [format %.0f $row_area]
metric cell_area_um2 [format %.0f $cell_area]
metric utilization_pct [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]
metric density_pct [format %.1f [expr {100 * $cell_area / $row_area}]]

# Global route of the placed design
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
report_wire_length -summary -global_route

# Window band demand across vertical cuts
# A net whose global route crosses a cut inside the band on a horizontal layer takes one track of that layer there.
set band_bottom 0
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp {u_window\W+bank\W+[345]\W} $name]} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } elseif {[regexp {u_window\W+bank\W+[012]\W} $name]} {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set horizontal_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 5} {
        lappend horizontal_layers [$layer getName]
    }
}
set cuts {}
for {set x [expr {[$core xMin] + $window_cut_step * 1000 / 2}]} {$x < [$core xMax]} {set x [expr {$x + $window_cut_step * 1000}]} {
    lappend cuts [expr {int($x)}]
}
array set demand {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    array unset crossed
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $horizontal_layers} continue
        set box [$guide getBox]
        if {[$box yMax] <= $band_bottom || [$box yMin] >= $band_top} continue
        foreach x $cuts {
            if {[$box xMin] < $x && [$box xMax] > $x} {
                set crossed($x,$layer) 1
            }
        }
    }
    foreach key [array names crossed] {
        incr demand($key)
    }
}
set tracks [expr {int(($band_top - $band_bottom) / 1000.0 / $track_pitch_y)}]
set table [open $reports/window_band_cuts.txt w]
puts $table [format "band y %.1f to %.1f um, %d tracks a layer" [expr {$band_bottom / 1000.0}] [expr {$band_top / 1000.0}] $tracks]
puts $table [format "%10s %s" "x (um)" [join [lmap layer $horizontal_layers { format %10s $layer }] ""]]
set worst 0
foreach x $cuts {
    set line [format "%10.0f" [expr {$x / 1000.0}]]
    set total 0
    foreach layer $horizontal_layers {
        set used [expr {[info exists demand($x,$layer)] ? $demand($x,$layer) : 0}]
        append line [format %10d $used]
        incr total $used
    }
    puts $table $line
    set worst [expr {max($worst, $total)}]
}
close $table
metric window_band_tracks [expr {$tracks * [llength $horizontal_layers]}]
metric window_band_worst_cut $worst

close $metrics
