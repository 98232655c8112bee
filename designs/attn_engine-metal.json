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
    "build/metal/rtl/common/attn_clkgate.sv",
    "build/metal/rtl/common/attn_rf_64x64.sv",
    "build/metal/rtl/common/attn_sram_256x128.sv",
    "build/metal/rtl/common/attn_sync.sv",
    "build/metal/rtl/part/attn_accmem.sv",
    "build/metal/rtl/part/attn_add_fp32.sv",
    "build/metal/rtl/part/attn_csa.sv",
    "build/metal/rtl/part/attn_dot.sv",
    "build/metal/rtl/part/attn_exp2.sv",
    "build/metal/rtl/part/attn_kvmem.sv",
    "build/metal/rtl/part/attn_link.sv",
    "build/metal/rtl/part/attn_merge.sv",
    "build/metal/rtl/part/attn_mul_fp32.sv",
    "build/metal/rtl/part/attn_part.sv",
    "build/metal/rtl/part/attn_qmem.sv",
    "build/metal/rtl/part/attn_sched.sv",
    "build/metal/rtl/part/attn_softmax.sv",
    "build/metal/rtl/part/attn_vacc.sv",
    "build/metal/rtl/top/attn_div_bf16.sv",
    "build/metal/rtl/top/attn_e4m3_cvt.sv",
    "build/metal/rtl/top/attn_engine.sv",
    "build/metal/rtl/top/attn_fp32_add.sv",
    "build/metal/rtl/top/attn_kvsteer.sv",
    "build/metal/rtl/top/attn_lsemerge.sv",
    "build/metal/rtl/top/attn_norm.sv",
    "build/metal/rtl/top/attn_qconv.sv",
    "build/metal/rtl/top/attn_regs.sv",
    "build/metal/rtl/top/attn_rstgen.sv"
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
      "+test=special +engine=metal",
      "+test=reset_core +engine=metal",
      "+test=reset_reg +engine=metal",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+2 +engine=metal",
      "+test=regs +engine=metal",
      "+test=sweep +engine=metal",
      "+test=workload +case=length_workload +engine=metal",
      "+test=mixed +case=length_bounds +engine=metal",
      "+test=control +engine=metal",
      "+test=control_reset +verilator+rand+reset+2 +verilator+seed+3 +engine=metal",
      "+test=drain_wait +engine=metal",
      "+test=fill_split +seed=5 +engine=metal"
    ]
  },
  "flow": {
    "config": "mk/metal.mk",
    "sdc": [
      "constraints/attn_engine.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycles_8_lanes",
    "claimed": null
  }
}
