# Flow constraints: function with test_mode and scan_en free, so that
# placement, tree and hold repair also see the scan and test clock paths.
# Sign-off times the two modes with their own files.

source constraints/laager_func.sdc

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Test inputs. In shift mode scan_en has 30 ns of the 40 ns period and
# test_mode is constant, so the flow gives them 30 ns at the core period.
# The early bound holds them to the tree's latency as in shift.
set_input_delay -clock core_clk -max [expr {8.695 - 30.0}] [get_ports {test_mode scan_en}]
set_input_delay -clock core_clk -min 0.0 [get_ports {test_mode scan_en}]

# rst_n reaches every register only through the reset bypass in test mode,
# where shift gives it 30 ns. Its delay cells for shift removal would
# otherwise fail the crossing bound on the bypass paths, which function
# mode does not have.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports rst_n]

# With test_mode free, core_clk also reaches the pixel-side and ring-side
# registers through the clock muxes. Ports timed against pix_clk, res_clk or
# ring_clk meet core_clk only in test mode, where the shift constraints time
# them against core_clk.
set_false_path -from $pixel_inputs -to [get_clocks core_clk]
# Same for the ring input, setup only. In scan shift ring_in is held to
# core_clk, and route-2 missed that hold by 1.12 ns while the flow saw only
# ring_clk's, which the crossing exceptions cut. Its early bound on core_clk
# gives the pad's delay cells the shift hold to cover.
set_false_path -setup -from [get_ports ring_in] -to [get_clocks core_clk]
set_input_delay -clock core_clk -min 0.0 -add_delay [get_ports ring_in]
# Same for the ring output
set_false_path -from [get_clocks core_clk] -to [get_ports ring_out]
# Same for the result outputs, which also carry the scan outputs
set_false_path -from [get_clocks core_clk] -to [get_clocks res_clk]
# In scan shift res_ready is timed against core_clk like every port, hold
# included. The flow gives it back its hold check, so that the input pad's
# delay cells cover shift, where route-1 missed hold by 3.44 ns.
unset_path_exceptions -hold -from [get_ports res_ready]
# With both corners in one session, the generated res_clk takes the slow
# corner's latency while the data takes each corner's own, so the flow would
# repair result paths that do not fail. The tree hook balances res_clk with
# the result registers, and sign-off times the port one corner at a time.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks res_clk]
# The data path from the result registers to the pins is still held to
# 6.0 ns at both corners, without clock latency, which leaves about 1 ns of
# the output budget at slow with res_clk 0.8 ns ahead of the registers. The
# output delay of 5.0 ns counts inside the bound. Route-2, which cut the
# path, missed the budget by 0.026 ns behind a register driving 336 fF. The
# bound names the clock, since scan replacement renames the registers.
set_max_delay -ignore_clock_latency 11.0 -from [get_clocks pix_clk] -to $result_outputs

# Data transitions, once the tree is built. The slow Liberty characterizes
# input transitions from 0.019 to 2.507 ns, its max_transition, in steps that
# double each time, so the last step alone spans 1.24 ns. The bound is the
# index below it (1.263 ns), and repair keeps SLEW_MARGIN under that. Release
# 1.0 left a 1.72 ns edge on its worst path. Placement keeps the Liberty's
# limit: the bound added 270 buffers there (3,956 um2, 0.19% of the free
# core), which the utilization rule has no room for.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_max_transition 1.263 [current_design]
}
