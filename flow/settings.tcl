# Layout settings of privas_scc, by stage

set design privas_scc
set build $::env(DESIGN_DIR)
set threads $::env(THREADS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Views
# The layout takes the flow platform's LEFs, which sign-off reads too, so that the grid's generated vias exist in
# both. The platform lacks the two-port SRAM, whose LEF comes from the kit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set memories {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set memory_lefs {}
foreach memory $memories {
    if {[file exists $platform/lef/$memory.lef]} {
        lappend memory_lefs $platform/lef/$memory.lef
    } else {
        lappend memory_lefs $kit/sg13g2_sram/lef/$memory.lef
    }
}
# Liberty of each corner, from signoff/libraries.toml through make
foreach role {slow typ fast} {
    if {![info exists ::env(LIBERTY_$role)] || [llength $::env(LIBERTY_$role)] == 0} {
        error "no $role Liberty given in LIBERTY_$role"
    }
    set corner_libs($role) $::env(LIBERTY_$role)
}
set sdc [file join [pwd] constraints privas_scc.sdc]

# Floorplan
# Fixed at RTL freeze: the synthesized revision A netlist, every flop at scan size, covers 918,400 um2, which is
# 48.1% of the core less the SRAMs' 875,615 um2 at 2,361.6 x 1,179.4 um. Widths are whole sites (0.48 um) and
# heights whole rows (3.78 um).
set site CoreSite
set core_width [expr {4920 * 0.48}]
set core_height [expr {312 * 3.78}]
set core_margin_x 4.8
set core_margin_y 3.78
set macro_halo 10.0
set pin_edge_halo 20.0
set window_band 350.0
set edge_column 105.0
set street_density 50

# Macro rows from south to north, and the columns of each row from west to east
# Orientation R0 puts the SRAM pins on the south edge and MX on the north edge.
set macro_rows {
    south {orientation MX macros {token0 token1 token2}}
    lower {orientation R0 macros {cache bank6 bank7}}
    upper {orientation MX macros {bank3 bank4 bank5}}
    north {orientation R0 macros {bank0 bank1 bank2}}
}

# Pins
set horizontal_pin_layers {Metal3 Metal5}
set vertical_pin_layers {Metal2 Metal4}
set fm_street west
# Pin map that the floorplan places the signal pins from, in flow/ unless a level names its own
set pin_map_file pins.txt

# Routing
set signal_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 90.0
set top_strap_offset 20.0
set macro_strap_width 4.0
set macro_strap_spacing 2.0
set macro_strap_pitch 100.0
set macro_strap_offset 4.0

# Window for the placed utilization, the placed cells over the core less the SRAMs, in percent. Scan flops, ties,
# the scan-enable tree and repair buffers add about a quarter to the netlist's 48%.
set utilization_window {44 65}

# Global placement
set place_density 0.62
set place_padding 1
set place_timing_driven 1

# Spare cells
# Islands of one mix in the logic bands and the edge columns, named spare_NN_KIND; spare_pattern is the query
# that the scan stitch and the checks use to leave them out. The pitch bounds the steps between island columns
# and between island rows of a band.
set spare_pattern spare_*
set spare_mix {
    flop_0 sg13g2_sdfrbpq_1
    flop_1 sg13g2_sdfrbpq_1
    mux2 sg13g2_mux2_1
    xor2 sg13g2_xor2_1
    andor sg13g2_a21o_1
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    inv sg13g2_inv_1
    buf sg13g2_buf_1
    tielo_0 sg13g2_tielo
    tielo_1 sg13g2_tielo
    tielo_2 sg13g2_tielo
    tiehi sg13g2_tiehi
}
set spare_pitch 260.0
set spare_band_minimum 150.0
set spare_band_inset 10.0
set spare_edge_inset 55.0
set spare_island_width 33.6

# Held by the floorplan check: the islands that the placement makes on this floorplan, and the farthest any
# other standard cell may be from an island (the street cells beside the middle rows)
set spare_islands 55
set spare_reach 190.0

# Scan
# Every register is swapped for its scan twin, which has the same pins plus SCD and SCE.
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains 8
set ring_chain 7
set scan_band 15.12
set scan_out_gate sg13g2_and2_1

# Clock plan
set sram_clock_advance 0.8

# Extraction
# The kit's pattern rules at nominal RC, scaled to the RC corners that sign-off times: capacitance 12% above
# nominal at the slow corner and 12% below at the fast one. Cut resistances are the technology LEF's, and Via3,
# which the LEF leaves without one, takes the 20 ohm of its neighbours.
set extraction_rules $platform/rcx_patterns.rules
set corner_capacitance_scale {slow 1.12 fast 0.88}
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Reports
set route_layer_adjustment 0.3
set window_cut_step 50.0

# Repair
set setup_margin 0.05
set max_utilization 90

# Level settings
# A level with a floorplan of its own (revision C) gives its sizes in a file of its own, named by LEVEL_SETTINGS,
# which is read last and sets only what differs from the above.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
