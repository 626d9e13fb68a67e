# Global route, timing repair on global routes and antenna repair

source [file join [file dirname [info script]] views.tcl]
open_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

set reports $build/reports
file mkdir $reports

# Timing figures at both corners, for the log
proc report_corners {label} {
    foreach corner {slow fast} {
        puts [format "%s, %s corner: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

# Markers in a router report, which holds one "violation type" line for each
proc count_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# Capacity kept back for the detailed router
# Metal2 holds most pin access and Metal3 the window band's buses, so they keep the most.
set layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# An edge over its full capacity stops the route. Edges over the adjusted capacity alone are counted in the
# congestion report and judged below.
file delete -force $reports/congestion.rpt $reports/route_drc.rpt
global_route -verbose -congestion_report_file $reports/congestion.rpt
set overflow_edges [count_markers $reports/congestion.rpt]
if {[file exists $reports/congestion.rpt]} {
    file copy -force $reports/congestion.rpt $reports/congestion_first.rpt
}
puts "global route: $overflow_edges gcell edges over the adjusted capacity"

# Window band usage, gcell by gcell, on the layers that run west to east
set block [ord::get_db_block]
set band_bottom 0
set band_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[regexp {u_window\W+bank\W+[345]\W} [$inst getName]]} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } elseif {[regexp {u_window\W+bank\W+[012]\W} [$inst getName]]} {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set grid [$block getGCellGrid]
set grid_y [$grid getGridY]
set columns [llength [$grid getGridX]]
set band_file [open $reports/window_band_usage.txt w]
puts $band_file [format "window band y %.1f to %.1f um, usage of full gcell capacity" \
    [expr {$band_bottom / 1000.0}] [expr {$band_top / 1000.0}]]
foreach name {Metal3 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    set used 0.0
    set capacity 0.0
    set peak 0.0
    for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
        if {[lindex $grid_y $row] < $band_bottom || [lindex $grid_y [expr {$row + 1}]] > $band_top} continue
        for {set column 0} {$column < $columns} {incr column} {
            set cell_capacity [$grid getCapacity $layer $column $row]
            set cell_usage [$grid getUsage $layer $column $row]
            set used [expr {$used + $cell_usage}]
            set capacity [expr {$capacity + $cell_capacity}]
            if {$cell_capacity > 0} {
                set peak [expr {max($peak, double($cell_usage) / $cell_capacity)}]
            }
        }
    }
    set line [format "%s mean %.1f%% peak %.1f%%" $name [expr {100 * $used / max($capacity, 1)}] [expr {100 * $peak}]]
    puts $band_file $line
    puts "window band: $line"
}
close $band_file

# Repair on global routes
# Setup and hold are repaired again on routed estimates.
set hold_margin 0.05
estimate_parasitics -global_routing
report_corners "global route"
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_repair_options
detailed_placement

# The whole design is routed again after the repair. Routed incrementally, the nets of the moved and added cells
# went round the crowded gcells and doubled the edges over capacity.
global_route -congestion_report_file $reports/congestion.rpt
set overflow_edges [count_markers $reports/congestion.rpt]
estimate_parasitics -global_routing
report_corners "global route after repair"

# Antennas
# Diodes go in on the global routes, and the detailed router cures what the wires still break.
set diode sg13g2_antennanp
repair_antennas $diode -ratio_margin 10
check_antennas -report_file $reports/antenna_global.rpt
global_connect

# Judge before the detailed route
# Edges over the derated capacity alone still have free tracks, so they are listed and the route goes on.
# Setup more than 2% of the period short is not left to the detailed route.
set setup_floor [expr {-0.02 * [get_property [get_clocks core_clk] period]}]
set slack [worst_slack -max -corner slow]
if {$overflow_edges > 0} {
    puts "global route: $overflow_edges gcell edges still over the adjusted capacity"
}
save_stage global_route
if {$slack < $setup_floor} {
    error [format "setup WNS %.3f ns at global route is too far off to route in detail" $slack]
}
