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
    # In scan shift test_mode opens the clock gates and bypasses the reset synchronizer.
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
# Timing views are written with port_drivers 0, because the view would otherwise fold the slow
# library's buffer into every arc of every corner.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SPINE STREAMS
set_input_delay {*}$outside -max 2.6 [get_ports {in*_valid in*_data* in*_late}]
set_input_delay {*}$outside -min 0.0 [get_ports {in*_valid in*_data* in*_late}]
set_output_delay {*}$outside -max 3.0 [get_ports in*_credit]
set_output_delay {*}$outside -min 0.0 [get_ports in*_credit]

# TIME BASE
set_input_delay {*}$outside -max 2.6 [get_ports time_next*]
set_input_delay {*}$outside -min 0.0 [get_ports time_next*]

# CONFIGURATION PORT
set_input_delay {*}$outside -max 2.6 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_wmask*}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_wmask*}]
set_output_delay {*}$outside -max 3.0 [get_ports {cfg_ack cfg_rdata* idle}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ack cfg_rdata* idle}]

# BIST COMMANDS
set_input_delay {*}$outside -max 2.6 [get_ports {bist_en bist_men bist_wen bist_ren bist_addr* bist_pattern* bist_clear}]
set_input_delay {*}$outside -min 0.0 [get_ports {bist_en bist_men bist_wen bist_ren bist_addr* bist_pattern* bist_clear}]
set_output_delay {*}$outside -max 3.0 [get_ports bist_fail*]
set_output_delay {*}$outside -min 0.0 [get_ports bist_fail*]

# TEST
# In shift the chains run straight to the top's scan pins, which keep 10 ns outside the die, and about
# 2 ns of wire lie between those pins and the partition.
set_input_delay {*}$outside -max 2.6 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max [expr {$shift ? 12.0 : 2.6}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$shift ? 12.0 : 3.0}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# OUTBOUND LINK
set_output_delay {*}$outside -max 3.7 [get_ports {link_valid link_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {link_valid link_data*}]
set_input_delay {*}$outside -max 4.1 [get_ports link_ready]
set_input_delay {*}$outside -min 0.0 [get_ports link_ready]

# RESET
# rst_n comes from the top's synchronizer register and is re-timed here, so it is timed as an ordinary
# input. In shift the top bypasses its synchronizer and rst_n follows the top's pin.
set_input_delay {*}$outside -max [expr {$shift ? 12.0 : 2.6}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
