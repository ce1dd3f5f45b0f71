{
  "top": "dismon",
  "files": [
    "rtl/dismon_clock_gate.sv",
    "rtl/dismon_sram_line.sv",
    "rtl/dismon_sram_hist.sv",
    "rtl/dismon_census.sv",
    "rtl/dismon_input.sv",
    "rtl/dismon_sequencer.sv",
    "rtl/dismon_window.sv",
    "rtl/dismon_lane.sv",
    "rtl/dismon_group.sv",
    "rtl/dismon_winner.sv",
    "rtl/dismon_config.sv",
    "rtl/dismon_histogram.sv",
    "rtl/dismon_monitor.sv",
    "rtl/dismon_output.sv",
    "rtl/dismon.sv"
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
    "sync": true
  },
  "bench": {
    "top": "dismon_tb",
    "files": [
      "tb/dismon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=scenes",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=3",
      "+test=gaps +seed=2",
      "+test=bars",
      "+test=frames",
      "+test=merge",
      "+test=widths",
      "+test=empty",
      "+test=reset",
      "+test=rptstall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dismon_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dismon.sdc"
    ]
  },
  "goal": {
    "figure": "mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
