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
