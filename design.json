{
  "top": "amorgos_fme",
  "files": [
    "rtl/fme_pkg.sv",
    "rtl/fme_gf_pkg.sv",
    "rtl/fme_sync.sv",
    "rtl/fme_reset_sync.sv",
    "rtl/fme_clock_gate.sv",
    "rtl/fme_sram_256x128.sv",
    "rtl/fme_sram_256x64.sv",
    "rtl/fme_sram_256x32.sv",
    "rtl/fme_frame.sv",
    "rtl/fme_syndrome.sv",
    "rtl/fme_kes.sv",
    "rtl/fme_chien.sv",
    "rtl/fme_record.sv",
    "rtl/fme_mask.sv",
    "rtl/fme_eye_tile.sv",
    "rtl/fme_eye.sv",
    "rtl/fme_chain.sv",
    "rtl/fme_apb.sv",
    "rtl/fme_regs.sv",
    "rtl/amorgos_fme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amorgos_fme_tb",
    "files": [
      "tb/amorgos_fme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=decode",
      "+test=framing",
      "+test=chain",
      "+test=saturate",
      "+test=counters",
      "+test=settings",
      "+test=eye",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fme.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uis_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
