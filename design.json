{
  "top": "komarno_rcp",
  "files": [
    "rtl/rcp_clock_gate.sv",
    "rtl/rcp_sync.sv",
    "rtl/rcp_reset_sync.sv",
    "rtl/rcp_ingest_ram.sv",
    "rtl/rcp_tap_ram.sv",
    "rtl/rcp_round_saturate.sv",
    "rtl/rcp_bin_scaler.sv",
    "rtl/rcp_rotator.sv",
    "rtl/rcp_correlator.sv",
    "rtl/rcp_tile.sv",
    "rtl/rcp_quarter_wave.sv",
    "rtl/rcp_oscillator.sv",
    "rtl/rcp_run_control.sv",
    "rtl/rcp_ingest.sv",
    "rtl/rcp_tap_store.sv",
    "rtl/rcp_feeder.sv",
    "rtl/rcp_bin_fifo.sv",
    "rtl/rcp_collector.sv",
    "rtl/rcp_cfg_port.sv",
    "rtl/rcp_registers.sv",
    "rtl/rcp_passthrough.sv",
    "rtl/komarno_rcp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "komarno_rcp_tb",
    "files": [
      "tb/rcp_model.sv",
      "tb/komarno_rcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle,partial",
      "+test=backpressure",
      "+test=shortcodes",
      "+test=arith",
      "+test=registers,cfg_err",
      "+test=taps",
      "+test=framing,passthrough",
      "+test=resets",
      "+test=control",
      "+test=lastpass",
      "+test=rings"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rcp_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "rcp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/komarno_rcp/config.tcl",
    "sdc": [
      "constraints/komarno_rcp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_period",
    "claimed": 2156
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
