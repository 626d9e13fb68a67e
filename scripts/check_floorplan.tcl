# Floorplan and scan check of a placed DEF

set failures 0

# One line a check. A check whose script fails to run counts as failed, and one may end early by return.
proc check {name body} {
    set status FAIL
    set code [catch {uplevel #0 $body} outcome]
    if {$code == 1} {
        set detail "error: [lindex [split $outcome \n] 0]"
    } else {
        lassign $outcome passed detail
        if {[string is true -strict $passed]} {
            set status ok
        }
    }
    if {$status ne "ok"} {
        incr ::failures
    }
    puts [format "%-4s %-18s %s" $status $name $detail]
}

proc finish {} {
    if {$::failures} {
        puts "FLOORPLAN FAIL"
        exit 1
    }
    puts "FLOORPLAN PASS"
    exit 0
}

proc um {dbu} { format %.2f [expr {$dbu / 1000.0}] }

proc sample {items} {
    set shown [join [lrange $items 0 4] ", "]
    if {[llength $items] > 5} {
        append shown ", ..."
    }
    return $shown
}

# Settings and views
check views {
    source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
    set def_file $::env(CHECK_DEF)
    foreach file [list $tech_lef $cell_lef {*}$memory_lefs $def_file] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $memory_lefs {
        read_lef $lef
    }
    read_def $def_file
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    list 1 "[file tail $def_file], [llength [$block getInsts]] instances"
}
if {$failures} {
    finish
}

# Outline
check outline {
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set expected [lmap value [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] { ord::microns_to_dbu $value }]
    set found [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set die_expected [list 0 0 [expr {[lindex $expected 2] + [lindex $expected 0]}] [expr {[lindex $expected 3] + [lindex $expected 1]}]]
    set die_found [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
    list [expr {$found eq $expected && $die_found eq $die_expected}] \
        "core [um [$core dx]] x [um [$core dy]] um at ([um [$core xMin]], [um [$core yMin]]), settings [format %.2f $core_width] x [format %.2f $core_height] um"
}

# Macro geometry, in database units
proc macro_box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc macro_box {role} {
    macro_box_of [dict get $::roles $role]
}

# Pin edge from the signal pins' centre, in die coordinates
proc pin_edge {inst} {
    lassign [macro_box_of $inst] x1 y1 x2 y2
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "[$inst getName] has no signal pins"
    }
    set offset_x [expr {($sum_x / $count - ($x1 + $x2) / 2.0) / ($x2 - $x1)}]
    set offset_y [expr {($sum_y / $count - ($y1 + $y2) / 2.0) / ($y2 - $y1)}]
    if {abs($offset_y) >= abs($offset_x)} {
        expr {$offset_y < 0 ? "south" : "north"}
    } else {
        expr {$offset_x < 0 ? "west" : "east"}
    }
}

# Halo box, with the wider halo on the pin edge
proc halo_box {role} {
    lassign [macro_box $role] x1 y1 x2 y2
    set halo [ord::microns_to_dbu $::macro_halo]
    set wide [ord::microns_to_dbu $::pin_edge_halo]
    set edge [dict get $::pin_edges $role]
    list [expr {$x1 - ($edge eq "west" ? $wide : $halo)}] [expr {$y1 - ($edge eq "south" ? $wide : $halo)}] \
        [expr {$x2 + ($edge eq "east" ? $wide : $halo)}] [expr {$y2 + ($edge eq "north" ? $wide : $halo)}]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Macros by role, in rows from south to north and each row from west to east
set plan_rows {
    south {orientation MX macros {token0 token1 token2}}
    lower {orientation R0 macros {cache bank6 bank7}}
    upper {orientation MX macros {bank3 bank4 bank5}}
    north {orientation R0 macros {bank0 bank1 bank2}}
}
set one_port RM_IHPSG13_1P_256x48_c2_bm_bist
set two_port RM_IHPSG13_2P_256x32_c2_bm_bist

check macros {
    set roles {}
    set pin_edges {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {u_window\W+bank\W+(\d+)} $name -> index]} {
            set role bank$index
            set expected $one_port
        } elseif {[regexp {u_tokens\W+buffer\W+(\d+)} $name -> index]} {
            set role token$index
            set expected $one_port
        } elseif {[regexp {u_cache\W} $name]} {
            set role cache
            set expected $two_port
        } else {
            lappend problems "$name has no role"
            continue
        }
        if {[dict exists $roles $role]} {
            lappend problems "$role twice"
        }
        if {$master ne $expected} {
            lappend problems "$role is $master"
        }
        dict set roles $role $inst
        dict set pin_edges $role [pin_edge $inst]
    }
    foreach {row plan} $plan_rows {
        foreach role [dict get $plan macros] {
            if {![dict exists $roles $role]} {
                lappend problems "no $role"
            }
        }
    }
    list [expr {[llength $problems] == 0 && [dict size $roles] == 12}] \
        "[dict size $roles] SRAMs[expr {[llength $problems] ? ": [sample $problems]" : ", masters as planned"}]"
}

# Macro placement
check orientation {
    set wrong {}
    foreach {row plan} $plan_rows {
        foreach role [dict get $plan macros] {
            set orientation [[dict get $roles $role] getOrient]
            if {$orientation ne [dict get $plan orientation]} {
                lappend wrong "$role $orientation, planned [dict get $plan orientation]"
            }
        }
    }
    list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [sample $wrong] : "rows MX, R0, MX, R0 from the south as planned"}]
}

