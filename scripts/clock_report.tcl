# Skew and insertion delay of the clock trees and the SRAM branch's advance, at both corners

# Settings of the layout, the DEF to read and the report to write come from the environment
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
set report [open $::env(REPORT_FILE) w]
proc say {text} {
    puts $::report $text
    puts $text
}
set failures {}
proc fail {text} {
    lappend ::failures $text
    say "FAIL $text"
}

# Views, the layout and its extracted wires
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
    read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A placed layout without wires is timed on placement estimates, and the report says so.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file rootname $::env(REPORT_FILE)].spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    file delete $spef
    say "wires: extracted from [file tail $::env(DEF_FILE)]"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    say "wires: placement estimates, since [file tail $::env(DEF_FILE)] is not routed"
}

# Tree structure
# Every clock net stays within the kit's fanout limit of 8, and no register hangs on a clock port.
set fanout_limit 8
set clock_nets 0
set widest 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    set loads [expr {[llength [$net getITerms]] - 1}]
    set widest [expr {max($widest, $loads)}]
}
say "clock nets: $clock_nets, largest fanout $widest"
if {$clock_nets == 0} {
    fail "the layout has no clock tree"
} elseif {$widest > $fanout_limit} {
    fail "a clock net drives $widest pins, over the limit of $fanout_limit"
}
foreach clock {core_clk ring_clk} {
    set port_loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
    if {$port_loads > 2} {
        fail "the $clock port drives $port_loads pins directly"
    }
}

# Clock arrivals at a pin in ns, midway between early and late, for the rising edge: {clock {corner time}}
proc arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set bounds {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
            set time [expr {[$path arrival] * 1e9}]
            set key [list $clock $corner $side]
            if {[dict exists $bounds $key]} {
                set time [expr {$side eq "min" ? min($time, [dict get $bounds $key]) : max($time, [dict get $bounds $key])}]
            }
            dict set bounds $key $time
        }
        $paths finish
    }
    set found {}
    dict for {key time} $bounds {
        lassign $key clock corner side
        if {$side ne "min" || ![dict exists $bounds [list $clock $corner max]]} continue
        dict set found $clock $corner [expr {($time + [dict get $bounds [list $clock $corner max]]) / 2}]
    }
    return $found
}
proc arrival {pin clock corner} {
    set found [arrivals $pin]
    if {![dict exists $found $clock $corner]} {
        return ""
    }
    dict get $found $clock $corner
}

# Registers of each clock, without clock gates and macros
set macro_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $macro_masters} {
        lappend macro_masters $master
    }
}
set macros {}
foreach master $macro_masters {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        lappend macros [get_full_name $cell]
    }
}
proc registers {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] in $::macros || [string match *gcp* [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Skew and insertion delay at the registers
# Every register must lie within 2% of its period of the clock's mean arrival, at each corner.
set skew_share 0.02
sta::worst_slack_cmd max
set sram_pins [get_pins -of_objects [get_cells $macros] -filter "name =~ *_CLK && name !~ *BIST*"]
say ""
say [format "%-8s %-6s %9s %9s %9s %9s %9s %9s" clock corner registers "min (ns)" "mean" "max" "spread" "worst off"]
foreach corner {slow fast} {
    foreach clock {core_clk ring_clk} {
        set times {}
        foreach pin [registers $clock] {
            set time [arrival $pin $clock $corner]
            if {$time eq ""} continue
            lappend times $time
        }
        if {[llength $times] == 0} {
            fail "$clock reaches no register at the $corner corner"
            continue
        }
        set average [mean $times]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        set off [expr {max($latest - $average, $average - $earliest)}]
        set mean_arrival($clock,$corner) $average
        say [format "%-8s %-6s %9d %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $times] \
            $earliest $average $latest [expr {$latest - $earliest}] $off]
        set period [get_property [get_clocks $clock] period]
        if {$off > $skew_share * $period} {
            fail [format "%s at the %s corner: a register lies %.3f ns off the mean, over %.3f ns" \
                $clock $corner $off [expr {$skew_share * $period}]]
        }
    }
}

# SRAM clock pins against the registers' mean
# The early branch must put them ahead of the registers at every corner, and by the planned advance, within
# the tolerance of the tree stage, at the slow corner.
set advance_tolerance 0.15
say ""
say [format "%-44s %10s %10s %10s %10s" "SRAM clock pin" "slow (ns)" "advance" "fast (ns)" "advance"]
if {[llength $sram_pins] == 0} {
    fail "no SRAM clock pin found"
}
array set advances {slow {} fast {}}
foreach pin $sram_pins {
    set line [format "%-44s" [get_full_name $pin]]
    foreach corner {slow fast} {
        set time [arrival $pin core_clk $corner]
        if {$time eq "" || ![info exists mean_arrival(core_clk,$corner)]} {
            fail "[get_full_name $pin] has no core_clk arrival at the $corner corner"
            append line [format " %10s %10s" - -]
            continue
        }
        set advance [expr {$mean_arrival(core_clk,$corner) - $time}]
        lappend advances($corner) $advance
        append line [format " %10.3f %10.3f" $time $advance]
        if {$advance <= 0} {
            fail [format "%s is not ahead of the registers at the %s corner" [get_full_name $pin] $corner]
        }
    }
    say $line
}
foreach corner {slow fast} {
    if {[llength $advances($corner)] > 0} {
        say [format "mean SRAM advance at the %s corner: %.3f ns" $corner [mean $advances($corner)]]
    }
}
if {[llength $advances(slow)] > 0} {
    set advance [mean $advances(slow)]
    if {abs($advance - $sram_clock_advance) > $advance_tolerance} {
        fail [format "the SRAM advance at the slow corner is %.3f ns, planned %.2f +- %.2f ns" \
            $advance $sram_clock_advance $advance_tolerance]
    }
}

# A failed check ends the run with exit code 1
say ""
if {[llength $failures] > 0} {
    say "clock report: FAIL ([llength $failures])"
    close $report
    exit 1
}
say "clock report: PASS"
close $report
