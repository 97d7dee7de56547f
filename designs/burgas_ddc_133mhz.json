{
  "top": "burgas_ddc",
  "files": [
    "rtl/hb_coeff_pkg.sv",
    "rtl/adc_input.sv",
    "rtl/axi_slave.sv",
    "rtl/bank_xbar.sv",
    "rtl/burgas_ddc.sv",
    "rtl/capture_ctrl.sv",
    "rtl/chan_comb.sv",
    "rtl/chan_decimator.sv",
    "rtl/chan_halfband.sv",
    "rtl/chan_integrator.sv",
    "rtl/chan_mixer.sv",
    "rtl/chan_nco.sv",
    "rtl/chan_packer.sv",
    "rtl/chan_sine_table.sv",
    "rtl/channel_control.sv",
    "rtl/clk_gate.sv",
    "rtl/command_bridge.sv",
    "rtl/config_regs.sv",
    "rtl/ddc_channel.sv",
    "rtl/dir_ctrl.sv",
    "rtl/dir_ram.sv",
    "rtl/rd_control.sv",
    "rtl/rd_fifo.sv",
    "rtl/rd_loop_gen.sv",
    "rtl/rd_map.sv",
    "rtl/reset_control.sv",
    "rtl/rst_sync.sv",
    "rtl/seg_bank.sv",
    "rtl/seg_store.sv",
    "rtl/shadow_config.sv",
    "rtl/staging_register.sv",
    "rtl/sync_2ff.sv",
    "rtl/timestamp_counter.sv",
    "rtl/trigger_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "axi_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "rd_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "burgas_ddc_tb",
    "files": [
      "tb/model/channel_model_pkg.sv",
      "tb/model/capture_model_pkg.sv",
      "tb/burgas_ddc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=regs",
      "+test=trigger",
      "+test=reset_smp",
      "+test=reset_axi",
      "+test=reset_rd",
      "+test=ring",
      "+test=r64",
      "+test=wait",
      "+test=chain",
      "+test=release"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "ddc_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/burgas_ddc/level.mk",
    "sdc": [
      "constraints/burgas_ddc.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
