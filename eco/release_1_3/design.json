{
  "top": "komarno_rcp",
  "files": [
    "build/komarno_rcp_eco/src/rtl/rcp_clock_gate.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_sync.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_reset_sync.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_ingest_ram.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_tap_ram.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_round_saturate.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_bin_scaler.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_rotator.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_correlator.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_tile.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_quarter_wave.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_oscillator.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_run_control.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_ingest.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_tap_store.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_feeder.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_bin_fifo.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_collector.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_cfg_port.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_registers.sv",
    "build/komarno_rcp_eco/src/rtl/rcp_passthrough.sv",
    "build/komarno_rcp_eco/src/rtl/komarno_rcp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "build/komarno_rcp_eco/src/tb/rcp_model.sv",
      "build/komarno_rcp_eco/src/tb/komarno_rcp_tb.sv"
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
  "model": "build/komarno_rcp_eco/src/tb/rcp_model.sv",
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
