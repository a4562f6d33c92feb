{
  "top": "pbm_tally",
  "files": [
    "build/b0/src/rtl/pbm_pkg.sv",
    "build/b0/src/rtl/pbm_icg.sv",
    "build/b0/src/rtl/pbm_sram_64x64.sv",
    "build/b0/src/rtl/pbm_tally.sv",
    "build/b0/src/rtl/pbm_tally_alt.sv",
    "build/b0/src/rtl/pbm_tally_compare.sv",
    "build/b0/src/rtl/pbm_tally_fifo.sv",
    "build/b0/src/rtl/pbm_tally_lane.sv",
    "build/b0/src/rtl/pbm_tally_ports.sv",
    "build/b0/src/rtl/pbm_tally_regs.sv",
    "build/b0/src/rtl/pbm_tally_update.sv",
    "models/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pbm_tb",
    "files": [
      "build/b0/src/rtl/pbm.sv",
      "build/b0/src/rtl/pbm_bank.sv",
      "build/b0/src/rtl/pbm_bank_arbiter.sv",
      "build/b0/src/rtl/pbm_bank_free.sv",
      "build/b0/src/rtl/pbm_bank_link.sv",
      "build/b0/src/rtl/pbm_bank_queue.sv",
      "build/b0/src/rtl/pbm_bank_registers.sv",
      "build/b0/src/rtl/pbm_config.sv",
      "build/b0/src/rtl/pbm_credit.sv",
      "build/b0/src/rtl/pbm_fifo.sv",
      "build/b0/src/rtl/pbm_ingress.sv",
      "build/b0/src/rtl/pbm_mgmt.sv",
      "build/b0/src/rtl/pbm_mgmt_core.sv",
      "build/b0/src/rtl/pbm_mgmt_fifo.sv",
      "build/b0/src/rtl/pbm_mgmt_node.sv",
      "build/b0/src/rtl/pbm_mgmt_reset.sv",
      "build/b0/src/rtl/pbm_mgmt_skid.sv",
      "build/b0/src/rtl/pbm_occupancy.sv",
      "build/b0/src/rtl/pbm_out_stage.sv",
      "build/b0/src/rtl/pbm_reorder.sv",
      "build/b0/src/rtl/pbm_reset_pipe.sv",
      "build/b0/src/rtl/pbm_reset_sync.sv",
      "build/b0/src/rtl/pbm_result_hop.sv",
      "build/b0/src/rtl/pbm_sram_128x64.sv",
      "build/b0/src/rtl/pbm_sync.sv",
      "build/b0/src/rtl/pbm_walker.sv",
      "models/fakeregfile_128x64.sv",
      "build/b0/src/tb/pbm_model.sv",
      "build/b0/src/tb/pbm_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tally",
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
  "model": "build/b0/src/tb/pbm_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pbm_tally.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