check settings_rows {
    set differ {}
    foreach {row plan} $plan_rows {
        if {![dict exists $macro_rows $row]} {
            lappend differ "no row $row"
            continue
        }
        set setting [dict get $macro_rows $row]
        if {[dict get $setting orientation] ne [dict get $plan orientation] || [dict get $setting macros] ne [dict get $plan macros]} {
            lappend differ "$row is [dict get $setting orientation] {[dict get $setting macros]}"
        }
    }
    list [expr {[llength $differ] == 0}] [expr {[llength $differ] ? [sample $differ] : "macro_rows matches the plan"}]
}

check macro_rows {
    set wrong {}
    set below_top {}
    foreach {row plan} $plan_rows {
        set west_edge {}
        set row_bottom {}
        set row_top {}
        foreach role [dict get $plan macros] {
            lassign [macro_box $role] x1 y1 x2 y2
            if {$west_edge ne "" && $x1 < $west_edge} {
                lappend wrong "$role west of its neighbour"
            }
            set west_edge $x2
            set row_bottom [expr {$row_bottom eq "" ? $y1 : min($row_bottom, $y1)}]
            set row_top [expr {$row_top eq "" ? $y2 : max($row_top, $y2)}]
        }
        if {$below_top ne "" && $row_bottom < $below_top} {
            lappend wrong "row $row not north of the row below"
        }
        set below_top $row_top
    }
    list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [sample $wrong] : "four rows of three, in the planned order"}]
}

# The strip beyond the pin halo must be free of macros and inside the core, so the pins face a band of cells.
check pin_edges {
    set wrong {}
    set depth [ord::microns_to_dbu $pin_edge_halo]
    dict for {role edge} $pin_edges {
        lassign [macro_box $role] x1 y1 x2 y2
        switch $edge {
            south { set strip [list $x1 [expr {$y1 - 2 * $depth}] $x2 [expr {$y1 - $depth}]] }
            north { set strip [list $x1 [expr {$y2 + $depth}] $x2 [expr {$y2 + 2 * $depth}]] }
            west { set strip [list [expr {$x1 - 2 * $depth}] $y1 [expr {$x1 - $depth}] $y2] }
            east { set strip [list [expr {$x2 + $depth}] $y1 [expr {$x2 + 2 * $depth}] $y2] }
        }
        lassign $strip sx1 sy1 sx2 sy2
        if {$sx1 < [$core xMin] || $sy1 < [$core yMin] || $sx2 > [$core xMax] || $sy2 > [$core yMax]} {
            lappend wrong "$role pins $edge face the core edge"
            continue
        }
        dict for {other inst} $roles {
            if {$other ne $role && [overlaps $strip [macro_box $other]]} {
                lappend wrong "$role pins $edge face $other"
            }
        }
    }
    list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [sample $wrong] : "every pin edge faces a logic band"}]
}

check macro_grid {
    set grid [$tech getManufacturingGrid]
    set off {}
    dict for {role inst} $roles {
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend off "$role at ([um $x], [um $y])"
        }
    }
    list [expr {[llength $off] == 0}] [expr {[llength $off] ? [sample $off] : "origins on the [expr {$grid / 1000.0}] um grid"}]
}

check macro_core {
    set outside {}
    dict for {role inst} $roles {
        lassign [halo_box $role] x1 y1 x2 y2
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
            lappend outside $role
        }
    }
    list [expr {[llength $outside] == 0}] \
        [expr {[llength $outside] ? "halo leaves the core: [sample $outside]" : "every macro and its halo inside the core"}]
}

