# Scan flops: every register becomes its scan twin before the power grid is built

source [file join [file dirname [info script]] views.tcl]
open_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# The twin has two pins more, so the register is built anew under its own name and wired pin by pin.
# Until the chains are stitched after global placement, SCE takes scan_en and SCD the register's own Q.
proc swap_register {inst twin scan_enable} {
    set block [$inst getBlock]
    set name [$inst getName]
    set region [$inst getRegion]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    if {$region ne "NULL"} {
        $region addInst $scan
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [output_net $scan Q]
}

set registers {}
set unknown {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_twins $name]} {
        lappend registers $inst [$db findMaster [dict get $scan_twins $name]]
    } elseif {[regexp {^sg13g2_(df|dl[hl])} $name]} {
        lappend unknown "[$inst getName] ($name)"
    }
}
if {[llength $unknown]} {
    error "registers without a scan twin: [join [lrange $unknown 0 9] {, }]"
}
set scan_enable [port_net scan_en]
foreach {inst twin} $registers {
    swap_register $inst $twin $scan_enable
}
puts "scan flops: [expr {[llength $registers] / 2}] registers swapped"

# Test enables of the clock gates
# Synthesis ties low the test enable of every gate that it adds. These join scan_en, which opens them while the
# chains shift and leaves them to their enables whenever scan_en is 0, the state in which the netlist is compared
# with the RTL. The gates that the RTL places keep scan_mode.
set gate_masters [lmap cell [get_lib_cells -filter "is_clock_gate == 1" */*] { get_name $cell }]
set scan_mode_net [port_net scan_mode]
set joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $gate_masters} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_mode_net} continue
    set source $net
    while {$source ne "NULL"} {
        set driver [$source getFirstOutput]
        if {$driver eq "NULL"} {
            error "the test enable of [$inst getName] has no driver"
        }
        set master [[$driver getInst] getMaster]
        if {[regexp {^sg13g2_tie} [$master getName]]} break
        if {![regexp {^sg13g2_buf_} [$master getName]]} {
            error "the test enable of [$inst getName] is driven by [$master getName], not tied"
        }
        set source [[[$driver getInst] findITerm A] getNet]
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$net ne "NULL"} {
        remove_dead_drivers $net
    }
    incr joined
}
puts "clock gates: $joined test enables joined to scan_en"

save_stage scan_swap
