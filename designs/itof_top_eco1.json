{
  "top": "itof_top",
  "files": [
    "build/eco1/src/rtl/itof_sync.v",
    "build/eco1/src/rtl/itof_reset_sync.v",
    "build/eco1/src/rtl/itof_clock_gate.v",
    "build/eco1/src/rtl/fit_commit.v",
    "build/eco1/src/rtl/fit_context.v",
    "build/eco1/src/rtl/fit_cordic.v",
    "build/eco1/src/rtl/fit_evaluator.v",
    "build/eco1/src/rtl/fit_finish.v",
    "build/eco1/src/rtl/fit_intake.v",
    "build/eco1/src/rtl/fit_multiply.v",
    "build/eco1/src/rtl/fit_multiply_add.v",
    "build/eco1/src/rtl/fit_recip.v",
    "build/eco1/src/rtl/fit_result_buffer.v",
    "build/eco1/src/rtl/fit_scheduler.v",
    "build/eco1/src/rtl/fit_sincos.v",
    "build/eco1/src/rtl/fit_solve.v",
    "build/eco1/src/rtl/fit_table.v",
    "build/eco1/src/rtl/fit_template_harmonic.v",
    "build/eco1/src/rtl/fit_lane.v",
    "build/eco1/src/rtl/itof_sram.v",
    "build/eco1/src/rtl/itof_cal_store.v",
    "build/eco1/src/rtl/itof_control.v",
    "build/eco1/src/rtl/itof_dispatch.v",
    "build/eco1/src/rtl/itof_collect.v",
    "build/eco1/src/rtl/itof_regs.v",
    "build/eco1/src/rtl/itof_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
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
    "top": "itof_tb",
    "files": [
      "build/eco1/src/tb/itof_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/eco1/rounding.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=rows +seed=2",
      "+test=disable +seed=3",
      "+test=registers +seed=4",
      "+test=preset +seed=5",
      "+test=clkreset +seed=6",
      "+test=reset_lengths +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=template2,harmonic +seed=9",
      "+test=burst,commit_one +seed=10",
      "+test=drain,restart,rounding +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/engine.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "fit_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/itof_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