check macro_overlap {
    set pairs {}
    set names [dict keys $roles]
    foreach role $names {
        foreach other [lrange $names [expr {[lsearch $names $role] + 1}] end] {
            if {[overlaps [macro_box $role] [macro_box $other]]} {
                lappend pairs "$role/$other"
            }
        }
    }
    list [expr {[llength $pairs] == 0}] [expr {[llength $pairs] ? [sample $pairs] : "no two macros overlap"}]
}

# Standard cells without fill, tap and decap cells
check cells {
    set cells {}
    set flops {}
    set spares {}
    set cell_area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        lappend cells $inst [macro_box_of $inst]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
        if {[string match $spare_pattern [$inst getName]]} {
            lappend spares $inst
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
        } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
            lappend flops $inst
        }
    }
    list [expr {[llength $cells] > 0}] \
        "[expr {[llength $cells] / 2}] cells, [format %.0f $cell_area] um2, [llength $flops] flops, spares apart: [llength $spares] cells, [format %.0f $spare_area] um2"
}

# Spare islands: the mix of each island, their count, the pitch between neighbours, and the distance from every
# other standard cell to the nearest island
check spare_islands {
    set islands {}
    foreach inst $spares {
        if {![regexp {^(spare_\d+)_(.+)$} [$inst getName] -> island kind]} {
            error "spare [$inst getName] is not named spare_NN_KIND"
        }
        dict lappend islands $island [list $kind [[$inst getMaster] getName] [$inst getBBox]]
    }
    set mix [lsort [lmap {kind master} $spare_mix { list $kind $master }]]
    set wrong {}
    set boxes {}
    dict for {island members} $islands {
        if {[lsort [lmap member $members { lrange $member 0 1 }]] ne $mix} {
            lappend wrong $island
        }
        set x1 [tcl::mathfunc::min {*}[lmap member $members { [lindex $member 2] xMin }]]
        set y1 [tcl::mathfunc::min {*}[lmap member $members { [lindex $member 2] yMin }]]
        set x2 [tcl::mathfunc::max {*}[lmap member $members { [lindex $member 2] xMax }]]
        set y2 [tcl::mathfunc::max {*}[lmap member $members { [lindex $member 2] yMax }]]
        lappend boxes [list $x1 $y1 $x2 $y2]
    }
    if {[llength $boxes] < 2} {
        return [list 0 "[llength $boxes] islands, $spare_islands expected"]
    }

    # Pitch: the largest gap from an island's centre to its nearest neighbour's
    set centres [lmap box $boxes { list [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}] [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}] }]
    set pitch 0.0
    foreach centre $centres {
        set nearest Inf
        foreach other $centres {
            if {$other eq $centre} continue
            set nearest [expr {min($nearest, hypot([lindex $other 0] - [lindex $centre 0], [lindex $other 1] - [lindex $centre 1]))}]
        }
        set pitch [expr {max($pitch, $nearest / 1000.0)}]
    }

    # Reach: from each cell's centre to the nearest point of an island, in um
    set reach 0.0
    set farthest ""
    set beyond 0
    foreach {cell box} $cells {
        if {[string match $spare_pattern [$cell getName]]} continue
        set x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
        set y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
        set nearest Inf
        foreach island $boxes {
            lassign $island x1 y1 x2 y2
            set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
            set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
            set nearest [expr {min($nearest, hypot($dx, $dy))}]
        }
        set nearest [expr {$nearest / 1000.0}]
        if {$nearest > $spare_reach} {
            incr beyond
        }
        if {$nearest > $reach} {
            set reach $nearest
            set farthest "[$cell getName] at ([um [expr {int($x)}]], [um [expr {int($y)}]])"
        }
    }
    list [expr {[dict size $islands] == $spare_islands && [llength $wrong] == 0 && $pitch <= $spare_pitch && $beyond == 0}] \
        [format "%d islands (%d expected)%s, nearest-neighbour pitch up to %.0f um (limit %.0f), every cell within %.0f um (limit %.0f; farthest %s)%s" \
            [dict size $islands] $spare_islands [expr {[llength $wrong] ? ", wrong mix in [sample $wrong]" : ", each of the full mix"}] \
            $pitch $spare_pitch $reach $spare_reach $farthest [expr {$beyond ? ", $beyond cells beyond the limit" : ""}]]
}

check keep_outs {
    set intruders {}
    dict for {role inst} $roles {
        set halo [halo_box $role]
        foreach {cell box} $cells {
            if {[overlaps $box $halo]} {
                lappend intruders "[$cell getName] ($role)"
            }
        }
    }
    list [expr {[llength $intruders] == 0}] \
        "[llength $intruders] cells inside halos of $macro_halo um, $pin_edge_halo um on the pin edge[expr {[llength $intruders] ? ": [sample $intruders]" : ""}]"
}

