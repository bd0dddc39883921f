# ---------------------------------------------------------------------------
# komarno_rcp.common.toml: top-level settings of the base and the fix
# ---------------------------------------------------------------------------
patience = 4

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
# Mutants
# ---------------------------------------------------------------------------
# In the top as the mutant check flattens it, the select logic on the reset
# synchronizer's reset net made its asynchronous assertion take effect only at
# the next clk_cfg edge, and resets failed there with no mutant on (a cfg reset
# meeting a write, seed 7 draw). Kept as written it asserts at once, as in the RTL.
[[mutants.keep]]
module = "rcp_reset_sync"
reason = "asynchronous assertion, one clk_cfg edge late when flattened with the mutant select on its reset net"

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------
# Scan ports are static in func; they get half the period like a tile port.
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
# that it lands on. Written by scripts/bump_sites.py --width 359.64 --height 143.64.
sources.VDD = [["M9", 7.8, 23.82], ["M9", 7.8, 27.82], ["M9", 7.8, 31.82], ["M9", 7.8, 35.82], ["M9", 7.8, 39.82], ["M9", 47.8, 23.82], ["M9", 47.8, 27.82], ["M9", 47.8, 31.82], ["M9", 47.8, 35.82], ["M9", 47.8, 39.82], ["M9", 87.8, 23.82], ["M9", 87.8, 27.82], ["M9", 87.8, 31.82], ["M9", 87.8, 35.82], ["M9", 87.8, 39.82], ["M9", 127.8, 23.82], ["M9", 127.8, 27.82], ["M9", 127.8, 31.82], ["M9", 127.8, 35.82], ["M9", 127.8, 39.82], ["M9", 167.8, 23.82], ["M9", 167.8, 27.82], ["M9", 167.8, 31.82], ["M9", 167.8, 35.82], ["M9", 167.8, 39.82], ["M9", 207.8, 23.82], ["M9", 207.8, 27.82], ["M9", 207.8, 31.82], ["M9", 207.8, 35.82], ["M9", 207.8, 39.82], ["M9", 247.8, 23.82], ["M9", 247.8, 27.82], ["M9", 247.8, 31.82], ["M9", 247.8, 35.82], ["M9", 247.8, 39.82], ["M9", 287.8, 23.82], ["M9", 287.8, 27.82], ["M9", 287.8, 31.82], ["M9", 287.8, 35.82], ["M9", 287.8, 39.82], ["M9", 327.8, 23.82], ["M9", 327.8, 27.82], ["M9", 327.8, 31.82], ["M9", 327.8, 35.82], ["M9", 327.8, 39.82], ["M9", 7.8, 63.82], ["M9", 7.8, 67.82], ["M9", 7.8, 71.82], ["M9", 7.8, 75.82], ["M9", 7.8, 79.82], ["M9", 47.8, 63.82], ["M9", 47.8, 67.82], ["M9", 47.8, 71.82], ["M9", 47.8, 75.82], ["M9", 47.8, 79.82], ["M9", 87.8, 63.82], ["M9", 87.8, 67.82], ["M9", 87.8, 71.82], ["M9", 87.8, 75.82], ["M9", 87.8, 79.82], ["M9", 127.8, 63.82], ["M9", 127.8, 67.82], ["M9", 127.8, 71.82], ["M9", 127.8, 75.82], ["M9", 127.8, 79.82], ["M9", 167.8, 63.82], ["M9", 167.8, 67.82], ["M9", 167.8, 71.82], ["M9", 167.8, 75.82], ["M9", 167.8, 79.82], ["M9", 207.8, 63.82], ["M9", 207.8, 67.82], ["M9", 207.8, 71.82], ["M9", 207.8, 75.82], ["M9", 207.8, 79.82], ["M9", 247.8, 63.82], ["M9", 247.8, 67.82], ["M9", 247.8, 71.82], ["M9", 247.8, 75.82], ["M9", 247.8, 79.82], ["M9", 287.8, 63.82], ["M9", 287.8, 67.82], ["M9", 287.8, 71.82], ["M9", 287.8, 75.82], ["M9", 287.8, 79.82], ["M9", 327.8, 63.82], ["M9", 327.8, 67.82], ["M9", 327.8, 71.82], ["M9", 327.8, 75.82], ["M9", 327.8, 79.82], ["M9", 7.8, 103.82], ["M9", 7.8, 107.82], ["M9", 7.8, 111.82], ["M9", 7.8, 115.82], ["M9", 7.8, 119.82], ["M9", 47.8, 103.82], ["M9", 47.8, 107.82], ["M9", 47.8, 111.82], ["M9", 47.8, 115.82], ["M9", 47.8, 119.82], ["M9", 87.8, 103.82], ["M9", 87.8, 107.82], ["M9", 87.8, 111.82], ["M9", 87.8, 115.82], ["M9", 87.8, 119.82], ["M9", 127.8, 103.82], ["M9", 127.8, 107.82], ["M9", 127.8, 111.82], ["M9", 127.8, 115.82], ["M9", 127.8, 119.82], ["M9", 167.8, 103.82], ["M9", 167.8, 107.82], ["M9", 167.8, 111.82], ["M9", 167.8, 115.82], ["M9", 167.8, 119.82], ["M9", 207.8, 103.82], ["M9", 207.8, 107.82], ["M9", 207.8, 111.82], ["M9", 207.8, 115.82], ["M9", 207.8, 119.82], ["M9", 247.8, 103.82], ["M9", 247.8, 107.82], ["M9", 247.8, 111.82], ["M9", 247.8, 115.82], ["M9", 247.8, 119.82], ["M9", 287.8, 103.82], ["M9", 287.8, 107.82], ["M9", 287.8, 111.82], ["M9", 287.8, 115.82], ["M9", 287.8, 119.82], ["M9", 327.8, 103.82], ["M9", 327.8, 107.82], ["M9", 327.8, 111.82], ["M9", 327.8, 115.82], ["M9", 327.8, 119.82]]
sources.VSS = [["M9", 25.0, 23.82], ["M9", 25.0, 27.82], ["M9", 25.0, 31.82], ["M9", 25.0, 35.82], ["M9", 25.0, 39.82], ["M9", 65.0, 23.82], ["M9", 65.0, 27.82], ["M9", 65.0, 31.82], ["M9", 65.0, 35.82], ["M9", 65.0, 39.82], ["M9", 105.0, 23.82], ["M9", 105.0, 27.82], ["M9", 105.0, 31.82], ["M9", 105.0, 35.82], ["M9", 105.0, 39.82], ["M9", 145.0, 23.82], ["M9", 145.0, 27.82], ["M9", 145.0, 31.82], ["M9", 145.0, 35.82], ["M9", 145.0, 39.82], ["M9", 185.0, 23.82], ["M9", 185.0, 27.82], ["M9", 185.0, 31.82], ["M9", 185.0, 35.82], ["M9", 185.0, 39.82], ["M9", 225.0, 23.82], ["M9", 225.0, 27.82], ["M9", 225.0, 31.82], ["M9", 225.0, 35.82], ["M9", 225.0, 39.82], ["M9", 265.0, 23.82], ["M9", 265.0, 27.82], ["M9", 265.0, 31.82], ["M9", 265.0, 35.82], ["M9", 265.0, 39.82], ["M9", 305.0, 23.82], ["M9", 305.0, 27.82], ["M9", 305.0, 31.82], ["M9", 305.0, 35.82], ["M9", 305.0, 39.82], ["M9", 345.0, 23.82], ["M9", 345.0, 27.82], ["M9", 345.0, 31.82], ["M9", 345.0, 35.82], ["M9", 345.0, 39.82], ["M9", 25.0, 63.82], ["M9", 25.0, 67.82], ["M9", 25.0, 71.82], ["M9", 25.0, 75.82], ["M9", 25.0, 79.82], ["M9", 65.0, 63.82], ["M9", 65.0, 67.82], ["M9", 65.0, 71.82], ["M9", 65.0, 75.82], ["M9", 65.0, 79.82], ["M9", 105.0, 63.82], ["M9", 105.0, 67.82], ["M9", 105.0, 71.82], ["M9", 105.0, 75.82], ["M9", 105.0, 79.82], ["M9", 145.0, 63.82], ["M9", 145.0, 67.82], ["M9", 145.0, 71.82], ["M9", 145.0, 75.82], ["M9", 145.0, 79.82], ["M9", 185.0, 63.82], ["M9", 185.0, 67.82], ["M9", 185.0, 71.82], ["M9", 185.0, 75.82], ["M9", 185.0, 79.82], ["M9", 225.0, 63.82], ["M9", 225.0, 67.82], ["M9", 225.0, 71.82], ["M9", 225.0, 75.82], ["M9", 225.0, 79.82], ["M9", 265.0, 63.82], ["M9", 265.0, 67.82], ["M9", 265.0, 71.82], ["M9", 265.0, 75.82], ["M9", 265.0, 79.82], ["M9", 305.0, 63.82], ["M9", 305.0, 67.82], ["M9", 305.0, 71.82], ["M9", 305.0, 75.82], ["M9", 305.0, 79.82], ["M9", 345.0, 63.82], ["M9", 345.0, 67.82], ["M9", 345.0, 71.82], ["M9", 345.0, 75.82], ["M9", 345.0, 79.82], ["M9", 25.0, 103.82], ["M9", 25.0, 107.82], ["M9", 25.0, 111.82], ["M9", 25.0, 115.82], ["M9", 25.0, 119.82], ["M9", 65.0, 103.82], ["M9", 65.0, 107.82], ["M9", 65.0, 111.82], ["M9", 65.0, 115.82], ["M9", 65.0, 119.82], ["M9", 105.0, 103.82], ["M9", 105.0, 107.82], ["M9", 105.0, 111.82], ["M9", 105.0, 115.82], ["M9", 105.0, 119.82], ["M9", 145.0, 103.82], ["M9", 145.0, 107.82], ["M9", 145.0, 111.82], ["M9", 145.0, 115.82], ["M9", 145.0, 119.82], ["M9", 185.0, 103.82], ["M9", 185.0, 107.82], ["M9", 185.0, 111.82], ["M9", 185.0, 115.82], ["M9", 185.0, 119.82], ["M9", 225.0, 103.82], ["M9", 225.0, 107.82], ["M9", 225.0, 111.82], ["M9", 225.0, 115.82], ["M9", 225.0, 119.82], ["M9", 265.0, 103.82], ["M9", 265.0, 107.82], ["M9", 265.0, 111.82], ["M9", 265.0, 115.82], ["M9", 265.0, 119.82], ["M9", 305.0, 103.82], ["M9", 305.0, 107.82], ["M9", 305.0, 111.82], ["M9", 305.0, 115.82], ["M9", 305.0, 119.82], ["M9", 345.0, 103.82], ["M9", 345.0, 107.82], ["M9", 345.0, 111.82], ["M9", 345.0, 115.82], ["M9", 345.0, 119.82]]
