{
  "top": "langur_bev",
  "files": [
    "rtl/common/langur_async_fifo.v",
    "rtl/common/langur_clock_gate.v",
    "rtl/common/langur_mbist_march.v",
    "rtl/common/langur_reset_sync.v",
    "rtl/common/langur_sram_256x128.v",
    "rtl/common/langur_sram_256x64.v",
    "rtl/common/langur_sram_64x256.v",
    "rtl/common/langur_sync_bit.v",
    "rtl/stripe/langur_gate_unit.v",
    "rtl/stripe/langur_interpolator.v",
    "rtl/stripe/langur_line_buffer.v",
    "rtl/stripe/langur_mac_array.v",
    "rtl/stripe/langur_mac_lane.v",
    "rtl/stripe/langur_operand_window.v",
    "rtl/stripe/langur_state_window.v",
    "rtl/stripe/langur_stripe.v",
    "rtl/stripe/langur_stripe_control.v",
    "rtl/top/bev_clock_control.v",
    "rtl/top/bev_command_issue.v",
    "rtl/top/bev_core_registers.v",
    "rtl/top/bev_frame_timer.v",
    "rtl/top/bev_mbist.v",
    "rtl/top/bev_output_collector.v",
    "rtl/top/bev_pose_clamp.v",
    "rtl/top/bev_pose_generator.v",
    "rtl/top/bev_register_port.v",
    "rtl/top/bev_row_buffer.v",
    "rtl/top/bev_sequencer.v",
    "rtl/top/bev_state_loader.v",
    "rtl/top/bev_stream_input.v",
    "rtl/top/bev_weight_store.v",
    "rtl/top/langur_bev.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "langur_bev_tb",
    "files": [
      "tb/langur_bev_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=parking",
      "+test=idle",
      "+test=closed_loop",
      "+test=park_to_full",
      "+test=pose",
      "+test=border",
      "+test=resets",
      "+test=gating",
      "+test=regs +status_order",
      "+test=stalls +seed=1",
      "+test=mbist +sram_fault=u_ram +mbist_fail_mask=ffffffff"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/langur_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "langur_stripe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/langur_bev/config.mk",
    "sdc": [
      "constraints/langur_bev.func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