# Utilization and density
# A run can give its own utilization window and a density ceiling in the environment, as revision B's does.
check utilization {
    set macro_area 0.0
    dict for {role inst} $roles {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
    }
    set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
    set figure "[format %.1f $utilization]% ([format %.0f $cell_area] um2 of cells over [format %.0f [expr {$core_area - $macro_area}]] um2)"
    # The synthesized netlist by the specification's definition (every register at scan size), where SYNTH_SUMMARY
    # names the synthesis summary; it is reported, not held
    if {[info exists ::env(SYNTH_SUMMARY)] && $::env(SYNTH_SUMMARY) ne ""} {
        set channel [open $::env(SYNTH_SUMMARY)]
        set summary [read $channel]
        close $channel
        if {![regexp -line {^scan_cell_area_um2\s+([0-9.]+)$} $summary -> scan_area]} {
            error "no scan_cell_area_um2 in $::env(SYNTH_SUMMARY)"
        }
        set figure "placed $figure; synthesized at scan size [format %.1f [expr {100 * $scan_area / ($core_area - $macro_area)}]]% ([format %.0f $scan_area] um2)"
    }
    if {[info exists ::env(UTILIZATION_WINDOW)]} {
        set utilization_window $::env(UTILIZATION_WINDOW)
    }
    if {![info exists utilization_window]} {
        return [list 0 "$figure, no utilization_window in the settings"]
    }
    lassign $utilization_window low high
    if {![string is double -strict $low] || ![string is double -strict $high]} {
        return [list 0 "$figure, utilization_window {$utilization_window} is not two percentages"]
    }
    list [expr {$utilization >= $low && $utilization <= $high}] "$figure, window $low to $high%"
}

