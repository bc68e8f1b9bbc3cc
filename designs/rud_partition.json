{
  "top": "rud_partition",
  "files": [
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
    "rtl/rud_partition.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/partition.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rud_partition_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
