{
  "top": "laager_chip",
  "files": [
    "rtl/acc_lane.sv",
    "rtl/bank_port.sv",
    "rtl/chip_id.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cordic_atan.sv",
    "rtl/dec_lane.sv",
    "rtl/fifo_occupancy.sv",
    "rtl/fifo_pointer.sv",
    "rtl/frame_seq.sv",
    "rtl/laager_chip.sv",
    "rtl/laager_core.sv",
    "rtl/mbist.sv",
    "rtl/period_index.sv",
    "rtl/pix_rx.sv",
    "rtl/pointer_synchronizer.sv",
    "rtl/read_channel.sv",
    "rtl/regs.sv",
    "rtl/res_fifo.sv",
    "rtl/res_tx.sv",
    "rtl/reset_sync.sv",
    "rtl/result_window.sv",
    "rtl/ring_if.sv",
    "rtl/sram_512x64.sv",
    "rtl/synchronizer.sv",
    "rtl/test_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "laager_tb",
    "files": [
      "tb/laager_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=ready_random",
      "+test=frames",
      "+test=lost_frame",
      "+test=stale_words",
      "+test=restart",
      "+test=bist",
      "+test=params",
      "+test=ring",
      "+test=reset_traffic",
      "+test=reset_min +seed=3",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/laager_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/laager_flow.sdc"
    ]
  },
  "goal": {
    "figure": "decode_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