# Placeable area is the core less the union of the halo boxes, counted on a grid of their edges.
check density {
    set xs [list [$core xMin] [$core xMax]]
    set ys [list [$core yMin] [$core yMax]]
    set boxes {}
    dict for {role inst} $roles {
        lassign [halo_box $role] x1 y1 x2 y2
        set box [list [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
            [expr {min($x2, [$core xMax])}] [expr {min($y2, [$core yMax])}]]
        lappend boxes $box
        lappend xs [lindex $box 0] [lindex $box 2]
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set blocked 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set tile [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
            foreach box $boxes {
                if {[overlaps $tile $box]} {
                    set blocked [expr {$blocked + double([lindex $tile 2] - [lindex $tile 0]) * ([lindex $tile 3] - [lindex $tile 1]) / 1e6}]
                    break
                }
            }
        }
    }
    set placeable [expr {$core_area - $blocked}]
    set density [expr {100 * $cell_area / $placeable}]
    set figure "[format %.1f $density]% over [format %.0f $placeable] um2 placeable (core less SRAMs and halos)"
    if {![info exists ::env(DENSITY_CEILING)]} {
        return [list 1 $figure]
    }
    set ceiling $::env(DENSITY_CEILING)
    if {![string is double -strict $ceiling]} {
        return [list 0 "$figure, density ceiling $ceiling is not a percentage"]
    }
    list [expr {$density <= $ceiling}] "$figure, ceiling $ceiling%"
}

# Density by region
# The placeable area is cut into the logic bands (the spans between macro rows at least spare_band_minimum tall,
# the entropy band to the south and the window band to the north) and, in each macro row, the west and east edge
# columns and the gaps between the SRAMs (numbered from the west). The tiles of the halo boxes' edges are classed
# one by one. A tile in a band is the band's (class band). In a macro row, a tile west or east of the SRAMs at
# its height is an edge column's (edge), one between them a gap's (column), and a thin strip by the SRAMs' back
# edges, beside no SRAM, is its row's strips' (column). A street is what the floorplan holds sparse with a
# partial placement blockage at street_density, so a region with such a tile is a street (street): the gaps of the
# middle rows and the east edge column beside them, which carry the north-south traffic between the bands. The gaps of the south
# and north rows hold the pass-through stages and the frame-memory logic as in the base, so they are columns.
# Full placement blockages are not placeable. Each cell counts in the tile of its centre. Where the settings
# give region_density_ceilings (band, edge, column and street in percent), each region is held to its class's.
check region_density {
    set halo_boxes {}
    dict for {role inst} $roles {
        lassign [halo_box $role] x1 y1 x2 y2
        lappend halo_boxes [list [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
            [expr {min($x2, [$core xMax])}] [expr {min($y2, [$core yMax])}]]
    }
    # The detailed placement removes the partial blockages, so they are read from the floorplan beside the DEF,
    # or from FLOORPLAN_DEF for a level whose layout starts from another's final one (the changed levels)
    set full_blockages {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage getMaxDensity] == 0} {
            lappend full_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set floorplan_def [file join [file dirname $def_file] floorplan.def]
    if {[info exists ::env(FLOORPLAN_DEF)] && $::env(FLOORPLAN_DEF) ne ""} {
        set floorplan_def $::env(FLOORPLAN_DEF)
    }
    set channel [open $floorplan_def]
    set floorplan_text [read $channel]
    close $channel
    if {![regexp {\nBLOCKAGES \d+ ;\n(.*?)\nEND BLOCKAGES} $floorplan_text -> blockage_text]} {
        error "no BLOCKAGES section in $floorplan_def"
    }
    set partial_blockages {}
    foreach line [split $blockage_text \n] {
        if {[regexp {PARTIAL ([0-9.]+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> held x1 y1 x2 y2]} {
            # Streets are held at street_density; other partial blockages (column_density) only steer the placement
            if {abs($held - $street_density) < 1e-3} {
                lappend partial_blockages [list $x1 $y1 $x2 $y2]
            }
        } elseif {[string match "*PARTIAL*" $line]} {
            error "$floorplan_def: blockage not read: $line"
        }
    }
    # Macro rows: the halo boxes' y spans merged where closer than 25 um; bands: the gaps tall enough for logic
    set spans [lsort -integer -index 0 [lmap box $halo_boxes { list [lindex $box 1] [lindex $box 3] }]]
    set rows {}
    foreach span $spans {
        lassign $span low high
        if {[llength $rows] && $low <= [lindex $rows end 1] + 25000} {
            lset rows end 1 [expr {max([lindex $rows end 1], $high)}]
        } else {
            lappend rows [list $low $high]
        }
    }
    set band_names {"entropy band" "window band"}
    set bands {}
    set previous [$core yMin]
    foreach row [concat $rows [list [list [$core yMax] [$core yMax]]]] {
        if {[lindex $row 0] - $previous >= $spare_band_minimum * 1000} {
            lappend bands [list $previous [lindex $row 0]]
        }
        set previous [lindex $row 1]
    }
    if {[llength $bands] != 2} {
        error "expected two logic bands, found [llength $bands]"
    }
    set row_names {"south row" "middle rows" "north row"}
    if {[llength $rows] != 3} {
        error "expected three macro rows with halos (south, middle, north), found [llength $rows]"
    }
    # Tiles
    set xs [list [$core xMin] [$core xMax]]
    set ys [list [$core yMin] [$core yMax]]
    foreach box [concat $halo_boxes $full_blockages $partial_blockages $bands] {
        if {[llength $box] == 4} {
            lappend xs [lindex $box 0] [lindex $box 2]
            lappend ys [lindex $box 1] [lindex $box 3]
        } else {
            lappend ys {*}$box
        }
    }
    set xs [lsort -integer -unique [lmap x $xs { expr {min(max($x, [$core xMin]), [$core xMax])} }]]
    set ys [lsort -integer -unique [lmap y $ys { expr {min(max($y, [$core yMin]), [$core yMax])} }]]
    proc inside_any {tile boxes} {
        foreach box $boxes {
            if {[overlaps $tile $box]} { return 1 }
        }
        return 0
    }
    set tile_region {}
    set region_area {}
    set region_class {}
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y1 [lindex $ys $j]
        set y2 [lindex $ys $j+1]
        set band ""
        foreach span $bands name $band_names {
            if {$y1 >= [lindex $span 0] && $y2 <= [lindex $span 1]} { set band $name }
        }
        set row ""
        foreach span $rows name $row_names {
            if {$y1 >= [lindex $span 0] - 25000 && $y2 <= [lindex $span 1] + 25000} { set row $name }
        }
        # The SRAMs beside the tile's height; a strip between two rows or beyond a row has none
        set beside {}
        foreach box $halo_boxes {
            if {[lindex $box 1] < $y2 && $y1 < [lindex $box 3]} { lappend beside $box }
        }
        set beside_x [lsort -integer -index 0 [lmap box $beside { list [lindex $box 0] [lindex $box 2] }]]
        for {set i 0} {$i < [llength $xs] - 1} {incr i} {
            set x1 [lindex $xs $i]
            set x2 [lindex $xs $i+1]
            set tile [list $x1 $y1 $x2 $y2]
            if {[inside_any $tile $halo_boxes] || [inside_any $tile $full_blockages]} continue
            if {$band ne ""} {
                set name $band
                set class band
            } elseif {$row eq ""} {
                error "tile at ([um $x1], [um $y1]) lies in no band and no macro row"
            } elseif {[llength $beside] == 0} {
                set name "$row, strips beside the SRAMs' back edges"
                set class column
            } else {
                set west [tcl::mathfunc::min {*}[lmap span $beside_x { lindex $span 0 }]]
                set east [tcl::mathfunc::max {*}[lmap span $beside_x { lindex $span 1 }]]
                if {$x2 <= $west} {
                    set name "$row, west edge column"
                    set class edge
                } elseif {$x1 >= $east} {
                    set name "$row, east edge column"
                    set class edge
                } else {
                    set gap 0
                    foreach span $beside_x {
                        if {[lindex $span 1] <= $x1} { incr gap }
                    }
                    set name "$row, gap $gap"
                    set class column
                }
                if {[inside_any $tile $partial_blockages]} {
                    set class street
                }
            }
            set area [expr {double($x2 - $x1) * ($y2 - $y1) / 1e6}]
            dict set tile_region "$i $j" $name
            dict set region_area $name [expr {[dict exists $region_area $name] ? [dict get $region_area $name] + $area : $area}]
            if {[dict exists $region_class $name] && [dict get $region_class $name] ne $class} {
                dict set region_class $name street
            } else {
                dict set region_class $name $class
            }
        }
    }
    # Cells by centre
    set region_cells {}
    set unplaced 0
    foreach {cell box} $cells {
        set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
        set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
        set i [expr {[lsearch -integer -sorted -bisect $xs $x]}]
        set j [expr {[lsearch -integer -sorted -bisect $ys $y]}]
        set i [expr {min($i, [llength $xs] - 2)}]
        set j [expr {min($j, [llength $ys] - 2)}]
        if {![dict exists $tile_region "$i $j"]} {
            incr unplaced
            continue
        }
        set name [dict get $tile_region "$i $j"]
        set master [$cell getMaster]
        dict set region_cells $name [expr {([dict exists $region_cells $name] ? [dict get $region_cells $name] : 0.0) + double([$master getWidth]) * [$master getHeight] / 1e6}]
    }
    set ceilings {}
    if {[info exists region_density_ceilings]} {
        set ceilings $region_density_ceilings
    }
    set over {}
    set lines {}
    foreach name [lsort -dictionary [dict keys $region_area]] {
        set area [dict get $region_area $name]
        set used [expr {[dict exists $region_cells $name] ? [dict get $region_cells $name] : 0.0}]
        set density [expr {100 * $used / $area}]
        set class [dict get $region_class $name]
        set ceiling [expr {[dict exists $ceilings $class] ? [dict get $ceilings $class] : ""}]
        if {$ceiling ne "" && $density > $ceiling} {
            lappend over $name
        }
        lappend lines [format "%s %.1f%% of %.0f um2 (%s%s)" $name $density $area $class [expr {$ceiling ne "" ? " ceiling $ceiling%" : ""}]]
    }
    puts "region densities:"
    foreach line $lines {
        puts "     $line"
    }
    list [expr {[llength $over] == 0 && $unplaced == 0}] \
        "[llength $lines] regions[expr {[llength $ceilings] ? ", ceilings $ceilings" : ", reported only"}][expr {[llength $over] ? ", over the ceiling: [sample $over]" : ""}][expr {$unplaced ? ", $unplaced cells in no placeable region" : ""}]"
}

# Pin sides by prefix
set pin_sides {
    pix_ west
    thru_in_ west
    fm_ north
    cs_ east
    thru_out_ east
    ring_ south
    scan_ south
    core_clk south
    core_rst_n south
}

check pin_sides {
    set wrong {}
    set counts {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set name [$bterm getName]
        set expected ""
        foreach prefix [dict keys $pin_sides] {
            if {[string match $prefix* $name]} {
                set expected [dict get $pin_sides $prefix]
                dict incr counts $prefix
                break
            }
        }
        if {$expected eq ""} {
            lappend wrong "$name has no side"
            continue
        }
        set placed 0
        foreach pin [$bterm getBPins] {
            if {[$pin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
                incr placed
            }
        }
        if {!$placed} {
            lappend wrong "$name unplaced"
            continue
        }
        set box [$bterm getBBox]
        set side inside
        if {[$box xMin] <= [$die xMin]} {
            set side west
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
        } elseif {[$box yMin] <= [$die yMin]} {
            set side south
        } elseif {[$box yMax] >= [$die yMax]} {
            set side north
        }
        if {$side ne $expected} {
            lappend wrong "$name $side"
        }
    }
    foreach prefix [dict keys $pin_sides] {
        if {![dict exists $counts $prefix]} {
            lappend wrong "no port $prefix*"
        }
    }
    set summary [join [lmap {prefix count} $counts { format "%s %d %s" $prefix $count [dict get $pin_sides $prefix] }] ", "]
    list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? "wrong side: [sample $wrong]" : $summary}]
}

# Scan
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan enable through buffers and inverters, with the parity of each net
check scan_enable {
    set enable_nets {}
    set queue [list [[$block findBTerm scan_en] getNet] 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {$net eq "NULL" || [dict exists $enable_nets $net]} continue
        dict set enable_nets $net $inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend queue [output_net [$iterm getInst]] $inverted
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend queue [output_net [$iterm getInst]] [expr {!$inverted}]
            }
        }
    }
    set worst 0
    set wide {}
    dict for {net inverted} $enable_nets {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr fanout
            }
        }
        set worst [expr {max($worst, $fanout)}]
        if {$fanout > 8} {
            lappend wide "[$net getName] $fanout"
        }
    }
    set unreached {}
    foreach flop $flops {
        set enable [$flop findITerm SCE]
        if {$enable eq "NULL" || [$enable getNet] eq "NULL" || ![dict exists $enable_nets [$enable getNet]] || [dict get $enable_nets [$enable getNet]]} {
            lappend unreached [$flop getName]
        }
    }
    list [expr {[llength $wide] == 0 && [llength $unreached] == 0 && [llength $flops] > 0}] \
        "[dict size $enable_nets] nets, largest fanout $worst[expr {[llength $wide] ? ", over 8: [sample $wide]" : ""}], [llength $unreached] scan flops not reached[expr {[llength $unreached] ? ": [sample $unreached]" : ""}]"
}

