{
  "top": "dcw_bank",
  "files": [
    "build/meco/src/rtl/dcw_pkg.sv",
    "build/meco/src/rtl/dcw_clock_gate.sv",
    "build/meco/src/rtl/dcw_sram_tag.sv",
    "build/meco/src/rtl/dcw_sram_data.sv",
    "build/meco/src/rtl/dcw_bank_port_arb.sv",
    "build/meco/src/rtl/dcw_bank_tag_array.sv",
    "build/meco/src/rtl/dcw_bank_fill_buffer.sv",
    "build/meco/src/rtl/dcw_bank_fill_steps.sv",
    "build/meco/src/rtl/dcw_bank_index_fifo.sv",
    "build/meco/src/rtl/dcw_bank_replay_queue.sv",
    "build/meco/src/rtl/dcw_bank_return.sv",
    "build/meco/src/rtl/dcw_bank_pipe.sv",
    "build/meco/src/rtl/dcw_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dcw_tb",
    "files": [
      "build/meco/src/rtl/dcw_sync.sv",
      "build/meco/src/rtl/dcw_reset_sync.sv",
      "build/meco/src/rtl/dcw_sram_layout.sv",
      "build/meco/src/rtl/dcw_walker_request.sv",
      "build/meco/src/rtl/dcw_walker_pointers.sv",
      "build/meco/src/rtl/dcw_walker_layout.sv",
      "build/meco/src/rtl/dcw_walker_mmu.sv",
      "build/meco/src/rtl/dcw_walker_resolve.sv",
      "build/meco/src/rtl/dcw_walker_lane_address.sv",
      "build/meco/src/rtl/dcw_walker_lanes.sv",
      "build/meco/src/rtl/dcw_walker_control.sv",
      "build/meco/src/rtl/dcw_walker.sv",
      "build/meco/src/rtl/dcw_top_rr_pick.sv",
      "build/meco/src/rtl/dcw_top_req_xbar.sv",
      "build/meco/src/rtl/dcw_top_err_pipe.sv",
      "build/meco/src/rtl/dcw_top_ret_xbar.sv",
      "build/meco/src/rtl/dcw_top_l2_arb.sv",
      "build/meco/src/rtl/dcw_top_fill.sv",
      "build/meco/src/rtl/dcw_top_reg_bus.sv",
      "build/meco/src/rtl/dcw_top_reg_core.sv",
      "build/meco/src/rtl/dcw_top.sv",
      "build/meco/src/tb/dcw_tb_pkg.sv",
      "build/meco/src/tb/dcw_tb_protocol.sv",
      "build/meco/src/tb/dcw_tb_sequencer.sv",
      "build/meco/src/tb/dcw_tb_mmu.sv",
      "build/meco/src/tb/dcw_tb_l2.sv",
      "build/meco/src/tb/dcw_tb_reg_master.sv",
      "build/meco/src/tb/dcw_tb_scoreboard.sv",
      "build/meco/src/tb/dcw_tb_vectors.sv",
      "build/meco/src/tb/dcw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/walk_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=fills +eco_arb",
      "+test=rebind",
      "+test=wrap",
      "+test=errors",
      "+test=credits",
      "+test=regport +layout_order",
      "+test=core_reset +reset_regport",
      "+test=reg_reset",
      "+test=idle_wake",
      "+test=random +seed=7"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/specification.rst",
  "model": "model/dcw_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcw_bank/config.mk",
    "sdc": [
      "constraints/dcw_bank.func.sdc"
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
