{
  "top": "ope_top",
  "files": [
    "rtl/ope_pkg.sv",
    "rtl/ope_part_pkg.sv",
    "rtl/ope_distribution_pkg.sv",
    "rtl/ope_top_pkg.sv",
    "rtl/ope_clock_gate.sv",
    "rtl/ope_sync.sv",
    "rtl/ope_reset_sync.sv",
    "rtl/ope_sram_bank.sv",
    "rtl/ope_sram_stage.sv",
    "rtl/ope_part.sv",
    "rtl/ope_part_act_buffer.sv",
    "rtl/ope_part_adder.sv",
    "rtl/ope_part_arbiter.sv",
    "rtl/ope_part_array.sv",
    "rtl/ope_part_bank_pipe.sv",
    "rtl/ope_part_bank_step.sv",
    "rtl/ope_part_crossbar.sv",
    "rtl/ope_part_drain.sv",
    "rtl/ope_part_multiplier.sv",
    "rtl/ope_part_skid_queue.sv",
    "rtl/ope_part_step_control.sv",
    "rtl/ope_part_weight_fifo.sv",
    "rtl/ope_async_fifo.sv",
    "rtl/ope_decoder.sv",
    "rtl/ope_distribution.sv",
    "rtl/ope_drain.sv",
    "rtl/ope_drain_link.sv",
    "rtl/ope_feeder.sv",
    "rtl/ope_prefix_sum.sv",
    "rtl/ope_prefix_sum_count.sv",
    "rtl/ope_spine.sv",
    "rtl/ope_staging.sv",
    "rtl/ope_stream.sv",
    "rtl/ope_stream_fabric.sv",
    "rtl/ope_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ope_tb",
    "files": [
      "tb/ope_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=full_load",
      "+test=idle",
      "+test=quarter",
      "+test=repeat",
      "+test=backpressure",
      "+test=two_tiles",
      "+test=protocol",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ope_model.py",
  "macros": [
    "ope_part",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ope_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_peak_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