# Chain ends reachable from a net through buffers, inverters and the scan-out gate on scan enable
proc scan_ends {start} {
    set ends {}
    set seen {}
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend ends [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend ends $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate\w*|inv)_} $master]} {
                lappend queue [output_net $inst]
            } elseif {[regexp {^sg13g2_and2_} $master]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal] && [dict exists $::enable_nets [$pin getNet]]} {
                        lappend queue [output_net $inst]
                        break
                    }
                }
            }
        }
    }
    return $ends
}

# Scan chains
check scan_chains {
    set chains {}
    set broken {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            lappend broken "no scan_in\[$chain\]"
            continue
        }
        set members {}
        set visited {}
        set net [$port getNet]
        set from "scan_in\[$chain\]"
        while 1 {
            set ends [scan_ends $net]
            if {[llength $ends] != 1} {
                lappend broken "chain $chain reaches [llength $ends] ends after $from"
                break
            }
            set next [lindex $ends 0]
            if {[string match scan_out* $next]} {
                if {$next ne "scan_out\[$chain\]"} {
                    lappend broken "chain $chain ends on $next"
                }
                break
            }
            if {[dict exists $visited $next]} {
                lappend broken "chain $chain loops at [$next getName]"
                break
            }
            dict set visited $next 1
            lappend members $next
            set from [$next getName]
            set net [output_net $next]
        }
        dict set chains $chain $members
    }
    set lengths [join [dict values [dict map {chain members} $chains { llength $members }]] /]
    list [expr {[llength $broken] == 0 && [dict size $chains] == $scan_chains}] \
        "[dict size $chains] chains of $lengths flops[expr {[llength $broken] ? ": [sample $broken]" : ", scan_in to scan_out"}]"
}

