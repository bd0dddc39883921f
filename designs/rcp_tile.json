{
  "top": "rcp_tile",
  "files": [
    "rtl/rcp_clock_gate.sv",
    "rtl/rcp_round_saturate.sv",
    "rtl/rcp_bin_scaler.sv",
    "rtl/rcp_rotator.sv",
    "rtl/rcp_correlator.sv",
    "rtl/rcp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "komarno_rcp_tb",
    "files": [
      "rtl/rcp_sync.sv",
      "rtl/rcp_reset_sync.sv",
      "rtl/rcp_ingest_ram.sv",
      "rtl/rcp_tap_ram.sv",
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
      "rtl/komarno_rcp.sv",
      "models/fakeregfile_128x64.sv",
      "models/fakeram7_256x32.sv",
      "tb/rcp_model.sv",
      "tb/komarno_rcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=idle,partial",
      "+test=backpressure",
      "+test=shortcodes",
      "+test=arith",
      "+test=registers",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcp_tile/config.tcl",
    "sdc": [
      "constraints/rcp_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
