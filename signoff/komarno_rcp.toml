# ---------------------------------------------------------------------------
# komarno_rcp.toml: sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = ["signoff/komarno_rcp.limits.toml", "signoff/komarno_rcp.common.toml"]
design = "design.json"

[files]
synth = "build/komarno_rcp/synth/netlist.v"
def   = "build/komarno_rcp/final/final.def"
gds   = "build/komarno_rcp/final/final.gds"

# ---------------------------------------------------------------------------
# Bound checks
# ---------------------------------------------------------------------------
# The testbench again with the assertions that are bound into the design, which
# the main bench may not hold: in_ready after a rule 2 wait, and the tiles' root
# clock gates and bin_data hold. Coverage and mutants run it; the gate-level runs
# do not.
[[extra_bench]]
top       = "komarno_rcp_tb"
timescale = "1ns/1ps"
files     = ["tb/rcp_model.sv", "tb/komarno_rcp_tb.sv", "tb/komarno_rcp_checks.sv"]
plusargs  = ["+test=rings", "+test=backpressure"]