check scan_coverage {
    set owner {}
    set twice {}
    dict for {chain members} $chains {
        foreach flop $members {
            if {[dict exists $owner $flop]} {
                lappend twice [$flop getName]
            }
            dict set owner $flop $chain
        }
    }
    set missing {}
    foreach flop $flops {
        if {![dict exists $owner $flop]} {
            lappend missing "[$flop getName] ([[$flop getMaster] getName])"
        }
    }
    list [expr {[llength $missing] == 0 && [llength $twice] == 0 && [llength $flops] > 0}] \
        "[llength $flops] flops, [llength $missing] in no chain, [llength $twice] in two[expr {[llength $missing] ? ": [sample $missing]" : ""}]"
}

# The clock port that reaches a register, through buffers, inverters and clock gates
proc clock_root {flop} {
    set pin [$flop findITerm CLK]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return unclocked
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "[$bterm getName] inverted" : [$bterm getName]}]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return undriven
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
            set pin [$gate findITerm A]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set pin [$gate findITerm A]
        } elseif {[regexp {gcp_} $master]} {
            set pin [$gate findITerm CLK]
        } else {
            return "through $master"
        }
    }
    return "too deep"
}

check scan_domains {
    set mixed {}
    set domains {}
    dict for {chain members} $chains {
        set roots {}
        foreach flop $members {
            dict incr roots [clock_root $flop]
        }
        set names [dict keys $roots]
        if {[llength $names] == 0} {
            lappend mixed "chain $chain has no flops"
        } elseif {[llength $names] != 1 || [lindex $names 0] ni {core_clk ring_clk}} {
            lappend mixed "chain $chain: [join [lmap {root count} $roots { format "%d on %s" $count $root }] {, }]"
        }
        dict lappend domains [join $names +] $chain
    }
    set summary [join [lmap {root chain_list} $domains { format "%s in chains %s" $root [join $chain_list " "] }] ", "]
    list [expr {[llength $mixed] == 0 && [dict size $chains] > 0}] [expr {[llength $mixed] ? [sample $mixed] : $summary}]
}

