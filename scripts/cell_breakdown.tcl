# Placed cells by kind, and hold delay cells by the path they pad

source [file join [file dirname [info script]] .. flow settings.tcl]
set report [open $::env(REPORT_FILE) w]
proc say {text} {
    puts $::report $text
    puts $text
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Kinds, by master and by the name that each stage gives its cells
# Synthesis names its cells after the RTL or with a leading underscore; the layout stages use fixed prefixes.
proc is_register {master} {
    regexp {^sg13g2_(s?df|dl)} [$master getName]
}

proc kind_of {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} { return sram }
    if {[string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell]} { return filler }
    if {$cell eq "sg13g2_antennanp"} { return diode }
    if {[string match sg13g2_tie* $cell]} { return tie }
    if {[string match sg13g2_*lgcp* $cell]} { return clock_gate }
    if {[regexp {^(clkbuf|clkload|sram_clock|clock_delay)} $name]} { return clock_buffer }
    if {[string match hold* $name]} { return hold_cell }
    if {[regexp {^(input|output)[0-9]} $name]} { return port_buffer }
    if {[regexp {^(rebuffer|split|fanout|max_cap|max_length|wire|remap|load_slew)} $name]} { return repair_cell }
    if {[is_register $master]} { return register }
    return logic
}

array set kinds {}
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    if {![info exists kinds($kind)]} {
        set kinds($kind) 0
    }
    incr kinds($kind)
}
set placed 0
say [format "%-14s %8s" kind cells]
foreach kind {logic register clock_buffer clock_gate repair_cell hold_cell port_buffer tie diode} {
    set count [expr {[info exists kinds($kind)] ? $kinds($kind) : 0}]
    incr placed $count
    say [format "%-14s %8d" $kind $count]
}
say [format "%-14s %8d" placed $placed]
foreach kind {sram filler} {
    set count [expr {[info exists kinds($kind)] ? $kinds($kind) : 0}]
    say [format "%-14s %8d (not counted)" $kind $count]
}

# Hold cells by path class
# Each chain of hold cells is followed forward to the pins it feeds and back to the pin that drives it. A chain
# ends at a scan input (a chain hop, shift mode), an SRAM pin, an output port or a register's data pin; it starts
# at an input port or a register. A chain that feeds several kinds of pin takes the first in that order.
proc is_hold {inst} {
    string match hold* [$inst getName]
}

proc chain_sinks {net} {
    set ::chain_cells 1
    set sinks {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[lsearch -exact $seen $net] >= 0} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_hold $inst]} {
                incr ::chain_cells
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend sinks [list pin $iterm]
            }
        }
    }
    return $sinks
}

proc chain_source {inst} {
    while {1} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} { return none }
        foreach bterm [$input getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return port }
        }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} { return none }
        if {![is_hold $driver]} {
            if {[regexp {^input[0-9]} [$driver getName]]} { return port }
            return [kind_of $driver]
        }
        set inst $driver
    }
}

# Heads of chains: hold cells whose input no hold cell drives
array set classes {}
array set class_cells {}
set chains 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set head 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [is_hold [$driver getInst]]} {
                set head 0
            }
        }
    }
    if {!$head} continue
    incr chains
    set cells 0
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set sinks [chain_sinks [$iterm getNet]]
        }
    }
    set class ""
    foreach wanted {scan sram port data other} {
        foreach sink $sinks {
            lassign $sink type object
            if {$type eq "port"} {
                set found port
            } else {
                set pin [[$object getMTerm] getName]
                set sink_inst [$object getInst]
                if {[[$sink_inst getMaster] isBlock]} {
                    set found sram
                } elseif {$pin in {SCD SCE}} {
                    set found scan
                } elseif {[is_register [$sink_inst getMaster]]} {
                    set found data
                } else {
                    set found other
                }
            }
            if {$found eq $wanted} {
                set class $wanted
                break
            }
        }
        if {$class ne ""} break
    }
    if {$class eq ""} {
        set class unread
    }
    set source [chain_source $inst]
    if {$source eq "port" && $class eq "data"} {
        set class port
    }
    set key "$class from $source"
    if {![info exists classes($key)]} {
        set classes($key) 0
        set class_cells($key) 0
    }
    incr classes($key)
    incr class_cells($key) $::chain_cells
}

