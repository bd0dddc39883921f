# ---------------------------------------------------------------------------
# tools.mk: synthesis, layout, simulation and equivalence tools
# ---------------------------------------------------------------------------

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# Synthesis: $(call synthesize,words)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1)

# Layout: $(call layout,script,record,threads,level)
# The run record fails the step on an unconstrained endpoint, a broken supply or an illegal placement, and
# --no-guess stops it at a constraint that matches nothing.
layout = $(LAYOUT_TOOL) -exit -no_splash -threads $(3) --run-record $(2) --no-guess $(LAYOUT_ALLOW_$(4)) $(1)

# The tile's scan outputs have no timing arc in its model until the chains are stitched, so the top's scan
# outputs from the tiles are unconstrained until then, and the top skips the check for untimed ends.
LAYOUT_ALLOW_komarno_rcp := --allow STA-9716:scan_out,STA-9764:scan_out
CHECKS_SKIPPED_komarno_rcp := timed
LAYOUT_HOOK := tools/stage_checks.tcl
LAYOUT_SETUP_HOOK := tools/estimates.tcl

# Checks at the end of each layout stage
CHECKS_floorplan := clocked timed
CHECKS_pdn       := power_grid clocked timed
CHECKS_pins      := power_grid clocked timed
CHECKS_scan      := power_grid clocked timed
CHECKS_gpl       := clocked timed
CHECKS_dpl       := placement power_grid clocked timed
CHECKS_views     := clocked timed

# Layout without checks, for views and pictures
layout_plain = $(LAYOUT_TOOL) -exit -no_splash -threads $(2) $(1)

# Equivalence: $(call equivalence,job)
equivalence = $(EQUIV_TOOL) --config $(1)

# Tool versions, part of every stage's input hash
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version 2>&1 | head -1; $(EQUIV_TOOL) --version)