check scan_chain_ends {
    set bad {}
    dict for {chain members} $chains {
        if {[llength $members] == 0} {
            lappend bad "chain $chain is empty"
        } elseif {[regexp {sync_stage1|\.f1([^0-9]|$)} [[lindex $members end] getName]]} {
            lappend bad "chain $chain ends on [[lindex $members end] getName]"
        }
    }
    list [expr {[llength $bad] == 0 && [dict size $chains] > 0}] [expr {[llength $bad] ? [sample $bad] : "no chain ends on a synchronizer's first stage"}]
}

# Layer targets
set signal_target {Metal1 Metal5}
set grid_target {Metal5 TopMetal1}
set rail_target Metal1

proc level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "no routing layer $name"
    }
    $layer getRoutingLevel
}

proc in_range {name range} {
    lassign $range bottom top
    expr {[level $name] >= [level $bottom] && [level $name] <= [level $top]}
}

# Signal wires on a routed layout, too: a via is judged by its top layer, since Via1 lands on the cells' Metal1 pins
# and the router starts a path on Metal1 at each such via
check signal_layers {
    if {![regexp {^(\w+)-(\w+)$} $signal_layers -> bottom top]} {
        error "cannot read signal_layers $signal_layers"
    }
    set wrong {}
    foreach layer [list $bottom $top {*}$horizontal_pin_layers {*}$vertical_pin_layers] {
        if {![in_range $layer $signal_target]} {
            lappend wrong "setting $layer"
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {![in_range [[$box getTechLayer] getName] [list $bottom $top]]} {
                    lappend wrong "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set routed 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        incr routed
        # A wire is a run of two or more points on its layer; a single point is where a via starts
        $decoder begin [$net getWire]
        set layer ""
        set points 0
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                incr points
                if {$points == 2 && $layer ne "" && ![in_range $layer [list $bottom $top]]} {
                    lappend wrong "[$net getName] on $layer"
                }
                continue
            }
            set points 0
            if {$opcode == $odb::dbWireDecoder_END_DECODE} break
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set layer [[$decoder getLayer] getName]
            } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set layer [[$via getTopLayer] getName]
                if {![in_range $layer [list $bottom $top]]} {
                    lappend wrong "[$net getName] via to $layer"
                }
                set points 1
            }
        }
    }
    list [expr {[llength $wrong] == 0}] \
        "signal_layers $signal_layers, $routed routed nets[expr {[llength $wrong] ? ", outside: [sample [lsort -unique $wrong]]" : ", pins and wires inside it"}]"
}

check grid_layers {
    set wrong {}
    set used {}
    set special 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        incr special
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [[$via getTopLayer] getName]
                    if {[level $layer] > [level [lindex $grid_target end]]} {
                        lappend wrong "[$net getName] via to $layer"
                    }
                    continue
                }
                set layer [[$box getTechLayer] getName]
                dict incr used $layer
                if {$layer in $grid_target} continue
                if {$layer eq $rail_target && [$box getWireShapeType] eq "FOLLOWPIN"} continue
                lappend wrong "[$net getName] [string tolower [$box getWireShapeType]] on $layer"
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL"} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $grid_target} {
                    lappend wrong "pin [$bterm getName] on $layer"
                }
            }
        }
    }
    list [expr {[llength $wrong] == 0 && $special > 0}] \
        "$special supply nets on [join [lsort [dict keys $used]] {, }] and vias up to [lindex $grid_target end][expr {[llength $wrong] ? ", outside the grid: [sample [lsort -unique $wrong]]" : ""}]"
}

finish
