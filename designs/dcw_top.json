{
  "top": "dcw_top",
  "files": [
    "rtl/dcw_pkg.sv",
    "rtl/dcw_clock_gate.sv",
    "rtl/dcw_sync.sv",
    "rtl/dcw_reset_sync.sv",
    "rtl/dcw_sram_tag.sv",
    "rtl/dcw_sram_data.sv",
    "rtl/dcw_sram_layout.sv",
    "rtl/dcw_bank_port_arb.sv",
    "rtl/dcw_bank_tag_array.sv",
    "rtl/dcw_bank_fill_buffer.sv",
    "rtl/dcw_bank_fill_steps.sv",
    "rtl/dcw_bank_index_fifo.sv",
    "rtl/dcw_bank_replay_queue.sv",
    "rtl/dcw_bank_return.sv",
    "rtl/dcw_bank_pipe.sv",
    "rtl/dcw_bank.sv",
    "rtl/dcw_walker_request.sv",
    "rtl/dcw_walker_pointers.sv",
    "rtl/dcw_walker_layout.sv",
    "rtl/dcw_walker_mmu.sv",
    "rtl/dcw_walker_resolve.sv",
    "rtl/dcw_walker_lane_address.sv",
    "rtl/dcw_walker_lanes.sv",
    "rtl/dcw_walker_control.sv",
    "rtl/dcw_walker.sv",
    "rtl/dcw_top_rr_pick.sv",
    "rtl/dcw_top_req_xbar.sv",
    "rtl/dcw_top_err_pipe.sv",
    "rtl/dcw_top_ret_xbar.sv",
    "rtl/dcw_top_l2_arb.sv",
    "rtl/dcw_top_fill.sv",
    "rtl/dcw_top_reg_bus.sv",
    "rtl/dcw_top_reg_core.sv",
    "rtl/dcw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dcw_tb",
    "files": [
      "tb/dcw_tb_pkg.sv",
      "tb/dcw_tb_protocol.sv",
      "tb/dcw_tb_sequencer.sv",
      "tb/dcw_tb_mmu.sv",
      "tb/dcw_tb_l2.sv",
      "tb/dcw_tb_reg_master.sv",
      "tb/dcw_tb_scoreboard.sv",
      "tb/dcw_tb_vectors.sv",
      "tb/dcw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/walk_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=fills",
      "+test=rebind",
      "+test=wrap",
      "+test=errors",
      "+test=credits",
      "+test=regport +layout_order",
      "+test=core_reset +reset_regport",
      "+test=reg_reset",
      "+test=idle_wake",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcw_model.py",
  "macros": [
    "dcw_bank",
    "dcw_walker",
    "fakeram_32x46",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcw_top/config.mk",
    "sdc": [
      "constraints/dcw_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ]
}
