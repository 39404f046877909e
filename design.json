{
  "top": "zabrze_scd",
  "files": [
    "rtl/scd_sync.sv",
    "rtl/scd_reset_sync.sv",
    "rtl/scd_clock_gate.sv",
    "rtl/scd_sram_sp64x64.sv",
    "rtl/scd_sram_tp512x32.sv",
    "rtl/scd_compound_add.sv",
    "rtl/scd_ingest.sv",
    "rtl/scd_block_buffer.sv",
    "rtl/scd_pair_sequencer.sv",
    "rtl/scd_operand_steer.sv",
    "rtl/scd_lane_multiply.sv",
    "rtl/scd_lane.sv",
    "rtl/scd_frame_twiddle.sv",
    "rtl/scd_frame_dft.sv",
    "rtl/scd_power_round.sv",
    "rtl/scd_power.sv",
    "rtl/scd_p16_add_ordered.sv",
    "rtl/scd_p16_add.sv",
    "rtl/scd_plane_accum.sv",
    "rtl/scd_profile_order.sv",
    "rtl/scd_profile_add.sv",
    "rtl/scd_profile.sv",
    "rtl/scd_ahb_slave.sv",
    "rtl/zabrze_scd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zabrze_scd_tb",
    "files": [
      "model/scd_model_pkg.sv",
      "tb/zabrze_scd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tones",
      "+test=long",
      "+test=framing",
      "+test=restart",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=ahb",
      "+test=pending_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": [
    "model/scd_model_pkg.sv"
  ],
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/zabrze_scd_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
