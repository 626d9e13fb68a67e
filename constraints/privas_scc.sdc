# Privas-SCC timing constraints, both modes (SIGNOFF_MODE func or shift)

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $mode"
}

# Clocks
# The grade's core period comes from CORE_PERIOD (7.52 ns at 133 MHz, 6.66 ns at 150 MHz), which make and each
# level's sign-off configuration set. Scan shift runs at 25 MHz in both grades.
if {![info exists ::env(CORE_PERIOD)] || ![string is double -strict $::env(CORE_PERIOD)]} {
    error "CORE_PERIOD must give the core clock's period in ns"
}
set function_period $::env(CORE_PERIOD)
if {$mode eq "func"} {
    set core_period $function_period
} else {
    set core_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test control
# The functional mode runs with scan off, so scan_en, scan_mode and the chain inputs are held at 0 there.
# The shift mode holds scan_en and scan_mode at 1, which opens the clock gates and bypasses the reset synchronizers.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports {scan_in[*]}]
} else {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]

    # The tester holds both resets inactive while it shifts. In this mode the synchronizers are transparent, so a
    # live reset would reach the frame-memory port through the guard's gate as a port-to-port path of no use.
    set_case_analysis 1 [get_ports core_rst_n]
    set_case_analysis 1 [get_ports ring_rst_n]
}

# Drivers, loads and design rules
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Interfaces
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_sof pix_buffer}]
set pixel_outputs [get_ports pix_ready]
set memory_inputs [get_ports {fm_req_ready fm_rsp_valid fm_rsp_data[*]}]
set memory_outputs [get_ports {fm_req_valid fm_req_addr[*] fm_req_len[*] fm_rsp_ready}]
set stream_inputs [get_ports cs_ready]
set stream_outputs [get_ports {cs_valid cs_data[*] cs_first cs_last}]
set thru_inputs [get_ports {thru_in_valid thru_in_data[*]}]
set thru_outputs [get_ports {thru_out_valid thru_out_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data[*]}]

# Chain 7 holds the ring_clk registers, the other chains the core_clk registers
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_inputs [get_ports {scan_in[7]}]
set ring_scan_outputs [get_ports {scan_out[7]}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set reference [dict create core_clk [at_mean_arrival core_clk] ring_clk [at_mean_arrival ring_clk]]

# Functional budgets: inputs, outputs, clock, input delay, output delay
# The chains carry data only in scan shift, which gives every port 16 ns. While scan is off their inputs are held
# and their outputs gated to 0 by scan_en.
set interfaces [list \
    [list $pixel_inputs $pixel_outputs core_clk 3.0 3.0] \
    [list $memory_inputs $memory_outputs core_clk 4.1 3.8] \
    [list $stream_inputs $stream_outputs core_clk 3.0 3.0] \
    [list $thru_inputs $thru_outputs core_clk 3.4 3.4] \
    [list $ring_inputs $ring_outputs ring_clk 16.0 16.0] \
    [list $core_scan_inputs $core_scan_outputs core_clk {} {}] \
    [list $ring_scan_inputs $ring_scan_outputs ring_clk {} {}]]
foreach interface $interfaces {
    lassign $interface inputs outputs clock input_delay output_delay
    if {$mode eq "shift"} {
        set input_delay 16.0
        set output_delay 16.0
    }
    if {$input_delay ne ""} {
        set_input_delay {*}[dict get $reference $clock] -max $input_delay $inputs
        set_input_delay {*}[dict get $reference $clock] -min 0.0 $inputs
    }
    if {$output_delay ne ""} {
        set_output_delay {*}[dict get $reference $clock] -max $output_delay $outputs
        set_output_delay {*}[dict get $reference $clock] -min 0.0 $outputs
    }
}


# Clock domain crossings
# Configuration and status cross as held banks qualified by synchronized toggles. Bound every path between the two
# clocks to one core period so a bank settles before its toggle is seen, and skip hold, which has no meaning there.
set_max_delay $function_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $function_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Asynchronous resets
# Both resets assert asynchronously and are released through reset synchronizers. Each gets an input delay of zero
# on its own clock, so the synchronizers' first stages count as timed, and a bound of one core period from the port
# as for a crossing. Hold is skipped, since the synchronizers decide the release cycle.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_max_delay $function_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
