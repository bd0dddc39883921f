# ---------------------------------------------------------------------------
# tools.mk: synthesis, layout, simulation and equivalence tools
# ---------------------------------------------------------------------------

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# Synthesis: $(call synthesize,words)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1)

# Words of each level's synthesis. At 833 ps gatesyn's high effort gave the tile 1.5% less cell area and 4.5%
# fewer placed cells than its default, for about 2 minutes more (run R32).
SYNTH_WORDS_rcp_tile    := effort=high
SYNTH_WORDS_komarno_rcp :=

# Layout: $(call layout,script,record,threads,level)
# The run record fails the step on an unconstrained endpoint, a broken supply or an illegal placement, and
# --no-guess stops it at a constraint that matches nothing.
layout = $(LAYOUT_TOOL) -exit -no_splash -threads $(3) --run-record $(2) --no-guess $(LAYOUT_ALLOW) $(LAYOUT_ALLOW_$(4)) $(1)

# With the slow and fast libraries in one session, the fast XNOR2 and XOR2 cells lack an arc group of the
# slow ones, which the timer reports and passes by at that corner alone. The run checks at the end of such a
# stage name no corner and are made at the first, the slow one.
LAYOUT_ALLOW := --allow STA-1122 --allow STA-1556
# The tile's core fills its die, so the rails of its first and last rows stand half a rail width outside it.
# The global router leaves those halves out of its blockages, which changes nothing inside.
LAYOUT_ALLOW += --allow GRT-0041
# The SRAMs have a typical view only, which every corner of a session reads again.
LAYOUT_ALLOW += --allow STA-1140
# The technology file's density rules for M5 pads are checked by no routing step; the KLayout deck judges them.
LAYOUT_ALLOW += --allow DRT-9890

LAYOUT_HOOK := tools/stage_checks.tcl
LAYOUT_SETUP_HOOK := tools/estimates.tcl

# Checks at the end of each layout stage
CHECKS_floorplan := clocked timed
CHECKS_pdn       := power_grid clocked timed
CHECKS_pins      := power_grid clocked timed
CHECKS_scan      := power_grid clocked timed
CHECKS_gpl       := clocked timed
CHECKS_stitch    := clocked timed
CHECKS_dpl       := placement power_grid clocked timed
CHECKS_cts       := placement power_grid clocked timed
CHECKS_grt       := placement power_grid clocked timed
CHECKS_drt       := placement power_grid routed clocked timed
CHECKS_eco       := placement power_grid routed clocked timed
CHECKS_final     := placement power_grid routed route_violations clocked timed
CHECKS_views     := clocked timed

# Layout without checks, for views and pictures
layout_plain = $(LAYOUT_TOOL) -exit -no_splash -threads $(2) $(1)

# Testbench run with the design's registers and memories in two states from a chosen start, the testbench
# itself in four: $(call simulate_start,state,design module,file list,top,plusargs), where state is zero or the
# seed of random values.
simulate_start = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 2 -f $(3) --top $(4) \
    --two-state=$$(if [ "$(1)" = zero ]; then echo 0; else echo random:$(1); fi) --two-state-module $(2) $(5)

# Equivalence: $(call equivalence,job)
equivalence = $(EQUIV_TOOL) --config $(1)

# Tool versions, part of every stage's input hash
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version 2>&1 | head -1; $(EQUIV_TOOL) --version)
