{
  "top": "itof_top",
  "files": [
    "rtl/itof_sync.v",
    "rtl/itof_reset_sync.v",
    "rtl/itof_clock_gate.v",
    "rtl/fit_commit.v",
    "rtl/fit_context.v",
    "rtl/fit_cordic.v",
    "rtl/fit_evaluator.v",
    "rtl/fit_finish.v",
    "rtl/fit_intake.v",
    "rtl/fit_multiply.v",
    "rtl/fit_multiply_add.v",
    "rtl/fit_recip.v",
    "rtl/fit_result_buffer.v",
    "rtl/fit_scheduler.v",
    "rtl/fit_sincos.v",
    "rtl/fit_solve.v",
    "rtl/fit_table.v",
    "rtl/fit_template_harmonic.v",
    "rtl/fit_lane.v",
    "rtl/itof_sram.v",
    "rtl/itof_cal_store.v",
    "rtl/itof_control.v",
    "rtl/itof_dispatch.v",
    "rtl/itof_collect.v",
    "rtl/itof_regs.v",
    "rtl/itof_top.v"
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
      "tb/itof_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/engine.py",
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
