{
  "top": "carme_lsa",
  "files": [
    "rtl/carme_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/side_array.sv",
    "rtl/rx_decode.sv",
    "rtl/rx_accept.sv",
    "rtl/rx_framer.sv",
    "rtl/qos_arbiter.sv",
    "rtl/retry_ctrl.sv",
    "rtl/tx_framer.sv",
    "rtl/link_tx.sv",
    "rtl/rx_buffers.sv",
    "rtl/rx_drain.sv",
    "rtl/tx_buffers.sv",
    "rtl/async_fifo.sv",
    "rtl/model_fifo_half.sv",
    "rtl/model_fifos.sv",
    "rtl/vc_buffers.sv",
    "rtl/ring_peer_flag.sv",
    "rtl/ring_core_end.sv",
    "rtl/ring_node.sv",
    "rtl/reg_file.sv",
    "rtl/pass_bus_pipe.sv",
    "rtl/carme_lsa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "model_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "model_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "carme_lsa_tb",
    "files": [
      "model/carme_ref_pkg.sv",
      "tb/far_end_pkg.sv",
      "tb/model_agent_pkg.sv",
      "tb/ring_master_pkg.sv",
      "tb/carme_lsa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=retry",
      "+test=qos",
      "+test=schedule",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_model",
      "+test=reset_ring",
      "+test=reset_link"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/carme_ref_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_lane_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
