{
  "top": "mctf",
  "files": [
    "build/eco1/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mctf_tb",
    "files": [
      "build/eco1/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=haar",
      "+test=idle",
      "+test=threshold",
      "+test=fields",
      "+test=stalls",
      "+test=gaps",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=offsets",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mctf.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_predict_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Discrete Wavelet Transform: Architectures, Design and Performance Issues",
      "Discrete wavelet transform realisation using run-time reconfiguration of field programmable gate array (FPGA)s",
      "A Unified FPGA-Based System Architecture for 2-D Discrete Wavelet Transform"
    ]
  }
}
