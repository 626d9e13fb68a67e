# Planned clock arrivals before the tree is built
# The SRAM clock pins hang on an early branch of the core tree, so until that branch exists they are timed
# this much ahead of the registers.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    set sram_clock_pins [get_pins -of_objects $srams -filter "name == A_CLK || name == B_CLK"]
    set_clock_latency [expr {-$sram_clock_advance}] $sram_clock_pins
}
