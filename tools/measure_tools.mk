# ---------------------------------------------------------------------------
# measure_tools.mk: tools behind the project's own measurements
# ---------------------------------------------------------------------------

ifndef LAYOUT_TOOL
include tools/tools.mk
endif

# Layout and timing sessions on DEF, netlists and parasitics
MEASURE_LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(MEASURE_THREADS)

# Simulation runs: run and activity, see the script
MEASURE_SIM = bash tools/measure_sim.sh

# Scripts that read text alone
MEASURE_TCL = tclsh
