# Laager-SLD in scan shift (test_mode 1), scan_en left free so that both
# shift and capture paths are timed

# Core clock, the only clock in this mode
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test mode on: the clock muxes put every register on core_clk, the clock
# gates are open and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Every port, a quarter of the period each way, from the clock at the pins.
# The scan inputs on pix_d0[7:0] and pix_d1[7:0] and the scan outputs on
# res_d0[15:0] are among them.
set_input_delay -clock core_clk -max 10.0 [all_inputs -no_clocks]
set_input_delay -clock core_clk -min 0.0 [all_inputs -no_clocks]
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
