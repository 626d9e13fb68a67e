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

save_stage scan_swap
