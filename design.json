{
  "top": "dvf_top",
  "files": [
    "rtl/dvf_pkg.sv",
    "rtl/dvf_clock_gate.sv",
    "rtl/dvf_sram_circle.sv",
    "rtl/dvf_sram_z.sv",
    "rtl/dvf_event_buffer.sv",
    "rtl/dvf_sine_table.sv",
    "rtl/dvf_reciprocal.sv",
    "rtl/dvf_conditioner.sv",
    "rtl/dvf_pair_gen.sv",
    "rtl/dvf_divider.sv",
    "rtl/dvf_sqrt.sv",
    "rtl/dvf_lane_delay.sv",
    "rtl/dvf_lane_setup.sv",
    "rtl/dvf_lane_score.sv",
    "rtl/dvf_lane.sv",
    "rtl/dvf_merge_compare.sv",
    "rtl/dvf_merge_table.sv",
    "rtl/dvf_merge_emit.sv",
    "rtl/dvf_merge_sort.sv",
    "rtl/dvf_control.sv",
    "rtl/dvf_axil_regs.sv",
    "rtl/dvf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.924,
      "target_ns": 0.924
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.848,
      "target_ns": 1.848
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dvf_tb",
    "files": [
      "tb/dvf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=limits",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=axi",
      "+test=config_change",
      "+test=short_events"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dvf_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 16-Bit Microprocessor Chip for Cryptographic Operations on Low-Resource Devices"
    ]
  }
}
