# Detailed route on the global routes

source [file join [file dirname [info script]] views.tcl]
open_stage global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

set reports $build/reports
file mkdir $reports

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

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set markers [count_markers $reports/route_drc.rpt]
puts "detailed route: $markers markers"
check_antennas -report_file $reports/antenna_route.rpt

save_stage route
