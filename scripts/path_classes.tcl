# Worst setup path of each path class at the slow corner and worst hold end at the fast corner, with logic depth
# and wire share, on a placed or routed DEF

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
set report [open $::env(REPORT_FILE) w]
proc say {text} {
    puts $::report $text
    puts $text
}

# Views and the layout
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

# Before the tree the clocks are ideal, after it propagated. A routed layout is timed on extracted wires.
set block [ord::get_db_block]
set clock_tree_built 0
set routed 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set clock_tree_built 1
        break
    }
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $clock_tree_built
read_sdc $sdc
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    set spef [file rootname $::env(REPORT_FILE)].spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    file delete $spef
    set wires "extracted"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires "placement estimates"
}
say "[file tail $::env(DEF_FILE)], core_clk [get_property [get_clocks core_clk] period] ns,\
    [expr {$clock_tree_built ? "propagated" : "ideal"}] clocks, wires from $wires"

# Classes by start and end, the first that matches
set macro_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_cells [string map {\\ ""} [$inst getName]]
    }
}
proc class_of {start finish} {
    set start [string map {\\ ""} $start]
    set finish [string map {\\ ""} $finish]
    set start_cell [regsub {/[^/]+$} $start ""]
    if {$start_cell in $::macro_cells} {
        return "SRAM read to capture"
    }
    foreach prefix {fm pix cs thru ring scan} {
        if {[string match ${prefix}_* $start] || [string match ${prefix}_* $finish]} {
            return "port ${prefix}_"
        }
    }
    if {[string match */RESET_B $finish]} {
        return "reset recovery and removal"
    }
    if {[string match */SCD $finish]} {
        return "scan data"
    }
    if {[regsub {/[^/]+$} $finish ""] in $::macro_cells} {
        return "SRAM write and address"
    }
    if {[string match {gen_engine*.u_engine.hit*} $finish]} {
        return "engine compare to hit"
    }
    if {[string match {u_tokenizer.last_engine*} $finish]} {
        return "choice loop"
    }
    if {[string match {u_tokenizer.palette*} $finish]} {
        return "palette term"
    }
    if {[string match {u_emitter.a_extra*} $finish] || [string match {u_emitter.a_class*} $finish]} {
        return "emitter extra bits"
    }
    if {[string match {u_builder.*length*} $finish]} {
        return "builder code length"
    }
    if {[regexp {^(u_[a-z_]+)} $finish -> unit]} {
        return "other, ending in $unit"
    }
    return "other"
}

# Depth in cells and the share of wire delay along a path
proc path_shape {end} {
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
    list $depth [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
}

proc pin_name {pin} {
    if {[catch {get_full_name $pin} name]} {
        return [get_name $pin]
    }
    return $name
}

# Worst end of each class, from the worst path to every endpoint
proc classes {delay corner count} {
    set found {}
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack]
    if {[llength $ends] == 0} {
        error "no $delay path at the $corner corner"
    }
    foreach end $ends {
        set start [pin_name [get_property $end startpoint]]
        set finish [pin_name [get_property $end endpoint]]
        set class [class_of $start $finish]
        if {[dict exists $found $class]} continue
        lassign [path_shape $end] depth wire
        dict set found $class [list [get_property $end slack] $depth $wire $start $finish]
    }
    return [list [llength $ends] $found]
}

set count 100000
foreach {kind delay corner} {setup max slow hold min fast} {
    lassign [classes $delay $corner $count] ends found
    say ""
    say "$kind at the $corner corner, worst path of each class over $ends endpoints"
    say [format "%-28s %8s %5s %5s  %s" class slack depth wire "start -> end"]
    foreach item [lsort -real -index {1 0} [lmap {class values} $found { list $class $values }]] {
        lassign $item class values
        lassign $values slack depth wire start finish
        say [format "%-28s %8.3f %5d %4.0f%%  %s -> %s" $class $slack $depth $wire $start $finish]
    }
}
close $report
