set shift [expr {$sdc_mode eq "shift"}]

# CLOCK
create_clock -name clk -period [expr {$shift ? 40.0 : 8.000}] [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The layout flow reads this file as mode flow, which leaves test_mode and scan_en free, so that repair
# also fixes hold on the shift paths. Every sign-off mode holds them by case analysis.
if {$shift} {
    # In scan shift test_mode opens the clock gates and bypasses the reset synchronizers.
    set_case_analysis 1 [get_ports test_mode]
    # In scan shift scan_en selects the scan input of every flop.
    set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode ne "flow"} {
    # Functional and BIST operation run with test_mode low.
    set_case_analysis 0 [get_ports test_mode]
    # Functional and BIST operation run with scan_en low.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT LOADS AND DRIVERS
set_load 0.020 [all_outputs]
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan shift runs at 40 ns, and every port then keeps a quarter of the period outside the die.

# WEST: EVENT INPUTS
set_input_delay {*}$outside -max [expr {$shift ? 10.0 : 3.9}] [get_ports {in*_valid in*_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {in*_valid in*_data*}]
set_output_delay {*}$outside -max [expr {$shift ? 10.0 : 3.5}] [get_ports in*_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in*_ready]

# EAST: LINKS
set_output_delay {*}$outside -max [expr {$shift ? 10.0 : 3.5}] [get_ports {link*_valid link*_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {link*_valid link*_data*}]
set_input_delay {*}$outside -max [expr {$shift ? 10.0 : 3.9}] [get_ports link*_ready]
set_input_delay {*}$outside -min 0.0 [get_ports link*_ready]

# NORTH: AHB-LITE SLAVE
# The master sits across the die, so the bus keeps more of the cycle outside.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$outside -max [expr {$shift ? 10.0 : 4.7}] $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max [expr {$shift ? 10.0 : 4.3}] $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# NORTH: WAFER TIME MARK
set_input_delay {*}$outside -max [expr {$shift ? 10.0 : 3.9}] [get_ports time_sync]
set_input_delay {*}$outside -min 0.0 [get_ports time_sync]

# SOUTH: BIST
set_input_delay {*}$outside -max [expr {$shift ? 10.0 : 3.9}] [get_ports bist_start]
set_input_delay {*}$outside -min 0.0 [get_ports bist_start]
set_output_delay {*}$outside -max [expr {$shift ? 10.0 : 3.5}] [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail}]

# SOUTH: TEST
set_input_delay {*}$outside -max [expr {$shift ? 10.0 : 3.9}] [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max [expr {$shift ? 10.0 : 3.5}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# RESET
if {$shift} {
    # In shift the synchronizers are bypassed, and the tester drives every reset pin through rst_n in
    # step with the scan clock, so rst_n is timed like the other test pins.
    set_input_delay {*}$outside -max 10.0 [get_ports rst_n]
    set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
} else {
    # rst_n is asynchronous and reaches only the first stage of the synchronizer, which samples it at
    # every edge. The bound keeps its wire to the synchronizer within half a cycle.
    set_max_delay -ignore_clock_latency 4.0 -from [get_ports rst_n]
    if {$sdc_mode eq "flow"} {
        # The layout flow keeps the hold checks from rst_n, so that repair also mends the paths that scan
        # shift times through the synchronizers' bypass. It gives rst_n no late arrival, because with
        # test_mode free the bound would then also hold every reset pin behind the bypass.
        set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
    } else {
        # The zero input delay gives the timer an arrival at the first stage. The synchronizer re-times
        # both edges, so the hold check is dropped.
        set_input_delay {*}$outside 0.0 [get_ports rst_n]
        set_false_path -hold -from [get_ports rst_n]
    }
}
