{
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/attn_model.py",
  "macros": [
    "attn_part",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "top": "attn_engine",
  "files": [
    "build/eco/rtl/common/attn_clkgate.sv",
    "build/eco/rtl/common/attn_rf_64x64.sv",
    "build/eco/rtl/common/attn_sram_256x128.sv",
    "build/eco/rtl/common/attn_sync.sv",
    "build/eco/rtl/part/attn_accmem.sv",
    "build/eco/rtl/part/attn_add_fp32.sv",
    "build/eco/rtl/part/attn_csa.sv",
    "build/eco/rtl/part/attn_dot.sv",
    "build/eco/rtl/part/attn_exp2.sv",
    "build/eco/rtl/part/attn_kvmem.sv",
    "build/eco/rtl/part/attn_link.sv",
    "build/eco/rtl/part/attn_merge.sv",
    "build/eco/rtl/part/attn_mul_fp32.sv",
    "build/eco/rtl/part/attn_part.sv",
    "build/eco/rtl/part/attn_qmem.sv",
    "build/eco/rtl/part/attn_sched.sv",
    "build/eco/rtl/part/attn_softmax.sv",
    "build/eco/rtl/part/attn_vacc.sv",
    "build/eco/rtl/top/attn_div_bf16.sv",
    "build/eco/rtl/top/attn_e4m3_cvt.sv",
    "build/eco/rtl/top/attn_engine.sv",
    "build/eco/rtl/top/attn_fp32_add.sv",
    "build/eco/rtl/top/attn_kvsteer.sv",
    "build/eco/rtl/top/attn_lsemerge.sv",
    "build/eco/rtl/top/attn_norm.sv",
    "build/eco/rtl/top/attn_qconv.sv",
    "build/eco/rtl/top/attn_regs.sv",
    "build/eco/rtl/top/attn_rstgen.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "attn_engine_tb",
    "files": [
      "tb/attn_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=special",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+2",
      "+test=regs",
      "+test=sweep",
      "+test=workload +case=length_workload",
      "+test=fill_during_pass +case=length_workload",
      "+test=mixed +case=length_bounds",
      "+test=backpressure +case=length_masked",
      "+test=drain_wait",
      "+test=fill_split +seed=5"
    ]
  },
  "flow": {
    "config": "mk/eco_layout.mk",
    "sdc": [
      "constraints/attn_engine.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycles_8_lanes",
    "claimed": null
  }
}
