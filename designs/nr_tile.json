{
  "top": "nr_tile",
  "files": [
    "rtl/tile/nr_tile_pkg.sv",
    "rtl/common/nr_clock_gate.sv",
    "rtl/tile/nr_fma_lane.sv",
    "rtl/tile/nr_compare_lane.sv",
    "rtl/tile/nr_register_file.sv",
    "rtl/tile/nr_transport.sv",
    "rtl/tile/nr_tile_control.sv",
    "rtl/tile/nr_output_queue.sv",
    "rtl/tile/nr_result_chain.sv",
    "rtl/tile/nr_tile.sv"
  ],
  "inc": [],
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
    "top": "nr_engine_tb",
    "files": [
      "rtl/macros/fakeram_256x128.sv",
      "rtl/top/nr_reset_sync.sv",
      "rtl/top/nr_reset_control.sv",
      "rtl/top/nr_sram_256x128.sv",
      "rtl/top/nr_bank_port.sv",
      "rtl/top/nr_feeder.sv",
      "rtl/top/nr_stream_decoder.sv",
      "rtl/top/nr_sequencer.sv",
      "rtl/top/nr_output_merger.sv",
      "rtl/top/nr_engine.sv",
      "tb/nr_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.column[0].tile",
    "plusargs": [
      "+test=workload",
      "+test=specials",
      "+test=config",
      "+test=config_stall +seed=7",
      "+test=backpressure +seed=1",
      "+test=bursty +seed=2",
      "+test=reset +seed=3",
      "+test=conflict",
      "+test=backpressure +seed=4",
      "+test=bursty +seed=5",
      "+test=routes",
      "+test=short_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/nr_tile/config.mk",
    "sdc": [
      "flow/nr_tile/constraints.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
