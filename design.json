{
  "top": "ddc_rx",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.0208,
      "target_ns": 13.0208
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "ddc_rx_tb",
    "files": [
      "tb/ddc_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reg_cdc",
      "+test=regmap",
      "+test=delay",
      "+test=fill",
      "+test=fill_dmax",
      "+test=strobe_770",
      "+test=strobe_800",
      "+test=freq_lock",
      "+test=backpressure",
      "+test=gaps_enable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ddc_rx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carrier_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
