{
  "top": "ddc_channel",
  "files": [
    "rtl/hb_coeff_pkg.sv",
    "rtl/chan_nco.sv",
    "rtl/chan_sine_table.sv",
    "rtl/chan_mixer.sv",
    "rtl/chan_integrator.sv",
    "rtl/chan_decimator.sv",
    "rtl/chan_comb.sv",
    "rtl/chan_halfband.sv",
    "rtl/chan_packer.sv",
    "rtl/ddc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ddc_channel_tb",
    "files": [
      "tb/model/channel_model_pkg.sv",
      "tb/model/channel_cycle_model_pkg.sv",
      "tb/ddc_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=decim",
      "+test=shift",
      "+test=clamp",
      "+test=marks",
      "+test=stream",
      "+test=pattern",
      "+test=reenable",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ddc_channel/level.mk",
    "sdc": [
      "constraints/ddc_channel.sdc",
      "constraints/ddc_channel_aging.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
