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

# Ties at the SRAM pins
# Global placement leaves every tied SRAM pin with a tie cell of its own, about 2,000 of them, which is 0.8 points
# of revision B's placeable density. Neighbouring pins of one SRAM tied to the same value share a tie, up to the
# fanout limit. Design repair would give each pin its own tie again, so the shared tie nets are kept from it.
set tie_fanout 8
set block [ord::get_db_block]
set tied_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} continue
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set tie [$other getInst]
            set tie_master [[$tie getMaster] getName]
            if {![string match sg13g2_tie* $tie_master]} continue
            set box [$iterm getBBox]
            dict lappend tied_pins [list [$inst getName] $tie_master] \
                [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm $tie]
        }
    }
}
set removed_ties 0
dict for {key pins} $tied_pins {
    set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
        set group [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
        lassign [lindex $group [expr {[llength $group] / 2}]] - - kept_pin kept_tie
        set kept_net [$kept_pin getNet]
        foreach pin $group {
            lassign $pin - - iterm tie
            if {$tie eq $kept_tie} continue
            set net [$iterm getNet]
            $iterm disconnect
            $iterm connect $kept_net
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr removed_ties
        }
        $kept_net setDoNotTouch 1
    }
}
puts "ties at the SRAM pins: $removed_ties removed, [dict size $tied_pins] groups of pins"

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
