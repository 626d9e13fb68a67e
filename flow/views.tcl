# Design views shared by the layout stages

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Options of the router's own, from the tool folder
# The tree builder's bound on skew has no option among OpenROAD's own, so without the hook the tree is unbounded.
set hold_repair_options {}
proc clock_tree_skew_options {skew} {
    return {}
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

proc read_corners {} {
    global corner_libs
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# Wire values of the kit's flow platform, at run time
proc read_wire_values {} {
    source $::platform/setRC.tcl
}

# Extracted wires at each corner, passed to the timer through SPEF files named after $base
proc read_extracted_wires {base} {
    global cut_resistances corner_capacitance_scale extraction_rules
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cut_resistances {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $base.spef
    set channel [open $base.spef]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\*C_UNIT ([0-9.eE+-]+) (\S+)$} $text line value unit]} {
        error "$base.spef has no capacitance unit"
    }
    dict for {corner scale} $corner_capacitance_scale {
        set scaled [string map [list $line "*C_UNIT [expr {$value * $scale}] $unit"] $text]
        set channel [open $base.$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $base.$corner.spef
    }
    file delete $base.spef
}

proc open_stage {name} {
    global build
    read_corners
    read_db $build/$name.odb
    read_wire_values
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    write_verilog $build/$name.v
}

# Constraints that name nothing, or leave an endpoint unconstrained, stop the flow
proc read_constraints {} {
    global sdc
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    if {[regexp -line {^(\[WARNING|\[ERROR|Warning|Error).*$} $messages found]} {
        error "constraints: $found"
    }
    with_output_to_variable messages { check_setup -verbose }
    puts -nonewline $messages
    set unchecked [spare_free_findings $messages]
    if {[llength $unchecked]} {
        error "constraints leave paths unchecked: [lindex $unchecked 0]"
    }
}

# Spare cells, by the one query that the stitch and the checks share
proc is_spare {inst} {
    global spare_pattern
    string match $spare_pattern [$inst getName]
}

# Lines of a check_setup report, without the pins of spare cells, whose flops have no clock by design. A heading
# whose every pin is a spare's goes too.
proc spare_free_findings {messages} {
    global spare_pattern
    set findings {}
    set heading ""
    set pins {}
    foreach line [concat [split [string trim $messages] \n] [list ""]] {
        if {[string match "  *" $line] || [string match "\t*" $line]} {
            if {![string match $spare_pattern [string trim $line]]} {
                lappend pins [string trim $line]
            }
            continue
        }
        if {$heading ne "" && [llength $pins]} {
            lappend findings "$heading [lindex $pins 0]"
        }
        set heading [string trim $line]
        set pins {}
        if {$heading ne "" && ![regexp {^(Warning|Error)?.*(register|endpoint|pin|clock)} $heading]} {
            lappend findings $heading
            set heading ""
        }
    }
    return $findings
}

# Nets of a port and of a cell's output, made where there is none yet
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes the cells left driving a net that nothing reads any more, such as a tie cell and its buffers
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        if {![$driver isOutputSignal]} break
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue
        }]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net [lindex $inputs 0]
        if {$net eq ""} break
    }
}
