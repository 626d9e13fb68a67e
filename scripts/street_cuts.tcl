# North-south demand across the streets of the middle rows, from the global routes of the global_route stage
#
# A cut runs west to east through the middle of each middle row (the cache row and the row of banks 3 to 5).
# Between the macros of the row, and between the row and the core's edges, each span is a street or an edge
# column; a net whose guide on a vertical layer crosses the cut inside a span takes one track of that layer
# there. The capacity of a span is its width over the vertical track pitch, for each vertical routing layer.
# Writes reports/street_cuts.txt in the layout folder, with one "metric" line for the busiest street of each row.
# A stage without route guides stops the script.

source [file join [file dirname [info script]] .. flow views.tcl]
open_stage global_route

set block [ord::get_db_block]
set core [$block getCoreArea]

# Middle rows from the macros by name: the cache row (cache, banks 6 and 7) and the upper row (banks 3 to 5)
set rows {cache_row {} upper_row {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[regexp {u_window\W+bank\W+[67]\W|u_cache\W} $name]} {
        dict lappend rows cache_row $entry
    } elseif {[regexp {u_window\W+bank\W+[345]\W} $name]} {
        dict lappend rows upper_row $entry
    }
}
dict for {row boxes} $rows {
    if {[llength $boxes] != 3} {
        error "expected three macros in the $row, found [llength $boxes]"
    }
}

set vertical_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 5} {
        lappend vertical_layers [$layer getName]
    }
}

# Spans of each row, west to east, and the cut's height
set spans {}
dict for {row boxes} $rows {
    set boxes [lsort -integer -index 0 $boxes]
    set low [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 1 }]]
    set high [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 3 }]]
    set y [expr {($low + $high) / 2}]
    set edges [list [$core xMin]]
    foreach box $boxes {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    lappend edges [$core xMax]
    set names {"west edge column" "street 1" "street 2" "east edge column"}
    foreach {west east} $edges name $names {
        dict set spans "$row, $name" [list $west $east $y]
    }
}

# Demand
array set demand {}
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set guides [$net getGuides]
    if {[llength $guides]} {
        incr guided
    }
    array unset crossed
    foreach guide $guides {
        set layer [[$guide getLayer] getName]
        if {$layer ni $vertical_layers} continue
        set box [$guide getBox]
        dict for {span place} $spans {
            lassign $place west east y
            if {[$box yMin] < $y && [$box yMax] > $y && [$box xMax] > $west && [$box xMin] < $east} {
                set crossed($span,$layer) 1
            }
        }
    }
    foreach key [array names crossed] {
        incr demand($key)
    }
}
if {$guided == 0} {
    error "the global_route stage holds no route guides"
}

set reports $build/reports
file mkdir $reports
set table [open $reports/street_cuts.txt w]
puts $table [format "%-34s %8s %8s %s %8s %8s %7s" span "x (um)" "to" [join [lmap layer $vertical_layers { format %8s $layer }] ""] total tracks used]
set busiest {}
dict for {span place} $spans {
    lassign $place west east y
    set tracks [expr {int(($east - $west) / 1000.0 / $track_pitch_x)}]
    set line [format "%-34s %8.1f %8.1f " $span [expr {$west / 1000.0}] [expr {$east / 1000.0}]]
    set total 0
    foreach layer $vertical_layers {
        set used [expr {[info exists demand($span,$layer)] ? $demand($span,$layer) : 0}]
        append line [format %8d $used]
        incr total $used
    }
    set capacity [expr {$tracks * [llength $vertical_layers]}]
    set share [expr {$capacity ? 100.0 * $total / $capacity : 0}]
    puts $table [format "%s %8d %8d %6.1f%%" $line $total $capacity $share]
    set row [lindex [split $span ,] 0]
    if {[string match *street* $span] && (![dict exists $busiest $row] || $share > [lindex [dict get $busiest $row] 1])} {
        dict set busiest $row [list $span $share $total $capacity]
    }
}
puts $table ""
dict for {row entry} $busiest {
    lassign $entry span share total capacity
    set line [format "metric %-32s %d of %d tracks (%.1f%%), %s" ${row}_busiest_street $total $capacity $share $span]
    puts $table $line
    puts $line
}
close $table
