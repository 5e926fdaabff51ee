{
  "top": "iguana_sre",
  "files": [
    "rtl/sre_sync.sv",
    "rtl/sre_reset_sync.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_sram_64x256.sv",
    "rtl/sre_sram_256x64.sv",
    "rtl/sre_queue.sv",
    "rtl/sre_skid_buffer.sv",
    "rtl/sre_receive_buffer.sv",
    "rtl/sre_output_queue.sv",
    "rtl/sre_prefix_count.sv",
    "rtl/sre_sum_tree.sv",
    "rtl/sre_ecc_encode.sv",
    "rtl/sre_ecc_decode.sv",
    "rtl/sre_ahb_regs.sv",
    "rtl/sre_handshake.sv",
    "rtl/sre_west_port.sv",
    "rtl/sre_promotion_queue.sv",
    "rtl/sre_scoreboard.sv",
    "rtl/sre_walk.sv",
    "rtl/sre_compactor.sv",
    "rtl/sre_expander.sv",
    "rtl/sre_ring.sv",
    "rtl/sre_line_buffer.sv",
    "rtl/sre_refill.sv",
    "rtl/sre_east_port.sv",
    "rtl/iguana_sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iguana_sre_tb",
    "files": [
      "tb/macro/fakeram7_64x256.sv",
      "tb/macro/fakeram_256x64.sv",
      "tb/sre_tb_l2.sv",
      "tb/sre_tb_agent.sv",
      "tb/sre_tb_ahb.sv",
      "tb/iguana_sre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=backpressure",
      "+test=random",
      "+test=promotion",
      "+test=core_reset",
      "+test=reset_edges",
      "+test=fabric_reset",
      "+test=reset_length",
      "+test=ecc",
      "+test=registers",
      "+test=restore_again"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sre_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/iguana_sre_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
