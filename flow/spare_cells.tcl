# Spare-cell islands for metal-only changes

source [file join [file dirname [info script]] views.tcl]
open_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { expr {[ord::dbu_to_microns $dbu]} }
proc dbu {value} { ord::microns_to_dbu $value }

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]

# Macro rows and columns
# Each macro with its halo, 20 um on the pin edge and 10 um elsewhere, blocks an interval of x and of y. Rows of
# macros are the merged y intervals, closer than 25 um counted as one, and the streets are the gaps between the
# x intervals of one row.
proc merge_intervals {intervals gap} {
    set merged {}
    foreach interval [lsort -real -index 0 $intervals] {
        lassign $interval low high
        if {[llength $merged] && $low <= [lindex $merged end 1] + $gap} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

set macro_y {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low [expr {[um [$box yMin]] - $pin_edge_halo}]
    set high [expr {[um [$box yMax]] + $pin_edge_halo}]
    lappend macro_y [list $low $high]
    lappend macro_boxes [list [expr {[um [$box xMin]] - $macro_halo}] $low [expr {[um [$box xMax]] + $macro_halo}] $high]
}
set macro_rows [merge_intervals $macro_y 25.0]

# Logic bands: the spans between macro rows tall enough for logic
set bands {}
set previous $core_y0
foreach row [concat $macro_rows [list [list $core_y1 $core_y1]]] {
    lassign $row low high
    if {$low - $previous >= $spare_band_minimum} {
        lappend bands [list $previous $low]
    }
    set previous $high
}
puts "logic bands (um): [join [lmap band $bands { format "%.1f-%.1f" {*}$band }] {, }]"
if {[llength $bands] != 2} {
    error "expected two logic bands, found [llength $bands]"
}

# Streets, from the gaps between the macros of the lowest row, the token buffers, which span the core
set lowest [lindex $macro_rows 0]
set columns [merge_intervals [lmap box $macro_boxes {
    if {[lindex $box 1] >= [lindex $lowest 0] && [lindex $box 3] <= [lindex $lowest 1]} {
        list [lindex $box 0] [lindex $box 2]
    } else continue
}] 0.0]
set street_centres {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    lappend street_centres [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
}
puts "street centres (um): [join [lmap x $street_centres { format %.1f $x }] {, }]"
if {[llength $street_centres] != 2} {
    error "expected two streets between the macro columns, found [llength $street_centres]"
}

# Island columns
# Islands stay out of the streets, so the columns are anchored on the street centres, where the islands at the
# band edges serve the street cells above and below them, and on the edge columns. Each span between anchors is
# cut into equal steps of at most spare_pitch.
set anchors [list [expr {$core_x0 + $spare_edge_inset}] {*}$street_centres [expr {$core_x1 - $spare_edge_inset}]]
set columns [list [lindex $anchors 0]]
foreach left [lrange $anchors 0 end-1] right [lrange $anchors 1 end] {
    set steps [expr {int(ceil(($right - $left) / $spare_pitch))}]
    for {set step 1} {$step <= $steps} {incr step} {
        lappend columns [expr {$left + ($right - $left) * $step / $steps}]
    }
}

# Island rows
# One row on each band edge, and more between them at most spare_pitch apart
set island_rows {}
foreach band $bands {
    lassign $band low high
    set low [expr {$low + $spare_band_inset}]
    set high [expr {$high - $spare_band_inset}]
    set steps [expr {int(ceil(($high - $low) / $spare_pitch))}]
    for {set step 0} {$step <= $steps} {incr step} {
        lappend island_rows [expr {$low + ($high - $low) * $step / $steps}]
    }
}

set sites {}
foreach y $island_rows {
    foreach x $columns {
        lappend sites [list $x $y]
    }
}

# Edge columns beside the macro rows, unless a full placement blockage clears them (the channel beside the cache)
proc fully_blocked {x y} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
            return 1
        }
    }
    return 0
}
foreach row $macro_rows {
    set y [expr {([lindex $row 0] + [lindex $row 1]) / 2}]
    foreach x [list [expr {$core_x0 + $spare_edge_inset}] [expr {$core_x1 - $spare_edge_inset}]] {
        set clear 1
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x + 20 > $x0 && $x - 20 < $x1 && $y > $y0 && $y < $y1} {
                set clear 0
            }
        }
        if {$clear && ![fully_blocked $x $y]} {
            lappend sites [list $x $y]
        }
    }
}
set sites [lsort -real -index 1 [lsort -real -index 0 $sites]]

# Placement rows by their y
set rows_at {}
foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
proc row_at {x y} {
    global rows_at
    dict for {row_y rows} $rows_at {
        if {$row_y != $y} continue
        foreach row $rows {
            set box [$row getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                return $row
            }
        }
    }
    return ""
}

# Islands
# Two rows of cells: the flops side by side, and the gates and ties beside each other below them. Spares are
# FIRM, so legalization and repair place the logic around them and never move them. Inputs are tied and
# outputs left open. The flops' clock and data are tied low, so they load no tree and never switch.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]

set island 0
set spare_area 0.0
set spare_count 0
foreach site $sites {
    lassign $site centre_x centre_y
    set name [format "spare_%02d" $island]
    set origin_y [expr {[$core yMin] + int(round((([dbu $centre_y] - [$core yMin]) / double($row_height)) - 1)) * $row_height}]
    set width [expr {[dbu $spare_island_width]}]
    set origin_x [expr {[$core xMin] + int(round(([dbu $centre_x] - $width / 2 - [$core xMin]) / double($site_width))) * $site_width}]

    set cells {}
    foreach {kind master} $spare_mix {
        lappend cells $kind [$db findMaster $master]
    }
    set placed {}
    set x $origin_x
    set y [expr {$origin_y + $row_height}]
    set line 0
    foreach {kind master} $cells {
        if {$line == 0 && ![string match flop* $kind]} {
            set x $origin_x
            set y $origin_y
            set line 1
        }
        set row [row_at $x $y]
        if {$row eq ""} {
            error "$name: no row at ([um $x], [um $y]) for $kind"
        }
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend placed $inst
        set x [expr {$x + [$master getWidth]}]
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr spare_count
    }
    foreach inst $placed {
        set box [$inst getBBox]
        set row [row_at [$box xMin] [$box yMin]]
        if {[$box xMax] > [[$row getBBox] xMax]} {
            error "$name: [$inst getName] runs past its row"
        }
    }

    # Ties, at most eight inputs each
    # The flops' reset pins take the island's tie-high, so every spare is joined in the base and a change only
    # moves wires. A flop then holds an unknown value, which nothing reads.
    set inputs {}
    set resets {}
    foreach inst $placed {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                lappend resets $iterm
            } else {
                lappend inputs $iterm
            }
        }
    }
    set high [odb::dbNet_create $block ${name}_high]
    [[$block findInst ${name}_tiehi] findITerm L_HI] connect $high
    foreach iterm $resets {
        $iterm connect $high
    }
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first 8} {
        set tie [$block findInst ${name}_tielo_$tie_index]
        if {$tie eq "NULL"} {
            error "$name: not enough ties in the mix for [llength $inputs] inputs"
        }
        set net [odb::dbNet_create $block ${name}_low_$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
            $iterm connect $net
        }
        incr tie_index
    }

    # Repair keeps its hands off the gates and ties. A flop marked so would stop the clock tree builder.
    foreach inst $placed {
        if {![string match *_flop_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    incr island
}

puts [format "spare cells: %d islands, %d cells, %.0f um2" $island $spare_count $spare_area]
global_connect

save_stage spare_cells
