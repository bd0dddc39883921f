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
# that it lands on.
sources.VDD = [["M9", 7.8, 17.88], ["M9", 7.8, 21.88], ["M9", 7.8, 25.88], ["M9", 7.8, 29.88], ["M9", 7.8, 33.88], ["M9", 47.8, 17.88], ["M9", 47.8, 21.88], ["M9", 47.8, 25.88], ["M9", 47.8, 29.88], ["M9", 47.8, 33.88], ["M9", 87.8, 17.88], ["M9", 87.8, 21.88], ["M9", 87.8, 25.88], ["M9", 87.8, 29.88], ["M9", 87.8, 33.88], ["M9", 127.8, 17.88], ["M9", 127.8, 21.88], ["M9", 127.8, 25.88], ["M9", 127.8, 29.88], ["M9", 127.8, 33.88], ["M9", 167.8, 17.88], ["M9", 167.8, 21.88], ["M9", 167.8, 25.88], ["M9", 167.8, 29.88], ["M9", 167.8, 33.88], ["M9", 207.8, 17.88], ["M9", 207.8, 21.88], ["M9", 207.8, 25.88], ["M9", 207.8, 29.88], ["M9", 207.8, 33.88], ["M9", 247.8, 17.88], ["M9", 247.8, 21.88], ["M9", 247.8, 25.88], ["M9", 247.8, 29.88], ["M9", 247.8, 33.88], ["M9", 287.8, 17.88], ["M9", 287.8, 21.88], ["M9", 287.8, 25.88], ["M9", 287.8, 29.88], ["M9", 287.8, 33.88], ["M9", 327.8, 17.88], ["M9", 327.8, 21.88], ["M9", 327.8, 25.88], ["M9", 327.8, 29.88], ["M9", 327.8, 33.88], ["M9", 7.8, 57.88], ["M9", 7.8, 61.88], ["M9", 7.8, 65.88], ["M9", 7.8, 69.88], ["M9", 7.8, 73.88], ["M9", 47.8, 57.88], ["M9", 47.8, 61.88], ["M9", 47.8, 65.88], ["M9", 47.8, 69.88], ["M9", 47.8, 73.88], ["M9", 87.8, 57.88], ["M9", 87.8, 61.88], ["M9", 87.8, 65.88], ["M9", 87.8, 69.88], ["M9", 87.8, 73.88], ["M9", 127.8, 57.88], ["M9", 127.8, 61.88], ["M9", 127.8, 65.88], ["M9", 127.8, 69.88], ["M9", 127.8, 73.88], ["M9", 167.8, 57.88], ["M9", 167.8, 61.88], ["M9", 167.8, 65.88], ["M9", 167.8, 69.88], ["M9", 167.8, 73.88], ["M9", 207.8, 57.88], ["M9", 207.8, 61.88], ["M9", 207.8, 65.88], ["M9", 207.8, 69.88], ["M9", 207.8, 73.88], ["M9", 247.8, 57.88], ["M9", 247.8, 61.88], ["M9", 247.8, 65.88], ["M9", 247.8, 69.88], ["M9", 247.8, 73.88], ["M9", 287.8, 57.88], ["M9", 287.8, 61.88], ["M9", 287.8, 65.88], ["M9", 287.8, 69.88], ["M9", 287.8, 73.88], ["M9", 327.8, 57.88], ["M9", 327.8, 61.88], ["M9", 327.8, 65.88], ["M9", 327.8, 69.88], ["M9", 327.8, 73.88], ["M9", 7.8, 97.88], ["M9", 7.8, 101.88], ["M9", 7.8, 105.88], ["M9", 7.8, 109.88], ["M9", 7.8, 113.88], ["M9", 47.8, 97.88], ["M9", 47.8, 101.88], ["M9", 47.8, 105.88], ["M9", 47.8, 109.88], ["M9", 47.8, 113.88], ["M9", 87.8, 97.88], ["M9", 87.8, 101.88], ["M9", 87.8, 105.88], ["M9", 87.8, 109.88], ["M9", 87.8, 113.88], ["M9", 127.8, 97.88], ["M9", 127.8, 101.88], ["M9", 127.8, 105.88], ["M9", 127.8, 109.88], ["M9", 127.8, 113.88], ["M9", 167.8, 97.88], ["M9", 167.8, 101.88], ["M9", 167.8, 105.88], ["M9", 167.8, 109.88], ["M9", 167.8, 113.88], ["M9", 207.8, 97.88], ["M9", 207.8, 101.88], ["M9", 207.8, 105.88], ["M9", 207.8, 109.88], ["M9", 207.8, 113.88], ["M9", 247.8, 97.88], ["M9", 247.8, 101.88], ["M9", 247.8, 105.88], ["M9", 247.8, 109.88], ["M9", 247.8, 113.88], ["M9", 287.8, 97.88], ["M9", 287.8, 101.88], ["M9", 287.8, 105.88], ["M9", 287.8, 109.88], ["M9", 287.8, 113.88], ["M9", 327.8, 97.88], ["M9", 327.8, 101.88], ["M9", 327.8, 105.88], ["M9", 327.8, 109.88], ["M9", 327.8, 113.88]]
sources.VSS = [["M9", 25.0, 17.88], ["M9", 25.0, 21.88], ["M9", 25.0, 25.88], ["M9", 25.0, 29.88], ["M9", 25.0, 33.88], ["M9", 65.0, 17.88], ["M9", 65.0, 21.88], ["M9", 65.0, 25.88], ["M9", 65.0, 29.88], ["M9", 65.0, 33.88], ["M9", 105.0, 17.88], ["M9", 105.0, 21.88], ["M9", 105.0, 25.88], ["M9", 105.0, 29.88], ["M9", 105.0, 33.88], ["M9", 145.0, 17.88], ["M9", 145.0, 21.88], ["M9", 145.0, 25.88], ["M9", 145.0, 29.88], ["M9", 145.0, 33.88], ["M9", 185.0, 17.88], ["M9", 185.0, 21.88], ["M9", 185.0, 25.88], ["M9", 185.0, 29.88], ["M9", 185.0, 33.88], ["M9", 225.0, 17.88], ["M9", 225.0, 21.88], ["M9", 225.0, 25.88], ["M9", 225.0, 29.88], ["M9", 225.0, 33.88], ["M9", 265.0, 17.88], ["M9", 265.0, 21.88], ["M9", 265.0, 25.88], ["M9", 265.0, 29.88], ["M9", 265.0, 33.88], ["M9", 305.0, 17.88], ["M9", 305.0, 21.88], ["M9", 305.0, 25.88], ["M9", 305.0, 29.88], ["M9", 305.0, 33.88], ["M9", 25.0, 57.88], ["M9", 25.0, 61.88], ["M9", 25.0, 65.88], ["M9", 25.0, 69.88], ["M9", 25.0, 73.88], ["M9", 65.0, 57.88], ["M9", 65.0, 61.88], ["M9", 65.0, 65.88], ["M9", 65.0, 69.88], ["M9", 65.0, 73.88], ["M9", 105.0, 57.88], ["M9", 105.0, 61.88], ["M9", 105.0, 65.88], ["M9", 105.0, 69.88], ["M9", 105.0, 73.88], ["M9", 145.0, 57.88], ["M9", 145.0, 61.88], ["M9", 145.0, 65.88], ["M9", 145.0, 69.88], ["M9", 145.0, 73.88], ["M9", 185.0, 57.88], ["M9", 185.0, 61.88], ["M9", 185.0, 65.88], ["M9", 185.0, 69.88], ["M9", 185.0, 73.88], ["M9", 225.0, 57.88], ["M9", 225.0, 61.88], ["M9", 225.0, 65.88], ["M9", 225.0, 69.88], ["M9", 225.0, 73.88], ["M9", 265.0, 57.88], ["M9", 265.0, 61.88], ["M9", 265.0, 65.88], ["M9", 265.0, 69.88], ["M9", 265.0, 73.88], ["M9", 305.0, 57.88], ["M9", 305.0, 61.88], ["M9", 305.0, 65.88], ["M9", 305.0, 69.88], ["M9", 305.0, 73.88], ["M9", 25.0, 97.88], ["M9", 25.0, 101.88], ["M9", 25.0, 105.88], ["M9", 25.0, 109.88], ["M9", 25.0, 113.88], ["M9", 65.0, 97.88], ["M9", 65.0, 101.88], ["M9", 65.0, 105.88], ["M9", 65.0, 109.88], ["M9", 65.0, 113.88], ["M9", 105.0, 97.88], ["M9", 105.0, 101.88], ["M9", 105.0, 105.88], ["M9", 105.0, 109.88], ["M9", 105.0, 113.88], ["M9", 145.0, 97.88], ["M9", 145.0, 101.88], ["M9", 145.0, 105.88], ["M9", 145.0, 109.88], ["M9", 145.0, 113.88], ["M9", 185.0, 97.88], ["M9", 185.0, 101.88], ["M9", 185.0, 105.88], ["M9", 185.0, 109.88], ["M9", 185.0, 113.88], ["M9", 225.0, 97.88], ["M9", 225.0, 101.88], ["M9", 225.0, 105.88], ["M9", 225.0, 109.88], ["M9", 225.0, 113.88], ["M9", 265.0, 97.88], ["M9", 265.0, 101.88], ["M9", 265.0, 105.88], ["M9", 265.0, 109.88], ["M9", 265.0, 113.88], ["M9", 305.0, 97.88], ["M9", 305.0, 101.88], ["M9", 305.0, 105.88], ["M9", 305.0, 109.88], ["M9", 305.0, 113.88]]
