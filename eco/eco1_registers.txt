# Registers whose next state release 1.1 changes
u_core.u_regs.write_request
u_core.u_regs.command[0]
u_core.u_regs.command[1]
u_core.u_regs.command[2]
u_core.u_regs.command[3]
u_core.u_regs.ring_overrun
u_core.u_ring_if.read_shift[0]
u_core.g_two_lanes.u_dec_lane0.result[0]
u_core.g_two_lanes.u_dec_lane0.result[1]
u_core.g_two_lanes.u_dec_lane0.result[2]
u_core.g_two_lanes.u_dec_lane0.result[3]
u_core.g_two_lanes.u_dec_lane0.result[4]
u_core.g_two_lanes.u_dec_lane0.result[5]
u_core.g_two_lanes.u_dec_lane0.result[6]
u_core.g_two_lanes.u_dec_lane0.result[7]
u_core.g_two_lanes.u_dec_lane0.result[8]
u_core.g_two_lanes.u_dec_lane0.result[9]
u_core.g_two_lanes.u_dec_lane0.result[10]
u_core.g_two_lanes.u_dec_lane0.result[11]
u_core.g_two_lanes.u_dec_lane0.result[12]
u_core.g_two_lanes.u_dec_lane0.result[13]
u_core.g_two_lanes.u_dec_lane0.result[14]
u_core.g_two_lanes.u_dec_lane0.result[15]
u_core.g_two_lanes.u_dec_lane0.result[16]
u_core.g_two_lanes.u_dec_lane0.result[17]
u_core.g_two_lanes.u_dec_lane1.result[0]
u_core.g_two_lanes.u_dec_lane1.result[1]
u_core.g_two_lanes.u_dec_lane1.result[2]
u_core.g_two_lanes.u_dec_lane1.result[3]
u_core.g_two_lanes.u_dec_lane1.result[4]
u_core.g_two_lanes.u_dec_lane1.result[5]
u_core.g_two_lanes.u_dec_lane1.result[6]
u_core.g_two_lanes.u_dec_lane1.result[7]
u_core.g_two_lanes.u_dec_lane1.result[8]
u_core.g_two_lanes.u_dec_lane1.result[9]
u_core.g_two_lanes.u_dec_lane1.result[10]
u_core.g_two_lanes.u_dec_lane1.result[11]
u_core.g_two_lanes.u_dec_lane1.result[12]
u_core.g_two_lanes.u_dec_lane1.result[13]
u_core.g_two_lanes.u_dec_lane1.result[14]
u_core.g_two_lanes.u_dec_lane1.result[15]
u_core.g_two_lanes.u_dec_lane1.result[16]
u_core.g_two_lanes.u_dec_lane1.result[17]
# Registers that only release 1.1 has
+u_core.u_regs.fusion_reject
+u_core.u_regs.cfg_fusion_reject
+u_core.u_frame_seq.fusion_reject
+u_core.g_two_lanes.u_dec_lane0.lane_fusion_reject
