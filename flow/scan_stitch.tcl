# Scan chains stitched by location: scan_in[i] through its registers to scan_out[i]

source [file join [file dirname [info script]] views.tcl]
open_stage spare_cells

set block [ord::get_db_block]

# The clock port that reaches a register, through buffers, inverters and clock gates
proc clock_source {inst} {
    set pin [$inst findITerm CLK]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "[$inst getName] has no clock"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "the clock of [$inst getName] has no driver"
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
            set pin [$gate findITerm A]
        } elseif {[regexp {^sg13g2_buf_} $master]} {
            set pin [$gate findITerm A]
        } elseif {[regexp {gcp_} $master]} {
            set pin [$gate findITerm CLK]
        } else {
            error "the clock of [$inst getName] passes $master [$gate getName]"
        }
    }
    error "the clock of [$inst getName] is too deep to trace"
}

# Registers by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]] || [is_spare $inst]} continue
    lassign [clock_source $inst] clock inverted
    if {$inverted} {
        error "[$inst getName] takes the falling edge of $clock, which needs a chain of its own"
    }
    dict lappend domains $clock $inst
}
puts "scan registers: [join [lmap {clock insts} $domains { list $clock [llength $insts] }] {, }]"
if {[lsort [dict keys $domains]] ne {core_clk ring_clk}} {
    error "scan expects the clocks core_clk and ring_clk, found [dict keys $domains]"
}

# Chains
# ring_clk registers form their own chain. The core_clk registers are cut into equal vertical slices from west to
# east, one chain each, and every slice is walked in bands of rows, back and forth.
proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y $inst
}
proc serpentine {insts band} {
    set placed [lsort -integer -index 1 [lmap inst $insts { location $inst }]]
    set order {}
    set row {}
    set row_top [expr {[lindex $placed 0 1] + $band}]
    set forward 1
    foreach item $placed {
        if {[lindex $item 1] >= $row_top} {
            lappend order {*}[lsort -integer -index 0 [expr {$forward ? "-increasing" : "-decreasing"}] $row]
            set row {}
            set forward [expr {!$forward}]
            set row_top [expr {[lindex $item 1] + $band}]
        }
        lappend row $item
    }
    lappend order {*}[lsort -integer -index 0 [expr {$forward ? "-increasing" : "-decreasing"}] $row]
    lmap item $order { lindex $item 2 }
}

set band [ord::microns_to_dbu $scan_band]
set chains {}
set core_registers [lsort -integer -index 0 [lmap inst [dict get $domains core_clk] { location $inst }]]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_registers]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set slice [lmap item [lrange $core_registers $first $last] { lindex $item 2 }]
    dict set chains $chain [serpentine $slice $band]
}
dict set chains $ring_chain [serpentine [dict get $domains ring_clk] $band]

# No chain ends on the first stage of a synchronizer, whose output the shift would otherwise sample. The last
# register that is no such stage moves to the end of its chain.
dict for {chain insts} $chains {
    set index [expr {[llength $insts] - 1}]
    while {$index >= 0 && [regexp {sync_stage1|\Wf1\W} [[lindex $insts $index] getName]]} {
        incr index -1
    }
    if {$index < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    set last [lindex $insts $index]
    set insts [lreplace $insts $index $index]
    lappend insts $last
    dict set chains $chain $insts
}

# Wiring
# Each chain leaves through an AND gate on scan_en, so the scan outputs stay at 0 while scan is off.
set scan_enable [port_net scan_en]
set gate_master [[ord::get_db] findMaster $scan_out_gate]
dict for {chain insts} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $insts {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    lassign [[lindex $insts end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_dead_drivers $old
    }
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gated
    $scan_out connect $gated
    puts "chain $chain: [llength $insts] registers, [[lindex $insts 0] getName] to [[lindex $insts end] getName]"
}

# Supplies of the new gates
global_connect

save_stage scan_stitch
