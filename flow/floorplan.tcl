# Floorplan: outline, rows, tracks, macros, halos and pins

source [file join [file dirname [info script]] views.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
    read_lef $lef
}
read_corners
read_verilog $::env(NETLIST)
link_design $design

# Outline
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks on the cells' own grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macros by role
set block [ord::get_db_block]
set roles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_window\W+bank\W+(\d+)} $name -> index]} {
        dict set roles bank$index $inst
    } elseif {[regexp {u_tokens\W+buffer\W+(\d+)} $name -> index]} {
        dict set roles token$index $inst
    } elseif {[regexp {u_cache\W} $name]} {
        dict set roles cache $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {[dict size $roles] != 12} {
    error "expected 12 SRAMs, found [dict size $roles]: [dict keys $roles]"
}

proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc um {value} { expr {round($value * 1000) / 1000.0} }
proc macro_height {inst} { expr {[[$inst getMaster] getHeight] / 1000.0} }
proc macro_width {inst} { expr {[[$inst getMaster] getWidth] / 1000.0} }

# Columns
# Three columns of 1P macros with an edge column on each side and two streets between them. The wider cache
# is centred on its column, so its street to bank 6 is narrower.
set row_step 3.78
set site_step 0.48
set bank_width [macro_width [dict get $roles bank0]]
set street [expr {($core_width - 2 * $edge_column - 3 * $bank_width) / 2}]
set column_x {}
for {set column 0} {$column < 3} {incr column} {
    lappend column_x [snap_down [expr {$edge_column + $column * ($bank_width + $street)}] $site_step]
}

# Rows, from the core's south and north edges inwards
# The two middle rows sit back to back, their back edges 20 um apart. The window band between the upper
# middle row and the north row is at least window_band tall.
set bank_height [macro_height [dict get $roles bank0]]
set cache_height [macro_height [dict get $roles cache]]
set row_y(south) [snap_up $macro_halo $row_step]
set row_y(north) [snap_down [expr {$core_height - $macro_halo - $bank_height}] $row_step]
set upper_top [expr {$row_y(north) - 2 * $pin_edge_halo - $window_band}]
set row_y(upper) [snap_down [expr {$upper_top - $bank_height}] $row_step]
set lower_top [expr {$row_y(upper) - 2 * $macro_halo}]
set row_y(lower) [snap_down [expr {$lower_top - $cache_height}] $row_step]

set macro_orientation {}
foreach {row plan} $macro_rows {
    set orientation [dict get $plan orientation]
    set column 0
    foreach role [dict get $plan macros] {
        set inst [dict get $roles $role]
        set x [lindex $column_x $column]
        set y $row_y($row)
        if {$role eq "cache"} {
            set x [snap_down [expr {$x + ($bank_width - [macro_width $inst]) / 2}] $site_step]
        } elseif {$row eq "lower"} {
            # Banks 6 and 7 align their back edges with the cache
            set y [snap_down [expr {$row_y(lower) + $cache_height - $bank_height}] $row_step]
        }
        place_macro -macro_name [$inst getName] -orientation $orientation -exact \
            -location [list [um [expr {$core_margin_x + $x}]] [um [expr {$core_margin_y + $y}]]]
        $inst setPlacementStatus FIRM
        dict set macro_orientation [$inst getName] $orientation
        incr column
    }
}

# Halos: 20 um on the pin edge, 10 um elsewhere
foreach {name orientation} $macro_orientation {
    set_macro_halo -macro_name $name -halo [list $macro_halo $pin_edge_halo $macro_halo $macro_halo]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $pin_edge_halo

# Check that every pin edge faces a logic band
foreach {name orientation} $macro_orientation {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set below 0
    set above 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        if {$y < $middle} { incr below } else { incr above }
    }
    set pins_north [expr {$above > $below}]
    if {$pins_north != ($orientation eq "MX")} {
        error "$name in $orientation has its pins on the wrong edge"
    }
}

# Band limits in die coordinates, for pins and blockages
proc macro_box {role} {
    set box [[dict get $::roles $role] getBBox]
    lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / 1000.0} }
}
lassign [macro_box token0] - token_bottom token0_east token_top
lassign [macro_box token1] token1_west - token1_east -
lassign [macro_box token2] token2_west - - -
lassign [macro_box cache] - entropy_top - -
lassign [macro_box bank0] bank0_west - bank0_east -
lassign [macro_box bank1] bank1_west - - -
set entropy_bottom [expr {$token_top + $pin_edge_halo}]
set entropy_top [expr {$entropy_top - $pin_edge_halo}]

