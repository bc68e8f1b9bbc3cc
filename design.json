{
  "top": "ternion_rud",
  "files": [
    "rtl/rud_apb_registers.sv",
    "rtl/rud_config_arbiter.sv",
    "rtl/rud_sync.sv",
    "rtl/rud_core_registers.sv",
    "rtl/rud_ru_decode.sv",
    "rtl/rud_control.sv",
    "rtl/rud_half_node.sv",
    "rtl/rud_input_stage.sv",
    "rtl/rud_output_stage.sv",
    "rtl/rud_breakpoint_lookup.sv",
    "rtl/rud_gather_walker.sv",
    "rtl/rud_pair_buffer.sv",
    "rtl/rud_pilot_reader.sv",
    "rtl/rud_gather.sv",
    "rtl/rud_partition_config.sv",
    "rtl/rud_pilot_sign.sv",
    "rtl/rud_pilot_correlator.sv",
    "rtl/rud_clock_gate.sv",
    "rtl/rud_complex_multiply.sv",
    "rtl/rud_complex_rotate.sv",
    "rtl/rud_sine_table.sv",
    "rtl/rud_rotator.sv",
    "rtl/rud_sram.sv",
    "rtl/rud_tone_buffer.sv",
    "rtl/rud_slot_state.sv",
    "rtl/rud_tone_writer.sv",
    "rtl/rud_partition.sv",
    "rtl/rud_reset_sync.sv",
    "rtl/rud_reset_tree.sv",
    "rtl/rud_sequencer.sv",
    "rtl/rud_spine_stage.sv",
    "rtl/rud_spine.sv",
    "rtl/rud_cordic_vectoring.sv",
    "rtl/rud_loop_filter.sv",
    "rtl/rud_reciprocal_table.sv",
    "rtl/rud_tracking_loop.sv",
    "rtl/ternion_rud.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "ternion_rud_tb",
    "files": [
      "tb/ternion_rud_bench_pkg.sv",
      "tb/fft_stream_driver.sv",
      "tb/apb_master.sv",
      "tb/apb_reset_checker.sv",
      "tb/equalizer_monitor.sv",
      "tb/ternion_rud_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sweep_small",
      "+test=sweep_large",
      "+test=faults",
      "+test=pilots",
      "+test=polarity",
      "+test=drift",
      "+test=drift_single",
      "+test=resets",
      "+test=registers",
      "+test=slots",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ternion.py",
  "macros": [
    "rud_partition",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ternion_rud_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
