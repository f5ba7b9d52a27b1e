# Laager-SLD, chip level, from the specification
kind = "block"
kit = "ihp-sg13g2"

# Twice the estimated 31,000 cells
cells = 62000

# Setup at slow, hold at fast and slow
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% per rail at 1.25 times the decode pass power is 1.6% at its own power
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, clock trunks may use TopMetal1, TopMetal2 is grid only
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

# Crossings are bounded by one core period
[timing]
max_delay_ns = 8.695

# Core clock, 115 MHz in function and 25 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Pixel clock and the same clock forwarded with the results
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "res_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Register ring
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Pixel inputs against pix_clk at its pin
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

# Results against the forwarded res_clk at its pin
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 5000

# Ring input and output against ring_clk
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 5000

# Reset against core_clk
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"

# Every port in scan shift, a quarter of the 40 ns period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 5000

# Decode pass reads and clears a window in 2,048 cycles divided by the lane count
[[goal]]
figure = "decode_lane_cycles"
value = "bench_decode_cycles * bench_decode_lanes"
max = 2056

# Outline fixed at RTL freeze: the core at 52% of the area that SRAMs and
# halos leave free (1,779.84 x 1,939.14 um) in a 2,510 x 2,680 um die
[[goal]]
figure = "die_area_um2"
max = 6726800
