# ---------------------------------------------------------------------------
# measure.mk: the project's own measurements of tile and top
# ---------------------------------------------------------------------------

BUILD           ?= build
PYTHON          ?= python3
MEASURE_THREADS ?= 4
MEASURE_OUT     ?= $(BUILD)/measure
MEASURE_SCRIPTS := scripts/measure

include tools/measure_tools.mk

# Recursion into the same makefiles, whether this file is included or given with -f
MEASURE_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------
# The tile's 58% is a density, held to within two points either way
UTIL_MAX_PCT        := 60.0
UTIL_MIN_PCT        := 56.0
SLVT_MAX_PCT        := 32.0
GATED_MIN_PCT       := 90.0
IDLE_MAX_PCT        := 15.0
PARTIAL_MAX_PCT     := 40.0
PORT_SKEW_MAX_PCT   := 5.0
# Each SRAM at full rate: the statement's 4 and 2 mW scaled by the access rate, 943 / 833, rounded up
SRAM_FULL_RATE_MW   := fakeregfile_128x64 4.53 fakeram7_256x32 2.27

# A power figure rests on the bench's activity only where nearly every pin has some.
MIN_ANNOTATED_PCT   := 95.0

# Release 1.1: hold buffers and placed cells of each level's own, and the reach of every broadcast field
HOLD_MAX_rcp_tile     := 250
HOLD_MAX_komarno_rcp  := 2000
CELLS_MAX_rcp_tile    := 14800
CELLS_MAX_komarno_rcp := 31000
REACH_MAX_UM          := 200

# Release 1.2: spare cell islands, their area share of each level's standard cells and their reach
SPARE_SHARE_MIN_PCT          := 1.0
SPARE_SHARE_MAX_PCT          := 3.0
SPARE_REACH_MAX_UM_rcp_tile    := 15.0
SPARE_REACH_MAX_UM_komarno_rcp := 30.0

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# The routed levels, as the flow's final stage writes them. Each may be set on make's command line, for
# example MEASURE_TILE_DEF=build/rcp_tile/6_dpl.def for the placed tile. The kit has one set of extraction
# rules, so one SPEF serves every corner; CORNER in a SPEF name would stand for slow, typical or fast.
MEASURE_TILE_DEF     ?= $(BUILD)/rcp_tile/final/final.def
MEASURE_TILE_DB      ?= $(BUILD)/rcp_tile/final/final.odb
MEASURE_TOP_DB       ?= $(BUILD)/komarno_rcp/final/final.odb
MEASURE_TILE_NETLIST ?= $(BUILD)/rcp_tile/final/final.v
MEASURE_TOP_NETLIST  ?= $(BUILD)/komarno_rcp/final/final.v
MEASURE_TILE_SPEF    ?= $(BUILD)/rcp_tile/final/final.spef
MEASURE_TOP_SPEF     ?= $(BUILD)/komarno_rcp/final/final.spef
MEASURE_TILE_VIEWS   ?= $(BUILD)/rcp_tile/views
MEASURE_TOP_SDC      ?= constraints/komarno_rcp.func.sdc
MEASURE_RTL          ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

spef_at = $(subst CORNER,$(2),$(MEASURE_$(1)_SPEF))

MEASURE_TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7

# The tile whose power is reported by group beside the top's
MEASURE_REPORT_TILE := u_tile0

# Ports with a budget of the specification, whose registers are held to the skew limit
MEASURE_PORTS := in_* pt_* out_* cfg_*