# Pass-through registers
# The two stages sit in the two streets between the token buffers, a third and two thirds of the way across.
proc place_group {name pattern box} {
    set block [ord::get_db_block]
    lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $region addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "no instance matches $pattern for region $name"
    }
    puts "region $name: $members instances"
}
set street_west [list [expr {$token0_east + $macro_halo}] $core_margin_y [expr {$token1_west - $macro_halo}] $entropy_bottom]
set street_east [list [expr {$token1_east + $macro_halo}] $core_margin_y [expr {$token2_west - $macro_halo}] $entropy_bottom]
place_group thru_stage1 {^u_thru\W+stage1_} $street_west
place_group thru_stage2 {^u_thru\W+stage2_} $street_east

# Streets of the middle rows
# They carry the north-south wires between the two logic bands, so their cells are kept sparse. The cache is
# wider than a bank, so the west street is narrower in the lower row.
lassign [macro_box bank3] - upper_bottom bank3_east upper_top
lassign [macro_box bank4] bank4_west - bank4_east -
lassign [macro_box bank5] bank5_west - - -
lassign [macro_box cache] - - cache_east -
set street_top [expr {$upper_top + $pin_edge_halo}]
set streets [list \
    [list [expr {$cache_east + $macro_halo}] $entropy_top [expr {$bank4_west - $macro_halo}] $upper_bottom] \
    [list [expr {$bank3_east + $macro_halo}] $upper_bottom [expr {$bank4_west - $macro_halo}] $street_top] \
    [list [expr {$bank4_east + $macro_halo}] $entropy_top [expr {$bank5_west - $macro_halo}] $street_top]]

# The east edge column beside the middle rows carries the north-south wires between the emitter and the
# builder's tables on the outside of the SRAMs, so it is kept as sparse as the streets.
lassign [macro_box bank7] - - bank7_east -
lassign [macro_box bank5] - - bank5_east -
set core_east [expr {[[[ord::get_db_block] getCoreArea] xMax] / 1000.0}]
lappend streets [list [expr {max($bank7_east, $bank5_east) + $macro_halo}] $entropy_top $core_east $street_top]
foreach box $streets {
    create_blockage -region $box -max_density $street_density
}

