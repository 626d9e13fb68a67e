# Detailed placement with design and timing repair at the slow and fast corners

source [file join [file dirname [info script]] views.tcl]
open_stage scan_stitch
read_constraints
source [file join [file dirname [info script]] clock_plan.tcl]
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Streets of the middle rows
# Global placement kept them at street_density. Legalization takes a partial blockage for a full one and moved
# every cell out of them (1,187 in revision A), which filled the bins at the street mouths. A soft blockage is no
# better, since repair moves cells out of it too, so the blockages are removed here and the cells stay where
# global placement put them.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Port buffers, then slew, load and fanout
# Repairs leave nets under case analysis alone, so the hold on scan_en is lifted while its fanout tree is built.
buffer_ports -inputs -outputs
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Setup at both corners, and the hold misses that remain under ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin 0 -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage detail_place