# Simulation: the bench of the design description, the SRAM and clock gate models, and the kit's cells
MEASURE_BENCH       = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MEASURE_BENCH_TOP   = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
MEASURE_PERIOD_NS   = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
MEASURE_MODELS     := models/fakeregfile_128x64.sv models/fakeram7_256x32.sv $(wildcard models/cells/*.sv)
MEASURE_CELLS      := $(MEASURE_OUT)/cells
MEASURE_XCHECK_TOP := komarno_rcp_xcheck_tb
MEASURE_XCHECK_FILES ?= $(MEASURE_RTL) $(MEASURE_MODELS) tb/rcp_model.sv tb/$(MEASURE_XCHECK_TOP).sv

# The four-state run takes a few microseconds; one that is still running after this has hung.
MEASURE_XCHECK_LIMIT_NS := 100000

export FLOW_HOME MEASURE_THREADS

# ---------------------------------------------------------------------------
# Running a measurement
# ---------------------------------------------------------------------------
# $(call measure_run,log name,command)
# Prints the figures and verdicts of the log. A command that fails without a MISS, or passes without a
# PASS, could not measure, and fails with status 2.
define measure_run
	@mkdir -p $(MEASURE_OUT)
	@$(2) > $(MEASURE_OUT)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|MISS|ERROR|note:)' $(MEASURE_OUT)/$(1).log; \
	if [ $$status -eq 0 ] && grep -q '^PASS' $(MEASURE_OUT)/$(1).log && ! grep -q '^MISS' $(MEASURE_OUT)/$(1).log; then exit 0; fi; \
	if [ $$status -eq 1 ] && grep -q '^MISS' $(MEASURE_OUT)/$(1).log; then exit 1; fi; \
	grep -q '^ERROR' $(MEASURE_OUT)/$(1).log || tail -5 $(MEASURE_OUT)/$(1).log; \
	echo "ERROR $(1) could not measure (status $$status); see $(MEASURE_OUT)/$(1).log"; exit 2
endef

# $(call each,targets): every target runs, and the call fails if one did
each = failed=""; for target in $(1); do $(MEASURE_MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

MEASURE_TARGETS := measure-util measure-vt measure-gated measure-repair measure-reach measure-spares measure-power \
	measure-skew measure-flat measure-scan measure-xcheck
REPAIR_LEVELS := rcp_tile komarno_rcp
REPAIR_STAGES := 6_dpl 7_cts 8_grt 9_route 10_eco
SKEW_CORNERS := slow typical fast
FLAT_CORNERS := slow fast
SCAN_LEVELS  := rcp_tile komarno_rcp

.PHONY: measure $(MEASURE_TARGETS) $(addprefix measure-skew-,$(SKEW_CORNERS)) $(addprefix measure-repair-,$(REPAIR_LEVELS)) \
	repair-stages $(addprefix measure-spares-,$(REPAIR_LEVELS)) \
	$(addprefix measure-flat-,$(FLAT_CORNERS)) $(addprefix measure-scan-,$(SCAN_LEVELS)) measure-selftest power-excerpts

measure:
	@$(call each,$(MEASURE_TARGETS))

# ---------------------------------------------------------------------------
# Layout and netlists
# ---------------------------------------------------------------------------
measure-util:
	$(call measure_run,util,MEASURE_LEVEL=rcp_tile MEASURE_DEF=$(MEASURE_TILE_DEF) \
	    MEASURE_UTIL_MAX_PCT=$(UTIL_MAX_PCT) MEASURE_UTIL_MIN_PCT=$(UTIL_MIN_PCT) $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/utilization.tcl)

measure-vt:
	$(call measure_run,vt,MEASURE_SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	    MEASURE_PARTITIONS="rcp_tile:$(MEASURE_TILE_NETLIST) komarno_rcp:$(MEASURE_TOP_NETLIST)" \
	    $(MEASURE_TCL) $(MEASURE_SCRIPTS)/vt_share.tcl)

measure-gated:
	$(call measure_run,gated,MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_TILE_NETLIST=$(MEASURE_TILE_NETLIST) \
	    MEASURE_TILES="$(MEASURE_TILES)" MEASURE_GATED_MIN_PCT=$(GATED_MIN_PCT) \
	    $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/gated_flops.tcl)

# Repair buffers by kind and by the first cell that they feed, on each routed level, against the limits above
MEASURE_DB_rcp_tile    = $(MEASURE_TILE_DB)
MEASURE_DB_komarno_rcp = $(MEASURE_TOP_DB)

measure-repair:
	@$(call each,$(addprefix measure-repair-,$(REPAIR_LEVELS)))

$(addprefix measure-repair-,$(REPAIR_LEVELS)): measure-repair-%:
	$(call measure_run,repair_$*,REPAIR_DB=$(MEASURE_DB_$*) REPAIR_LABEL=$* REPAIR_HOLD_MAX=$(HOLD_MAX_$*) \
	    REPAIR_CELLS_MAX=$(CELLS_MAX_$*) $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/repair_cells.tcl)

# The same counts at each stage's database from placement on, without limits, for the run records
repair-stages:
	@for level in $(REPAIR_LEVELS); do for stage in $(REPAIR_STAGES) final/final; do \
	    echo "== $$level $$stage"; \
	    REPAIR_DB=$(BUILD)/$$level/$$stage.odb REPAIR_LABEL=$$level $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/repair_cells.tcl \
	        2>&1 | grep -E '^(FIGURE|ERROR|  )' || exit 2; \
	done; done

# Reach of each shared broadcast field on the routed top
# Spare islands of each routed level, against the placement stage that put them down
MEASURE_SPARES_START_rcp_tile    ?= $(BUILD)/rcp_tile/5_gpl.def
MEASURE_SPARES_START_komarno_rcp ?= $(BUILD)/komarno_rcp/5_gpl.def

measure-spares:
	@$(call each,$(addprefix measure-spares-,$(REPAIR_LEVELS)))

$(addprefix measure-spares-,$(REPAIR_LEVELS)): measure-spares-%:
	$(call measure_run,spares_$*,SPARES_DB=$(MEASURE_DB_$*) SPARES_START_DEF=$(MEASURE_SPARES_START_$*) SPARES_LABEL=$* \
	    SPARES_REACH_MAX_UM=$(SPARE_REACH_MAX_UM_$*) SPARES_SHARE_MIN_PCT=$(SPARE_SHARE_MIN_PCT) \
	    SPARES_SHARE_MAX_PCT=$(SPARE_SHARE_MAX_PCT) $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/spares.tcl)

measure-reach:
	$(call measure_run,reach,REACH_DB=$(MEASURE_TOP_DB) REACH_MAX_UM=$(REACH_MAX_UM) \
	    $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/broadcast_reach.tcl)

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
measure-skew:
	@$(call each,$(addprefix measure-skew-,$(SKEW_CORNERS)))

$(addprefix measure-skew-,$(SKEW_CORNERS)): measure-skew-%:
	$(call measure_run,skew_$*,MEASURE_CORNER=$* MEASURE_SKEW_MAX_PCT=$(PORT_SKEW_MAX_PCT) \
	    MEASURE_PORTS="$(MEASURE_PORTS)" MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
	    MEASURE_TOP_SPEF=$(call spef_at,TOP,$*) MEASURE_TOP_SDC=$(MEASURE_TOP_SDC) \
	    MEASURE_TILE_LEF=$(MEASURE_TILE_VIEWS)/rcp_tile.lef MEASURE_TILE_LIB=$(MEASURE_TILE_VIEWS)/rcp_tile_$*.lib \
	    $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/port_skew.tcl)

measure-flat:
	@$(call each,$(addprefix measure-flat-,$(FLAT_CORNERS)))

# The top alone first, whose figures the flat run compares with
$(addprefix measure-flat-,$(FLAT_CORNERS)): measure-flat-%:
	@mkdir -p $(MEASURE_OUT)
	@rm -f $(MEASURE_OUT)/flat_top_$*.figures
	@MEASURE_VIEW=top $(FLAT_WORDS) $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/flat_timing.tcl \
	    > $(MEASURE_OUT)/flat_top_$*.log 2>&1 || { grep '^ERROR' $(MEASURE_OUT)/flat_top_$*.log; \
	    echo "ERROR the top alone could not be timed; see $(MEASURE_OUT)/flat_top_$*.log"; exit 2; }
	@grep '^FIGURE' $(MEASURE_OUT)/flat_top_$*.log
	$(call measure_run,flat_$*,MEASURE_VIEW=flat $(FLAT_WORDS) $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/flat_timing.tcl)

FLAT_WORDS = MEASURE_CORNER=$* MEASURE_TOP_FIGURES=$(MEASURE_OUT)/flat_top_$*.figures MEASURE_TILES="$(MEASURE_TILES)" \
	MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_TILE_NETLIST=$(MEASURE_TILE_NETLIST) \
	MEASURE_TOP_SPEF=$(call spef_at,TOP,$*) MEASURE_TILE_SPEF=$(call spef_at,TILE,$*) \
	MEASURE_TOP_SDC=$(MEASURE_TOP_SDC) MEASURE_TILE_LIB=$(MEASURE_TILE_VIEWS)/rcp_tile_$*.lib

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
$(MEASURE_CELLS)/physical.v: $(MEASURE_SCRIPTS)/cell_models.sh
	@bash $(MEASURE_SCRIPTS)/cell_models.sh $(MEASURE_CELLS)

SIM_WORDS = MEASURE_OUT=$(MEASURE_OUT) MEASURE_LAYOUT="$(MEASURE_LAYOUT)" MEASURE_SIM="$(MEASURE_SIM)" \
	MEASURE_TCL="$(MEASURE_TCL)" MEASURE_CELLS=$(MEASURE_CELLS) MEASURE_MODELS="$(MEASURE_MODELS)" \
	MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_TILE_NETLIST=$(MEASURE_TILE_NETLIST)

# MEASURE_ACTIVITY_<load> may name an activity file to use in place of that load's simulation.
measure-power: $(MEASURE_CELLS)/physical.v
	$(call measure_run,power,$(SIM_WORDS) MEASURE_BENCH="$(MEASURE_BENCH)" MEASURE_BENCH_TOP=$(MEASURE_BENCH_TOP) \
	    MEASURE_PERIOD_NS=$(MEASURE_PERIOD_NS) MEASURE_TOP_SPEF=$(call spef_at,TOP,typical) \
	    MEASURE_TILE_SPEF=$(call spef_at,TILE,typical) MEASURE_TOP_SDC=$(MEASURE_TOP_SDC) \
	    MEASURE_TILES="$(MEASURE_TILES)" MEASURE_REPORT_TILE=$(MEASURE_REPORT_TILE) MEASURE_EXCLUDE=u_passthrough \
	    MEASURE_SRAM_MW="$(SRAM_FULL_RATE_MW)" \
	    MEASURE_MIN_ANNOTATED_PCT=$(MIN_ANNOTATED_PCT) MEASURE_IDLE_MAX_PCT=$(IDLE_MAX_PCT) \
	    MEASURE_PARTIAL_MAX_PCT=$(PARTIAL_MAX_PCT) MEASURE_ACTIVITY_workload=$(MEASURE_ACTIVITY_workload) \
	    MEASURE_ACTIVITY_partial=$(MEASURE_ACTIVITY_partial) MEASURE_ACTIVITY_idle=$(MEASURE_ACTIVITY_idle) \
	    bash $(MEASURE_SCRIPTS)/power.sh)

# Excerpts of the group reports for runs/, from the last measure-power, which this target does not run.
# LABEL names the build that the reports come from.
POWER_EXCERPTS_OUT ?= runs

power-excerpts:
	@test -n "$(LABEL)" || { echo "ERROR name the build of the power reports with LABEL=..."; exit 2; }
	@$(PYTHON) scripts/power_excerpts.py --reports $(MEASURE_OUT)/power --label "$(LABEL)" --out $(POWER_EXCERPTS_OUT)

measure-scan:
	@$(call each,$(addprefix measure-scan-,$(SCAN_LEVELS)))

$(addprefix measure-scan-,$(SCAN_LEVELS)): measure-scan-%: $(MEASURE_CELLS)/physical.v
	$(call measure_run,scan_$*,$(SIM_WORDS) bash $(MEASURE_SCRIPTS)/scan_shift.sh $*)

measure-xcheck:
	$(call measure_run,xcheck,MEASURE_OUT=$(MEASURE_OUT) MEASURE_SIM="$(MEASURE_SIM)" \
	    MEASURE_XCHECK_FILES="$(MEASURE_XCHECK_FILES)" MEASURE_XCHECK_TOP=$(MEASURE_XCHECK_TOP) \
	    MEASURE_PERIOD_NS=$(MEASURE_PERIOD_NS) MEASURE_XCHECK_LIMIT_NS=$(MEASURE_XCHECK_LIMIT_NS) \
	    bash $(MEASURE_SCRIPTS)/four_state.sh)

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# Each measurement runs once more on an input with a known fault, and must report a MISS there. The spoiled
# inputs and their logs stay in $(SELFTEST).
SELFTEST := $(MEASURE_OUT)/selftest
SELFTEST_TARGETS := selftest-util selftest-vt selftest-gated selftest-repair selftest-reach selftest-spares selftest-power \
	selftest-excerpts selftest-skew selftest-flat selftest-scan selftest-xcheck
.PHONY: $(SELFTEST_TARGETS)

measure-selftest:
	@$(call each,$(SELFTEST_TARGETS))

# $(call expect_miss,name,make words)
define expect_miss
	@echo "self-test of $(1)"
	@$(MEASURE_MAKE) $(2) MEASURE_OUT=$(SELFTEST)/$(1) > $(SELFTEST)/$(1).log 2>&1; status=$$?; \
	grep -E '^(MISS|ERROR)' $(SELFTEST)/$(1).log | sed -e 's/^/  /'; \
	if [ $$status -ne 0 ] && grep -q '^MISS' $(SELFTEST)/$(1).log && ! grep -q '^ERROR' $(SELFTEST)/$(1).log; then \
	    echo "PASS selftest_$(1) the measurement fails on the spoiled input"; \
	else \
	    echo "MISS selftest_$(1) the measurement did not report a miss on the spoiled input; see $(SELFTEST)/$(1).log"; \
	    exit 1; \
	fi
endef

# The upper half of the rows removed, which halves the core
selftest-util:
	@mkdir -p $(SELFTEST)
	@test -r $(MEASURE_TILE_DEF) || { echo "ERROR missing file $(MEASURE_TILE_DEF)"; exit 2; }
	@awk '/^DIEAREA/ { top = $$(NF - 2) / 2 } \
	      /^ROW / { if ($$5 + 0 >= top) next } { print }' $(MEASURE_TILE_DEF) > $(SELFTEST)/tile_half_rows.def
	$(call expect_miss,util,measure-util MEASURE_TILE_DEF=$(SELFTEST)/tile_half_rows.def)

# Every cell renamed to its SLVT flavour
selftest-vt:
	@mkdir -p $(SELFTEST)
	@test -r $(MEASURE_TILE_NETLIST) || { echo "ERROR missing file $(MEASURE_TILE_NETLIST)"; exit 2; }
	@sed -E 's/_ASAP7_75t_(R|L)\b/_ASAP7_75t_SL/g' $(MEASURE_TILE_NETLIST) > $(SELFTEST)/tile_slvt.v
	$(call expect_miss,vt,measure-vt MEASURE_TILE_NETLIST=$(SELFTEST)/tile_slvt.v)

# The tile's flip-flops moved off their clock gates onto the clock port
selftest-gated:
	@mkdir -p $(SELFTEST)
	@MEASURE_SPOIL=ungate MEASURE_NETLIST=$(MEASURE_TILE_NETLIST) MEASURE_SPOILED=$(SELFTEST)/tile_ungated.v \
	    $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/spoil.tcl > $(SELFTEST)/spoil_gated.log 2>&1 \
	    || { tail -3 $(SELFTEST)/spoil_gated.log; exit 2; }
	$(call expect_miss,gated,measure-gated MEASURE_TILE_NETLIST=$(SELFTEST)/tile_ungated.v)

# The top's routed database counted against the tile's limits
selftest-repair:
	@mkdir -p $(SELFTEST)
	$(call expect_miss,repair,measure-repair-rcp_tile MEASURE_TILE_DB=$(MEASURE_TOP_DB))

# The feeder's oscillator registers moved to the west edge of the spine
selftest-reach:
	@mkdir -p $(SELFTEST)
	@MEASURE_SPOIL=far_oscillator MEASURE_DB=$(MEASURE_TOP_DB) MEASURE_SPOILED=$(SELFTEST)/top_far_oscillator.odb \
	    $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/spoil_db.tcl > $(SELFTEST)/spoil_reach.log 2>&1 \
	    || { tail -3 $(SELFTEST)/spoil_reach.log; exit 2; }
	$(call expect_miss,reach,measure-reach MEASURE_TOP_DB=$(SELFTEST)/top_far_oscillator.odb)

# The tile's island at the core's south-west corner removed
selftest-spares:
	@mkdir -p $(SELFTEST)
	@MEASURE_SPOIL=no_island MEASURE_DB=$(MEASURE_TILE_DB) MEASURE_SPOILED=$(SELFTEST)/tile_no_island.odb \
	    $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/spoil_db.tcl > $(SELFTEST)/spoil_spares.log 2>&1 \
	    || { tail -3 $(SELFTEST)/spoil_spares.log; exit 2; }
	$(call expect_miss,spares,measure-spares-rcp_tile MEASURE_TILE_DB=$(SELFTEST)/tile_no_island.odb)

# Full-load activity given to the idle and partial loads; the workload's own activity comes from a power run
selftest-power:
	@mkdir -p $(SELFTEST)
	@test -s $(MEASURE_OUT)/power/workload.saif || $(MEASURE_MAKE) measure-power || true
	@test -s $(MEASURE_OUT)/power/workload.saif \
	    || { echo "ERROR no workload activity in $(MEASURE_OUT)/power"; exit 2; }
	$(call expect_miss,power,measure-power MEASURE_ACTIVITY_workload=$(abspath $(MEASURE_OUT)/power/workload.saif) \
	    MEASURE_ACTIVITY_partial=$(abspath $(MEASURE_OUT)/power/workload.saif) \
	    MEASURE_ACTIVITY_idle=$(abspath $(MEASURE_OUT)/power/workload.saif))

# The clock row of the full-load group report renamed, which the excerpt generator must refuse
EXCERPT_REPORTS := $(addprefix $(MEASURE_OUT)/power/,$(foreach load,workload partial idle,$(load).txt $(load).groups.txt))

selftest-excerpts:
	@echo "self-test of excerpts"
	@mkdir -p $(SELFTEST)/excerpts/power
	@cp $(EXCERPT_REPORTS) $(SELFTEST)/excerpts/power/ \
	    || { echo "ERROR no power reports in $(MEASURE_OUT)/power; run measure-power first"; exit 2; }
	@sed -i -e 's/^group clock /group clock_tree /' $(SELFTEST)/excerpts/power/workload.groups.txt
	@! cmp -s $(MEASURE_OUT)/power/workload.groups.txt $(SELFTEST)/excerpts/power/workload.groups.txt \
	    || { echo "ERROR the clock row of $(MEASURE_OUT)/power/workload.groups.txt was not found"; exit 2; }
	@$(PYTHON) scripts/power_excerpts.py --reports $(SELFTEST)/excerpts/power --label self-test \
	    --out $(SELFTEST)/excerpts > $(SELFTEST)/excerpts.log 2>&1; status=$$?; \
	sed -e 's/^/  /' $(SELFTEST)/excerpts.log; \
	if [ $$status -ne 0 ] && grep -q 'unparsed line' $(SELFTEST)/excerpts.log; then \
	    echo "PASS selftest_excerpts the generator fails on the spoiled report"; \
	else \
	    echo "MISS selftest_excerpts the generator took the spoiled report; see $(SELFTEST)/excerpts.log"; \
	    exit 1; \
	fi

# Sixteen buffers ahead of one port register's clock
selftest-skew:
	@mkdir -p $(SELFTEST)
	@MEASURE_SPOIL=delay MEASURE_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_TILE_LEF=$(MEASURE_TILE_VIEWS)/rcp_tile.lef \
	    MEASURE_SPOILED=$(SELFTEST)/top_delayed.v $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/spoil.tcl \
	    > $(SELFTEST)/spoil_skew.log 2>&1 || { tail -3 $(SELFTEST)/spoil_skew.log; exit 2; }
	$(call expect_miss,skew,measure-skew-slow MEASURE_TOP_NETLIST=$(SELFTEST)/top_delayed.v)

# The core clock's period cut to 400 ps
selftest-flat:
	@mkdir -p $(SELFTEST)
	@sed -e 's/^set core_period 833.0$$/set core_period 400.0/' $(MEASURE_TOP_SDC) > $(SELFTEST)/top_fast_clock.sdc
	@! cmp -s $(MEASURE_TOP_SDC) $(SELFTEST)/top_fast_clock.sdc \
	    || { echo "ERROR the period line of $(MEASURE_TOP_SDC) was not found"; exit 2; }
	$(call expect_miss,flat,measure-flat-slow MEASURE_TOP_SDC=$(SELFTEST)/top_fast_clock.sdc)

# One flip-flop in a tile chain with its scan enable tied low
selftest-scan:
	@mkdir -p $(SELFTEST)
	@MEASURE_SPOIL=scan_enable MEASURE_NETLIST=$(MEASURE_TILE_NETLIST) MEASURE_SPOILED=$(SELFTEST)/tile_scan_enable.v \
	    $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/spoil.tcl > $(SELFTEST)/spoil_scan.log 2>&1 \
	    || { tail -3 $(SELFTEST)/spoil_scan.log; exit 2; }
	$(call expect_miss,scan,measure-scan-rcp_tile MEASURE_TILE_NETLIST=$(SELFTEST)/tile_scan_enable.v)

# The core reset pin disconnected from its synchronizer, so that the core never leaves the unknown state
selftest-xcheck:
	@mkdir -p $(SELFTEST)/rtl
	@sed -e 's/\(\.rst_in_n *\)(rst_core_n)/\1(1'"'"'b1)/' rtl/komarno_rcp.sv > $(SELFTEST)/rtl/komarno_rcp.sv
	@! cmp -s rtl/komarno_rcp.sv $(SELFTEST)/rtl/komarno_rcp.sv \
	    || { echo "ERROR the core reset synchronizer's input was not found in rtl/komarno_rcp.sv"; exit 2; }
	$(call expect_miss,xcheck,measure-xcheck \
	    MEASURE_XCHECK_FILES="$(subst rtl/komarno_rcp.sv,$(SELFTEST)/rtl/komarno_rcp.sv,$(MEASURE_XCHECK_FILES))")
