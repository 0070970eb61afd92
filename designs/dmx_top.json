{
  "top": "dmx_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_64x21.sv",
    "rtl/sram_128x64.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/slice_ingress.sv",
    "rtl/jc_decoder.sv",
    "rtl/position_generator.sv",
    "rtl/gmp_accumulator.sv",
    "rtl/fifo_decoder.sv",
    "rtl/gmp_engine.sv",
    "rtl/odu2_context.sv",
    "rtl/slice_front.sv",
    "rtl/bank_writer.sv",
    "rtl/egress_reader.sv",
    "rtl/slice_config.sv",
    "rtl/demux_slice.sv",
    "rtl/switch_config.sv",
    "rtl/map_store.sv",
    "rtl/switch_lane.sv",
    "rtl/slot_switch.sv",
    "rtl/ingress_station.sv",
    "rtl/partition_station.sv",
    "rtl/egress_station.sv",
    "rtl/calendar_generator.sv",
    "rtl/config_decoder.sv",
    "rtl/dmx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dmx_top_tb",
    "files": [
      "tb/dmx_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=odu2_errors",
      "+test=resets"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/odu.py",
  "macros": [
    "fakeram7_64x21",
    "fakeram7_128x64",
    "demux_slice",
    "slot_switch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmx_top.tcl",
    "sdc": [
      "constraints/dmx_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_switch_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