say ""
say "hold chains $chains, hold cells [expr {[info exists kinds(hold_cell)] ? $kinds(hold_cell) : 0}]"
say [format "%-34s %8s %8s" "path class (end from start)" chains cells]
foreach key [lsort [array names classes]] {
    say [format "%-34s %8d %8d" $key $classes($key) $class_cells($key)]
}
close $report

# Cells by unit
# Synthesis keeps the RTL's names on registers and on many gates. A gate without one counts for the unit of the
# first named cell that it feeds, searched forward through at most 12 nets.
proc unit_of_name {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^gen_engine\[} $name]} {
        return engines
    }
    if {[regexp {^u_([a-z_]+?)(_reset)?[.\[]} $name -> unit reset]} {
        return [expr {$reset ne "" ? "reset" : $unit}]
    }
    return ""
}

proc unit_of_inst {inst} {
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
        return $unit
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen {}
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set unit [unit_of_name [[$iterm getInst] getName]]
                if {$unit ne ""} {
                    return $unit
                }
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
            if {[llength [$net getBTerms]]} {
                return ports
            }
        }
        set nets $next
    }
    return other
}

array set units {}
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    if {$kind in {sram filler}} continue
    set unit [unit_of_inst $inst]
    if {![info exists units($unit)]} {
        set units($unit) 0
    }
    incr units($unit)
}
set report [open $::env(REPORT_FILE) a]
say ""
say [format "%-14s %8s" unit cells]
foreach unit [lsort [array names units]] {
    say [format "%-14s %8d" $unit $units($unit)]
}
close $report

# Full bins
# Placed cells in 20 um bins from the die's corner, as in the density picture. The cells of bins at 90% or more
# are listed by unit and kind.
set report [open $::env(REPORT_FILE) a]
set bin_size [expr {[info exists ::env(BIN_UM)] ? $::env(BIN_UM) : 20}]
set full_share 0.9
set step [ord::microns_to_dbu $bin_size]
set die [$block getDieArea]
array set bin_area {}
array set bin_cells {}
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    if {$kind in {sram filler}} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $step}]} {$x * $step < [$box xMax]} {incr x} {
        for {set y [expr {[$box yMin] / $step}]} {$y * $step < [$box yMax]} {incr y} {
            set overlap_x [expr {min([$box xMax], ($x + 1) * $step) - max([$box xMin], $x * $step)}]
            set overlap_y [expr {min([$box yMax], ($y + 1) * $step) - max([$box yMin], $y * $step)}]
            set key $x,$y
            if {![info exists bin_area($key)]} {
                set bin_area($key) 0.0
            }
            set bin_area($key) [expr {$bin_area($key) + double($overlap_x) * $overlap_y}]
            lappend bin_cells($key) $inst
        }
    }
}
array set full_units {}
set full_bins {}
foreach key [array names bin_area] {
    if {$bin_area($key) / (double($step) * $step) < $full_share} continue
    lappend full_bins $key
    foreach inst $bin_cells($key) {
        set group "[unit_of_inst $inst] [kind_of $inst]"
        if {![info exists full_units($group)]} {
            set full_units($group) 0
        }
        incr full_units($group)
    }
}
say ""
say "bins of $bin_size um at [expr {round($full_share * 100)}]% or more: [llength $full_bins]"
set listed [lsort -integer -decreasing -index 1 [lmap group [array names full_units] { list $group $full_units($group) }]]
set total 0
foreach entry $listed {
    incr total [lindex $entry 1]
}
say [format "%-34s %8s %8s" "unit and kind" cells share]
foreach entry [lrange $listed 0 19] {
    lassign $entry group count
    say [format "%-34s %8d %7.1f%%" $group $count [expr {100.0 * $count / max($total, 1)}]]
}
if {[info exists ::env(BIN_LIST)]} {
    set channel [open $::env(BIN_LIST) w]
    foreach key [lsort $full_bins] {
        lassign [split $key ,] x y
        puts $channel [format "%.1f %.1f %.3f" [expr {$x * $bin_size}] [expr {$y * $bin_size}] [expr {$bin_area($key) / (double($step) * $step)}]]
    }
    close $channel
}
close $report
