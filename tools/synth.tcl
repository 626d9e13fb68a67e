# Synthesis of privas_scc
# Words: number of engines, output folder, thread count, build (gated or plain), then the RTL files in compile order.
# The plain build adds no clock gates and has no scan outputs. It is the middle step of the equivalence proof.

lassign $argv engines out threads build
set sources [lrange $argv 4 end]
if {$build ni {gated plain}} {
    error "the build is gated or plain, not $build"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count $threads

# Process and cells
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}

# The slow corner gives the units, so the SRAM views come after the cells
# The files come from signoff/libraries.toml through make.
foreach lib $::env(LIBERTY_slow) {
    read_liberty $lib
}

# Cells left to the flow
# Scan flops come in when the flow swaps every register, and delay cells with hold repair. dfrbp_2 is left out as
# in the kit's own flow setup. The kit bars sg13g2_slgcp_1, which is named below as the clock gate and is used for
# nothing else.
set_dont_use {
    sg13g2_sdf* sg13g2_dlygate* sg13g2_dl?r* sg13g2_dlhq_1 sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dfrbp_2
}

# One tie cell for each value, without buffers, since layout gives the tied pins their own ties and then shares
# them out
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Constant and equal registers stay, so that the netlist pairs with the RTL register by register, and none
# holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates for load enables
# Eight registers at most behind a gate, the fanout limit, so layout needs no tree behind it. The gate's test
# enable is tied low here and joined to scan_en when the flow swaps in the scan flops.
if {$build eq "gated"} {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8
}

read_rtl -top privas_scc -include [file join [pwd] rtl] -parameter NUM_ENGINES=$engines {*}$sources
if {$build eq "plain"} {
    remove_ports scan_out
}
read_sdc -read_dir /opt/signoff [file join [pwd] constraints privas_scc.sdc]

# Reset and test pins, for synthesis alone
# Synthesis does not carry the case analysis through the reset synchronizers' scan multiplexers, so the raw reset
# pins and scan_mode reach the synchronized resets and, through the registers these clear, nearly every enable.
# With the reset pins under an exception and ring_rst_n on ring_clk, those enables count as untimed and keep their
# multiplexers. Here the pins are timed as plain core_clk inputs. Layout and sign-off read the constraints as
# written.
unset_path_exceptions -from [get_ports {core_rst_n ring_rst_n}]
set_input_delay -clock core_clk 0.0 [get_ports {ring_rst_n scan_mode scan_en}]

synthesize -stages $out/stages
write_netlist $out/privas_scc.v

# Reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.rpt

# Cell counts and the area at scan size
# Every register is counted at the size of its scan twin, which the layout flow puts in.
set counts {}
foreach cell [get_cells *] {
    dict incr counts [get_property $cell ref_name]
}
set cells 0
set buffers 0
set registers 0
set area 0.0
set scan_area 0.0
set macro_area 0.0
dict for {name count} $counts {
    set cell_area [expr {$count * [get_property [get_lib_cells */$name] area]}]
    if {[string match RM_IHPSG13_* $name]} {
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    incr cells $count
    set area [expr {$area + $cell_area}]
    if {[regexp {^sg13g2_df} $name]} {
        incr registers $count
        set cell_area [expr {$count * [get_property [get_lib_cells */[regsub {^sg13g2_df} $name sg13g2_sdf]] area]}]
    } elseif {[regexp {^sg13g2_buf_} $name]} {
        incr buffers $count
    }
    set scan_area [expr {$scan_area + $cell_area}]
}
set summary [open $out/summary.txt w]
puts $summary [format "%-24s %d" engines $engines]
puts $summary [format "%-24s %d" cells $cells]
puts $summary [format "%-24s %d" cells_without_buffers [expr {$cells - $buffers}]]
puts $summary [format "%-24s %d" registers $registers]
puts $summary [format "%-24s %.0f" cell_area_um2 $area]
puts $summary [format "%-24s %.0f" scan_cell_area_um2 $scan_area]
puts $summary [format "%-24s %.0f" macro_area_um2 $macro_area]
puts $summary [format "%-24s %.0f" core_area_at_48pct_um2 [expr {$macro_area + $scan_area / 0.48}]]
close $summary
