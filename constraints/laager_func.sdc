# Laager-SLD in function (test_mode 0)

# Core clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Pixel clock from the sensor
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.3 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# The pixel clock leaves again on res_clk, so the receiver samples the
# results with the clock that launched them
create_generated_clock -name res_clk -source [get_ports pix_clk] -divide_by 1 [get_ports res_clk]
set_clock_uncertainty -setup 0.3 [get_clocks res_clk]
set_clock_uncertainty -hold 0.05 [get_clocks res_clk]

# Register ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Test mode off: both clock muxes pass the functional clock and the reset
# synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]

# Scan enable is low in function
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Port delays count from the clock at the chip's pins, which is what the
# board sees, so they take the plain clock and no reference pin

# Pixel port
set pixel_inputs [get_ports {pix_d0[*] pix_d1[*] pix_fval pix_lval pix_sstart}]
set_input_delay -clock pix_clk -max 4.5 $pixel_inputs
set_input_delay -clock pix_clk -min 0.0 $pixel_inputs

# Result port
set result_outputs [get_ports {res_d0[*] res_d1[*] res_valid}]
set_output_delay -clock res_clk -max 5.0 $result_outputs
set_output_delay -clock res_clk -min 0.0 $result_outputs

# res_ready is asynchronous and goes through a two-stage synchronizer on
# pix_clk. The input delay only ties it to that clock, the maximum delay
# bounds its wire to the first stage.
set_input_delay 0.0 -clock pix_clk [get_ports res_ready]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports res_ready]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports res_ready]

# Register ring
set_input_delay -clock ring_clk -max 22.0 [get_ports ring_in]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 22.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# Reset
set_input_delay -clock core_clk -max 3.5 [get_ports rst_n]
set_input_delay -clock core_clk -min 0.0 [get_ports rst_n]

# Crossings between core_clk and pix_clk go through the pixel FIFO, the
# result FIFO and the reset synchronizers; one core period bounds the skew
# between the bits of a Gray pointer
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
# Asynchronous, no hold relation
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
# Same bound in the other direction
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
# Asynchronous, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

# Crossings between core_clk and ring_clk are request and acknowledge
# handshakes with held data, bounded by one core period
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same bound in the other direction
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