# Columns of the outer rows
# With column_density set ({south PERCENT north PERCENT}), global placement holds the edge columns beside the
# token buffers at the first density, and the edge columns beside the north row and the gaps between its banks at
# the second, so that the port buffers and the repair that come after it find room there. The detailed placement
# removes these blockages with the streets'.
if {[info exists column_density] && [llength $column_density]} {
    lassign [macro_box token0] token0_west - - -
    lassign [macro_box token2] - - token2_east -
    lassign [macro_box bank0] - north_bottom - -
    lassign [macro_box bank1] bank1_west - bank1_east -
    lassign [macro_box bank2] bank2_west - bank2_east -
    set core_west [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
    set core_north [expr {[[[ord::get_db_block] getCoreArea] yMax] / 1000.0}]
    set core_south [expr {[[[ord::get_db_block] getCoreArea] yMin] / 1000.0}]
    set south_top [expr {$token_top + $pin_edge_halo}]
    set north_low [expr {$north_bottom - $pin_edge_halo}]
    set columns [list \
        south [list $core_west $core_south [expr {$token0_west - $macro_halo}] $south_top] \
        south [list [expr {$token2_east + $macro_halo}] $core_south $core_east $south_top] \
        north [list $core_west $north_low [expr {$bank0_west - $macro_halo}] $core_north] \
        north [list [expr {$bank0_east + $macro_halo}] $north_low [expr {$bank1_west - $macro_halo}] $core_north] \
        north [list [expr {$bank1_east + $macro_halo}] $north_low [expr {$bank2_west - $macro_halo}] $core_north] \
        north [list [expr {$bank2_east + $macro_halo}] $north_low $core_east $core_north]]
    foreach {row box} $columns {
        create_blockage -region $box -max_density [dict get $column_density $row]
    }
}

# Beside the cache
# The cache is wider than a bank and centred on its column, which leaves a channel of about 40 um to the west
# edge. The north-south wires of the west side crowd into it, so it holds no cells.
lassign [macro_box cache] cache_west cache_south - cache_north
set core_west [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
create_blockage -region [list $core_west [expr {$cache_south - $pin_edge_halo}] [expr {$cache_west - $macro_halo}] \
    [expr {$cache_north + $macro_halo}]]

# Pins by interface
proc ports {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}
set pixel_pins [ports {pix_*}]
set memory_pins [ports {fm_*}]
set stream_pins [ports {cs_*}]
set thru_in_pins [concat [ports {thru_in_valid}] [ports {thru_in_data[*]}]]
set thru_out_pins [concat [ports {thru_out_valid}] [ports {thru_out_data[*]}]]
set south_west_pins [lsort -unique [concat [ports {core_clk core_rst_n ring_clk ring_rst_n}] [ports {ring_*}]]]
set scan_pins [ports {scan_*}]

# Edge regions of the interfaces
# The pass-through pins at the height of the token buffers and their halos, in bit order so the bus runs
# straight; pixel and stream pins beside the ingest and the emitter in the entropy band; the frame memory over
# the street next to the refill logic; clocks, resets and ring in the south-west street, scan in the
# south-east street.
lassign [macro_box bank1] bank1_west - bank1_east -
lassign [macro_box bank2] bank2_west - - -
if {$fm_street eq "west"} {
    set memory_range [list $bank0_east $bank1_west]
} else {
    set memory_range [list $bank1_east $bank2_west]
}
set thru_range [list [expr {$token_bottom - $macro_halo}] [expr {$token_top + $macro_halo}]]
set entropy_range [list $entropy_bottom $entropy_top]
set pin_regions [list \
    $thru_in_pins left $thru_range 1 \
    $thru_out_pins right $thru_range 1 \
    $pixel_pins left $entropy_range 0 \
    $stream_pins right $entropy_range 0 \
    $memory_pins top $memory_range 0 \
    $south_west_pins bottom [list $token0_east $token1_west] 0 \
    $scan_pins bottom [list $token1_east $token2_west] 0]

# Pin regions, for a pin map made by rule (scripts/pin_rule.py): the die, and each interface's edge, range in um
# and ports in the order above. With PIN_REGIONS_ONLY set, the floorplan stops here.
set regions_channel [open $build/pin_regions.txt w]
puts $regions_channel "# Pin regions of the floorplan in $build: edge, range along it in um, 1 where the bus order is checked, ports"
puts $regions_channel [format "die %.3f %.3f" [expr {[[$block getDieArea] xMax] / 1000.0}] [expr {[[$block getDieArea] yMax] / 1000.0}]]
puts $regions_channel [list layers horizontal {*}$horizontal_pin_layers]
puts $regions_channel [list layers vertical {*}$vertical_pin_layers]
puts $regions_channel [list tracks $track_pitch_x $track_pitch_y]
foreach {names edge range ordered} $pin_regions {
    puts $regions_channel [list region $edge {*}[lmap value $range { um $value }] $ordered {*}$names]
}
close $regions_channel
if {[info exists ::env(PIN_REGIONS_ONLY)]} {
    puts "pin regions written to $build/pin_regions.txt; no pins placed"
    exit 0
}

# Pins from the pin map
# place_pins follows the nets, so a changed netlist moved the pins. The pins are placed from release 1.2's
# pin map (flow/pins.txt, generated by scripts/pin_map.py from that release's floorplan), so that every
# release and grade keeps release 1.2's pins and pin order and a chip top can take any of them into one place.
# Each pin is then checked against its interface's edge region and order; a port missing from the map, a
# pin in the map without a port, or a pin outside its region stops the floorplan.
set map_channel [open [file join [file dirname [info script]] $pin_map_file]]
set pin_map {}
set map_units 0
while {[gets $map_channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[lindex $line 0] eq "units"} {
        set map_units [lindex $line 1]
        continue
    }
    if {[llength $line] != 6} {
        error "$pin_map_file: line not read: $line"
    }
    dict set pin_map [lindex $line 0] [lrange $line 1 end]
}
close $map_channel
if {$map_units <= 0} {
    error "$pin_map_file has no units line"
}
set signal_ports [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
foreach name $signal_ports {
    if {![dict exists $pin_map $name]} {
        error "port $name has no place in the pin map"
    }
}
if {[llength $signal_ports] != [dict size $pin_map]} {
    error "the pin map holds [dict size $pin_map] pins and the design [llength $signal_ports] signal ports"
}
proc map_um {value} { expr {double($value) / $::map_units} }
dict for {name place} $pin_map {
    lassign $place layer x y width height
    place_pin -pin_name $name -layer $layer -location [list [map_um $x] [map_um $y]] \
        -pin_size [list [map_um $width] [map_um $height]] -placed_status
}

# Check of the placed pins against the edge regions
set die [$block getDieArea]
proc pin_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
set checked 0
foreach {names edge range ordered} $pin_regions {
    lassign $range low high
    set previous {}
    foreach name $names {
        lassign [pin_centre $name] x y
        switch $edge {
            left { set on_edge [expr {$x < 1.0}]; set along $y }
            right { set on_edge [expr {$x > [$die xMax] / 1000.0 - 1.0}]; set along $y }
            bottom { set on_edge [expr {$y < 1.0}]; set along $x }
            top { set on_edge [expr {$y > [$die yMax] / 1000.0 - 1.0}]; set along $x }
        }
        if {!$on_edge || $along < $low || $along > $high} {
            error "pin $name at ($x, $y) is outside its region $edge [um $low]-[um $high]"
        }
        if {$ordered && $previous ne "" && $along <= $previous} {
            error "pin $name breaks its bus's order on the $edge edge"
        }
        set previous $along
        incr checked
    }
}
if {$checked != [llength $signal_ports]} {
    error "$checked of [llength $signal_ports] pins checked against a region"
}
puts "pins: [llength $signal_ports] placed from the pin map, all in their regions"

save_stage floorplan
