{
  "top": "pbm",
  "files": [
    "rtl/pbm_pkg.sv",
    "rtl/pbm.sv",
    "rtl/pbm_bank.sv",
    "rtl/pbm_bank_arbiter.sv",
    "rtl/pbm_bank_free.sv",
    "rtl/pbm_bank_link.sv",
    "rtl/pbm_bank_queue.sv",
    "rtl/pbm_bank_registers.sv",
    "rtl/pbm_config.sv",
    "rtl/pbm_credit.sv",
    "rtl/pbm_fifo.sv",
    "rtl/pbm_icg.sv",
    "rtl/pbm_ingress.sv",
    "rtl/pbm_mgmt.sv",
    "rtl/pbm_mgmt_core.sv",
    "rtl/pbm_mgmt_fifo.sv",
    "rtl/pbm_mgmt_node.sv",
    "rtl/pbm_mgmt_reset.sv",
    "rtl/pbm_mgmt_skid.sv",
    "rtl/pbm_occupancy.sv",
    "rtl/pbm_out_stage.sv",
    "rtl/pbm_reorder.sv",
    "rtl/pbm_reset_pipe.sv",
    "rtl/pbm_reset_sync.sv",
    "rtl/pbm_result_hop.sv",
    "rtl/pbm_sram_128x64.sv",
    "rtl/pbm_sram_64x64.sv",
    "rtl/pbm_sync.sv",
    "rtl/pbm_tally.sv",
    "rtl/pbm_tally_alt.sv",
    "rtl/pbm_tally_compare.sv",
    "rtl/pbm_tally_fifo.sv",
    "rtl/pbm_tally_lane.sv",
    "rtl/pbm_tally_ports.sv",
    "rtl/pbm_tally_regs.sv",
    "rtl/pbm_tally_update.sv",
    "rtl/pbm_walker.sv",
    "models/fakeregfile_128x64.sv",
    "models/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "mgmt_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pbm_tb",
    "files": [
      "tb/pbm_model.sv",
      "tb/pbm_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spread",
      "+test=latency",
      "+test=multicast",
      "+test=threshold",
      "+test=config",
      "+test=parity",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=hazards",
      "+test=lanes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pbm_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "pbm_bank",
    "pbm_tally"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pbm.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
