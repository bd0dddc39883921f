# ---------------------------------------------------------------------------
# komarno_rcp.toml: sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = "signoff/komarno_rcp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/komarno_rcp/synth/netlist.v"
def   = "build/komarno_rcp/final/final.def"
gds   = "build/komarno_rcp/final/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/komarno_rcp.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/komarno_rcp.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "rcp_tile"
lef  = "build/rcp_tile/views/rcp_tile.lef"
gds  = "build/rcp_tile/final/final.gds"
lib  = { slow = "build/rcp_tile/views/rcp_tile_slow.lib", typical = "build/rcp_tile/views/rcp_tile_typical.lib", fast = "build/rcp_tile/views/rcp_tile_fast.lib" }

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------
# Scan ports are static in func; they get half the period like a tile port.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4715]
output_ns = [0.0, 0.4715]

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
load_ff = 4

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through rcp_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.request_level", "u_registers.acknowledge_level"]
reason = "four-phase register handshake, one level each way"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.held_*", "u_registers.held_rdata*"]
reason = "held request and read data, stable while the synchronized level is high"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
workload = "test=workload"

# Modelled bump sites on the M9 straps, 40 um apart for each net (specification,
# power grid). Each bump is a 16 um pad, modelled as five points along the strap
# that it lands on. Written by scripts/bump_sites.py --width 359.64 --height 144.72.
sources.VDD = [["M9", 7.8, 24.36], ["M9", 7.8, 28.36], ["M9", 7.8, 32.36], ["M9", 7.8, 36.36], ["M9", 7.8, 40.36], ["M9", 47.8, 24.36], ["M9", 47.8, 28.36], ["M9", 47.8, 32.36], ["M9", 47.8, 36.36], ["M9", 47.8, 40.36], ["M9", 87.8, 24.36], ["M9", 87.8, 28.36], ["M9", 87.8, 32.36], ["M9", 87.8, 36.36], ["M9", 87.8, 40.36], ["M9", 127.8, 24.36], ["M9", 127.8, 28.36], ["M9", 127.8, 32.36], ["M9", 127.8, 36.36], ["M9", 127.8, 40.36], ["M9", 167.8, 24.36], ["M9", 167.8, 28.36], ["M9", 167.8, 32.36], ["M9", 167.8, 36.36], ["M9", 167.8, 40.36], ["M9", 207.8, 24.36], ["M9", 207.8, 28.36], ["M9", 207.8, 32.36], ["M9", 207.8, 36.36], ["M9", 207.8, 40.36], ["M9", 247.8, 24.36], ["M9", 247.8, 28.36], ["M9", 247.8, 32.36], ["M9", 247.8, 36.36], ["M9", 247.8, 40.36], ["M9", 287.8, 24.36], ["M9", 287.8, 28.36], ["M9", 287.8, 32.36], ["M9", 287.8, 36.36], ["M9", 287.8, 40.36], ["M9", 327.8, 24.36], ["M9", 327.8, 28.36], ["M9", 327.8, 32.36], ["M9", 327.8, 36.36], ["M9", 327.8, 40.36], ["M9", 7.8, 64.36], ["M9", 7.8, 68.36], ["M9", 7.8, 72.36], ["M9", 7.8, 76.36], ["M9", 7.8, 80.36], ["M9", 47.8, 64.36], ["M9", 47.8, 68.36], ["M9", 47.8, 72.36], ["M9", 47.8, 76.36], ["M9", 47.8, 80.36], ["M9", 87.8, 64.36], ["M9", 87.8, 68.36], ["M9", 87.8, 72.36], ["M9", 87.8, 76.36], ["M9", 87.8, 80.36], ["M9", 127.8, 64.36], ["M9", 127.8, 68.36], ["M9", 127.8, 72.36], ["M9", 127.8, 76.36], ["M9", 127.8, 80.36], ["M9", 167.8, 64.36], ["M9", 167.8, 68.36], ["M9", 167.8, 72.36], ["M9", 167.8, 76.36], ["M9", 167.8, 80.36], ["M9", 207.8, 64.36], ["M9", 207.8, 68.36], ["M9", 207.8, 72.36], ["M9", 207.8, 76.36], ["M9", 207.8, 80.36], ["M9", 247.8, 64.36], ["M9", 247.8, 68.36], ["M9", 247.8, 72.36], ["M9", 247.8, 76.36], ["M9", 247.8, 80.36], ["M9", 287.8, 64.36], ["M9", 287.8, 68.36], ["M9", 287.8, 72.36], ["M9", 287.8, 76.36], ["M9", 287.8, 80.36], ["M9", 327.8, 64.36], ["M9", 327.8, 68.36], ["M9", 327.8, 72.36], ["M9", 327.8, 76.36], ["M9", 327.8, 80.36], ["M9", 7.8, 104.36], ["M9", 7.8, 108.36], ["M9", 7.8, 112.36], ["M9", 7.8, 116.36], ["M9", 7.8, 120.36], ["M9", 47.8, 104.36], ["M9", 47.8, 108.36], ["M9", 47.8, 112.36], ["M9", 47.8, 116.36], ["M9", 47.8, 120.36], ["M9", 87.8, 104.36], ["M9", 87.8, 108.36], ["M9", 87.8, 112.36], ["M9", 87.8, 116.36], ["M9", 87.8, 120.36], ["M9", 127.8, 104.36], ["M9", 127.8, 108.36], ["M9", 127.8, 112.36], ["M9", 127.8, 116.36], ["M9", 127.8, 120.36], ["M9", 167.8, 104.36], ["M9", 167.8, 108.36], ["M9", 167.8, 112.36], ["M9", 167.8, 116.36], ["M9", 167.8, 120.36], ["M9", 207.8, 104.36], ["M9", 207.8, 108.36], ["M9", 207.8, 112.36], ["M9", 207.8, 116.36], ["M9", 207.8, 120.36], ["M9", 247.8, 104.36], ["M9", 247.8, 108.36], ["M9", 247.8, 112.36], ["M9", 247.8, 116.36], ["M9", 247.8, 120.36], ["M9", 287.8, 104.36], ["M9", 287.8, 108.36], ["M9", 287.8, 112.36], ["M9", 287.8, 116.36], ["M9", 287.8, 120.36], ["M9", 327.8, 104.36], ["M9", 327.8, 108.36], ["M9", 327.8, 112.36], ["M9", 327.8, 116.36], ["M9", 327.8, 120.36]]
sources.VSS = [["M9", 25.0, 24.36], ["M9", 25.0, 28.36], ["M9", 25.0, 32.36], ["M9", 25.0, 36.36], ["M9", 25.0, 40.36], ["M9", 65.0, 24.36], ["M9", 65.0, 28.36], ["M9", 65.0, 32.36], ["M9", 65.0, 36.36], ["M9", 65.0, 40.36], ["M9", 105.0, 24.36], ["M9", 105.0, 28.36], ["M9", 105.0, 32.36], ["M9", 105.0, 36.36], ["M9", 105.0, 40.36], ["M9", 145.0, 24.36], ["M9", 145.0, 28.36], ["M9", 145.0, 32.36], ["M9", 145.0, 36.36], ["M9", 145.0, 40.36], ["M9", 185.0, 24.36], ["M9", 185.0, 28.36], ["M9", 185.0, 32.36], ["M9", 185.0, 36.36], ["M9", 185.0, 40.36], ["M9", 225.0, 24.36], ["M9", 225.0, 28.36], ["M9", 225.0, 32.36], ["M9", 225.0, 36.36], ["M9", 225.0, 40.36], ["M9", 265.0, 24.36], ["M9", 265.0, 28.36], ["M9", 265.0, 32.36], ["M9", 265.0, 36.36], ["M9", 265.0, 40.36], ["M9", 305.0, 24.36], ["M9", 305.0, 28.36], ["M9", 305.0, 32.36], ["M9", 305.0, 36.36], ["M9", 305.0, 40.36], ["M9", 345.0, 24.36], ["M9", 345.0, 28.36], ["M9", 345.0, 32.36], ["M9", 345.0, 36.36], ["M9", 345.0, 40.36], ["M9", 25.0, 64.36], ["M9", 25.0, 68.36], ["M9", 25.0, 72.36], ["M9", 25.0, 76.36], ["M9", 25.0, 80.36], ["M9", 65.0, 64.36], ["M9", 65.0, 68.36], ["M9", 65.0, 72.36], ["M9", 65.0, 76.36], ["M9", 65.0, 80.36], ["M9", 105.0, 64.36], ["M9", 105.0, 68.36], ["M9", 105.0, 72.36], ["M9", 105.0, 76.36], ["M9", 105.0, 80.36], ["M9", 145.0, 64.36], ["M9", 145.0, 68.36], ["M9", 145.0, 72.36], ["M9", 145.0, 76.36], ["M9", 145.0, 80.36], ["M9", 185.0, 64.36], ["M9", 185.0, 68.36], ["M9", 185.0, 72.36], ["M9", 185.0, 76.36], ["M9", 185.0, 80.36], ["M9", 225.0, 64.36], ["M9", 225.0, 68.36], ["M9", 225.0, 72.36], ["M9", 225.0, 76.36], ["M9", 225.0, 80.36], ["M9", 265.0, 64.36], ["M9", 265.0, 68.36], ["M9", 265.0, 72.36], ["M9", 265.0, 76.36], ["M9", 265.0, 80.36], ["M9", 305.0, 64.36], ["M9", 305.0, 68.36], ["M9", 305.0, 72.36], ["M9", 305.0, 76.36], ["M9", 305.0, 80.36], ["M9", 345.0, 64.36], ["M9", 345.0, 68.36], ["M9", 345.0, 72.36], ["M9", 345.0, 76.36], ["M9", 345.0, 80.36], ["M9", 25.0, 104.36], ["M9", 25.0, 108.36], ["M9", 25.0, 112.36], ["M9", 25.0, 116.36], ["M9", 25.0, 120.36], ["M9", 65.0, 104.36], ["M9", 65.0, 108.36], ["M9", 65.0, 112.36], ["M9", 65.0, 116.36], ["M9", 65.0, 120.36], ["M9", 105.0, 104.36], ["M9", 105.0, 108.36], ["M9", 105.0, 112.36], ["M9", 105.0, 116.36], ["M9", 105.0, 120.36], ["M9", 145.0, 104.36], ["M9", 145.0, 108.36], ["M9", 145.0, 112.36], ["M9", 145.0, 116.36], ["M9", 145.0, 120.36], ["M9", 185.0, 104.36], ["M9", 185.0, 108.36], ["M9", 185.0, 112.36], ["M9", 185.0, 116.36], ["M9", 185.0, 120.36], ["M9", 225.0, 104.36], ["M9", 225.0, 108.36], ["M9", 225.0, 112.36], ["M9", 225.0, 116.36], ["M9", 225.0, 120.36], ["M9", 265.0, 104.36], ["M9", 265.0, 108.36], ["M9", 265.0, 112.36], ["M9", 265.0, 116.36], ["M9", 265.0, 120.36], ["M9", 305.0, 104.36], ["M9", 305.0, 108.36], ["M9", 305.0, 112.36], ["M9", 305.0, 116.36], ["M9", 305.0, 120.36], ["M9", 345.0, 104.36], ["M9", 345.0, 108.36], ["M9", 345.0, 112.36], ["M9", 345.0, 116.36], ["M9", 345.0, 120.36]]
