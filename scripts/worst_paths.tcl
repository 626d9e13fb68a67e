# Worst paths of one mode and corner from sign-off's report, one line each: sign-off's slack, start and end, units,
# and the logic depth and share of wire delay of the same path timed again on sign-off's parasitics

source [file join [file dirname [info script]] .. flow settings.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set kind $::env(KIND)
set count $::env(COUNT)
set report_file $::env(REPORT)
set signoff_dir $::env(SIGNOFF_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
    read_lef $lef
}
set role [expr {[string match slow* $corner] ? "slow" : [string match fast* $corner] ? "fast" : "typ"}]
if {$role eq "typ"} {
    error "only the slow and fast corners are reported"
}
foreach lib $corner_libs($role) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $signoff_dir/parasitics/$corner.spef
# Sign-off writes its effective constraints in fF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $signoff_dir/timing/$mode/$corner/effective.sdc
set_propagated_clock [all_clocks]

proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+|gen_engine\[[0-9]\])} $name -> unit]} {
        return $unit
    }
    return top
}

proc object_of {name} {
    set found [get_cells -quiet $name]
    if {[llength $found] == 0} {
        set found [get_ports -quiet $name]
    }
    if {[llength $found] == 0} {
        set found [get_pins -quiet $name]
    }
    if {[llength $found] == 0} {
        error "$name is neither a cell, a port nor a pin"
    }
    return $found
}

# Paths of sign-off's report, recovery and removal checks left out
set channel [open $report_file]
set text [read $channel]
close $channel
set paths {}
foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    if {![regexp {^(\S+)} $block -> start] || ![regexp {Endpoint: (\S+)\s+\(([^)]*)\)} $block -> finish check] ||
        ![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
        error "unparsed path in $report_file: [string range $block 0 200]"
    }
    if {[regexp {recovery|removal} $check]} continue
    lappend paths [list $slack $start $finish]
}
set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]
if {[llength $paths] == 0} {
    error "no $kind path in $report_file"
}

set delay [expr {$kind eq "setup" ? "max" : "min"}]
puts [format "%-6s %-5s %-16s %8s %8s %5s %5s  %s" mode kind corner slack again depth wire start->end]
foreach path $paths {
    lassign $path slack start finish
    set ends [find_timing_paths -path_delay $delay -from [object_of $start] -to [object_of $finish] -group_path_count 1]
    if {[llength $ends] == 0} {
        error "no path from $start to $finish when timed again"
    }
    set end [lindex $ends 0]
    set wire 0.0
    set cells 0.0
    set depth 0
    set previous ""
    set previous_time 0.0
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$time - $previous_time}]
            if {[get_property $previous direction] eq "output" && [get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
            } elseif {[get_property $pin direction] eq "output"} {
                set cells [expr {$cells + $step}]
                incr depth
            }
        }
        set previous $pin
        set previous_time $time
    }
    set total [expr {$wire + $cells}]
    puts [format "%-6s %-5s %-16s %8.3f %8.3f %5d %4.0f%%  %s (%s) -> %s (%s)" $mode $kind [lindex [split $corner _] 0] \
        $slack [get_property $end slack] $depth [expr {$total > 0 ? 100.0 * $wire / $total : 0}] \
        $start [unit_of $start] $finish [unit_of $finish]]
}
