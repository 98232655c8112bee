{
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "top": "attn_part",
  "files": [
    "rtl/common/attn_clkgate.sv",
    "rtl/common/attn_rf_64x64.sv",
    "rtl/common/attn_sram_256x128.sv",
    "rtl/common/attn_sync.sv",
    "rtl/part/attn_accmem.sv",
    "rtl/part/attn_add_fp32.sv",
    "rtl/part/attn_csa.sv",
    "rtl/part/attn_dot.sv",
    "rtl/part/attn_exp2.sv",
    "rtl/part/attn_kvmem.sv",
    "rtl/part/attn_link.sv",
    "rtl/part/attn_merge.sv",
    "rtl/part/attn_mul_fp32.sv",
    "rtl/part/attn_part.sv",
    "rtl/part/attn_qmem.sv",
    "rtl/part/attn_sched.sv",
    "rtl/part/attn_softmax.sv",
    "rtl/part/attn_vacc.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "attn_engine_tb",
    "files": [
      "rtl/top/attn_div_bf16.sv",
      "rtl/top/attn_e4m3_cvt.sv",
      "rtl/top/attn_engine.sv",
      "rtl/top/attn_fp32_add.sv",
      "rtl/top/attn_kvsteer.sv",
      "rtl/top/attn_lsemerge.sv",
      "rtl/top/attn_norm.sv",
      "rtl/top/attn_qconv.sv",
      "rtl/top/attn_regs.sv",
      "rtl/top/attn_rstgen.sv",
      "tb/attn_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=special",
      "+test=fill_during_pass",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+2",
      "+test=regs",
      "+test=sweep",
      "+test=one_slot +case=large",
      "+test=fill_split +seed=5"
    ]
  },
  "flow": {
    "config": "mk/part.mk",
    "sdc": [
      "constraints/attn_part.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  }
}
