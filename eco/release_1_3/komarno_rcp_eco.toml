# ---------------------------------------------------------------------------
# komarno_rcp_eco.toml: sign-off configuration of the release 1.3 fix
# ---------------------------------------------------------------------------
include = ["signoff/komarno_rcp.limits.toml", "signoff/komarno_rcp.common.toml"]
name = "komarno_rcp_eco"
design = "eco/design.json"

# The patched RTL's synthesis is the equivalence reference; the layout is release 1.2's routed top with the fix.
[files]
synth = "build/komarno_rcp_eco/synth/netlist.v"
def   = "build/komarno_rcp_eco/final/final.def"
gds   = "build/komarno_rcp_eco/final/final.gds"

# ---------------------------------------------------------------------------
# Bound checks
# ---------------------------------------------------------------------------
# The patched testbench again with the assertions that are bound into the design, which
# the main bench may not hold: in_ready after a rule 2 wait, and the tiles' root
# clock gates and bin_data hold. Coverage and mutants run it; the gate-level runs
# do not.
[[extra_bench]]
top       = "komarno_rcp_tb"
timescale = "1ns/1ps"
files     = ["build/komarno_rcp_eco/src/tb/rcp_model.sv", "build/komarno_rcp_eco/src/tb/komarno_rcp_tb.sv",
             "build/komarno_rcp_eco/src/tb/komarno_rcp_checks.sv"]
plusargs  = ["+test=rings", "+test=backpressure"]

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------
# The start is release 1.2's final top DEF, whose digest make checks before the fix runs.
[frozen]
start = "build/komarno_rcp/final/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# The fix's wires stand on M1 to M7 and their vias V1 to V6. Every other metal and via layer is held.
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_x06y05_dff1"]
reason = "spare_x06y05_dff1 holds CFG_ERR, so its clock pin leaves the tie-low net for the settings clock's leaf net clknet_leaf_1__08580_"

# No cell moves, changes size, comes or goes. The bound on rerouted nets is twice the 23 nets whose pins
# the fix changes (block specification, section 12.4).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 46
