# Timing of a routed layout on a given set of Liberty files, with sign-off's parasitics and effective constraints
# of one mode and corner: worst and total slack, the worst endpoints and the cells of the worst paths.
# Reads DEF_FILE, LIBERTY_FILES, SPEF, SDC and writes OUTPUT, and PATHS.setup.json and PATHS.hold.json.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
    read_lef $lef
}
if {[llength $::env(LIBERTY_FILES)] == 0} {
    error "no Liberty files given"
}
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# Sign-off writes its effective constraints in fF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set output [open $::env(OUTPUT) w]
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    puts $output [format "summary %s %.4f %.4f" $check [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

# Worst endpoints
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 300 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set pin [get_full_name [$path pin]]
        puts $output [format "endpoint %s %s %.4f" $check $pin [sta::time_sta_ui [$path slack]]]
    }
}

# The ten worst paths of each kind in full, for the cells along them
foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format json > $::env(PATHS).$check.json
}
close $output
