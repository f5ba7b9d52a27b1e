# Laager-SLD, flat chip level laager (laager_chip)
include = "signoff/laager.limits.toml"
design = "design.json"
patience = 4

# The flow's work folder, another one by -D work=FOLDER
[vars]
work = "build/laager"

[files]
synth = "$work/results/ihp-sg13g2/laager/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/laager/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/laager/base/laager_chip.gds"

# Pad views by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Runs that plant stuck SRAM bits and watch the bank and lane clock gates,
# through probes bound into the kit's models, which the design's bench may
# not reach inside
[[extra_bench]]
top = "laager_tb"
files = ["tb/laager_tb.sv", "tb/laager_probes.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault", "+test=clock_gates"]

# Drivers on the inputs that the locked port entries leave without one in function
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_clk"
modes = ["func"]
driver = "sg13g2_buf_4"
optional = true

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "sg13g2_buf_4"
optional = true

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "sg13g2_buf_4"
optional = true

# The board load of 5 pF lies above the pads' own Liberty limit (2.10 pF for
# 16 mA, 2.63 pF for 30 mA at slow) but inside their delay tables
[[timing.macro_pin]]
name = ["pad_res_*/pad", "pad_ring_out/pad"]
reason = "5 pF board load on the 16 mA result pads and the 30 mA ring_out pad, inside the pad's delay tables, above its max_capacitance"

# The kit's SRAM Liberty gives A_DOUT's max_capacitance in farads in a file whose
# unit is the picofarad, so no load can meet it
[[timing.macro_pin]]
name = ["u_core.u_bank_*.u_sram.u_macro/A_DOUT*"]
reason = "the SRAM Liberty states A_DOUT max_capacitance as 6.4e-14 in a pF file, a unit error"

# Scan chains stitched after placement: the res_d0[15:0] test muxes take the
# chains' last registers in place of the RTL's zeros
[[inserted]]
hold = { scan_en = 0 }
ports = ["res_d0[0]", "res_d0[1]", "res_d0[2]", "res_d0[3]", "res_d0[4]", "res_d0[5]",
    "res_d0[6]", "res_d0[7]", "res_d0[8]", "res_d0[9]", "res_d0[10]", "res_d0[11]",
    "res_d0[12]", "res_d0[13]", "res_d0[14]", "res_d0[15]"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; in test mode res_d0[15:0] carry the chains' outputs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the pix_clk or ring_clk registers to the core_clk ones"

# Clock-domain crossings in function, as doc/interface.rst and doc/plan.rst
# lay them out. Scan shift runs every register on core_clk and has none.
[[crossing]]
scheme = "synchroniser"
from = ["res_ready"]
to = ["u_core.u_res_tx.u_ready_sync.stage1"]
reason = "res_ready is asynchronous at the pin and enters a two-stage synchronizer on pix_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pix_rx.u_write_pointer.gray", "u_core.u_pix_rx.u_write_pointer.count[4]",
    "u_core.u_pix_rx.u_read_pointer.gray", "u_core.u_pix_rx.u_read_pointer.count[4]",
    "u_core.u_res_fifo.u_write_pointer.gray", "u_core.u_res_fifo.u_write_pointer.count[8]",
    "u_core.u_res_fifo.u_read_pointer.gray", "u_core.u_res_fifo.u_read_pointer.count[8]"]
reason = "Gray-coded FIFO pointers, one bit changing a cycle; synthesis merges the top Gray bit of each pointer with the binary count's equal top bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_res_fifo.sent_toggle"]
to = ["u_core.u_res_fifo.u_sent_sync.stage1"]
reason = "a level that toggles once per window sent at the result port, at least 1,024 pix_clk cycles apart, into a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.write_request", "u_core.u_regs.write_acknowledge",
    "u_core.u_regs.status_request", "u_core.u_regs.status_acknowledge"]
reason = "four-phase request and acknowledge levels of the register ring's write and status handshakes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and each clock domain releases it through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_pix_rx.restart_registered"]
modes = ["func"]
reason = "restart clears the pixel receiver through the pix_clk reset synchronizer, as rst_n does"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pix_rx.entry_store[*].word"]
to = ["u_core.u_pix_rx.entry_d0", "u_core.u_pix_rx.entry_d1", "u_core.u_pix_rx.entry_kind",
    "u_core.u_pix_rx.entry_lost_before", "u_core.u_pix_rx.entry_lost_after"]
reason = "pixel FIFO words with their loss marks, read on core_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_res_fifo.entry_store[*].word"]
to = ["u_core.u_res_fifo.read_data"]
reason = "result FIFO words, read on pix_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.status_snapshot"]
to = ["u_core.u_regs.status_copy"]
reason = "status word held on core_clk from the request until the acknowledge, taken on ring_clk behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.sat_level", "u_core.u_regs.min_modulation", "u_core.u_regs.agree_tolerance",
    "u_core.u_regs.fusion_reject", "u_core.u_regs.command"]
to = ["u_core.u_regs.cfg_sat_level", "u_core.u_regs.cfg_min_modulation", "u_core.u_regs.cfg_agree_tolerance",
    "u_core.u_regs.cfg_fusion_reject", "u_core.u_regs.cmd_restart", "u_core.u_regs.cmd_bist_start",
    "u_core.u_regs.cmd_bist_abort", "u_core.u_regs.clear_errors"]
reason = "register writes held on ring_clk from the request until the acknowledge, taken on core_clk behind the synchronized write request"

[[mode]]
name = "func"
sdc = ["constraints/laager_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laager_shift.sdc"]

# Power over the last decode pass of the sustained run, the peak workload
[power]
workload = "test=sustained"
from_ns = "pass_start_ns"
to_ns = "pass_end_ns"
