# ---------------------------------------------------------------------------
# rcp_tile.toml: sign-off configuration of the correlator tile
# ---------------------------------------------------------------------------
include = "signoff/rcp_tile.limits.toml"
design = "designs/rcp_tile.json"

[files]
synth = "build/rcp_tile/synth/netlist.v"
def   = "build/rcp_tile/final/final.def"
gds   = "build/rcp_tile/final/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rcp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rcp_tile.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets of the tile
# ---------------------------------------------------------------------------
[[timing.port]]
name      = "fd_*"
modes     = ["func"]
input_ns  = [0.0, 0.4165]

[[timing.port]]
name      = "bin_*"
modes     = ["func"]
output_ns = [0.0, 0.4165]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.4165]

# Scan ports are static in func; they get half the period like the other tile ports.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4165]
output_ns = [0.0, 0.4165]

# In shift every functional port gets half the 5 ns shift period, because the
# func budgets (5 ns on the register port) would leave no time at 5 ns.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads of a neighbouring block's port register, derived in the specification
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 2

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no reset synchronizer to bypass; the port keeps the tile's pin list uniform with the top"

# ---------------------------------------------------------------------------
# Bound checks
# ---------------------------------------------------------------------------
# The testbench again with the assertions that are bound into the design, which
# the main bench may not hold: the tile's root clock gate and bin_data hold, and
# in_ready after a rule 2 wait. Coverage and mutants run it; the gate-level runs
# do not.
[[extra_bench]]
top       = "komarno_rcp_tb"
timescale = "1ns/1ps"
files     = ["rtl/rcp_sync.sv", "rtl/rcp_reset_sync.sv", "rtl/rcp_ingest_ram.sv", "rtl/rcp_tap_ram.sv",
             "rtl/rcp_quarter_wave.sv", "rtl/rcp_oscillator.sv", "rtl/rcp_run_control.sv", "rtl/rcp_ingest.sv",
             "rtl/rcp_tap_store.sv", "rtl/rcp_feeder.sv", "rtl/rcp_bin_fifo.sv", "rtl/rcp_collector.sv",
             "rtl/rcp_cfg_port.sv", "rtl/rcp_registers.sv", "rtl/rcp_passthrough.sv", "rtl/komarno_rcp.sv",
             "models/fakeregfile_128x64.sv", "models/fakeram7_256x32.sv",
             "tb/rcp_model.sv", "tb/komarno_rcp_tb.sv", "tb/komarno_rcp_checks.sv"]
plusargs  = ["+test=rings", "+test=backpressure"]
