# ---------------------------------------------------------------------------
# eco.mk: release 1.3 fix of the routed top, metal only
# ---------------------------------------------------------------------------

FIX        := $(BUILD)/komarno_rcp_eco
FIX_LEVEL  := komarno_rcp
FIX_DESIGN := eco/design.json

# Patched copies of the RTL and testbench
FIX_PATCHES := eco/rtl.patch eco/tb.patch
FIX_SOURCES := $(wildcard rtl/*.sv tb/*.sv)
FIX_FILES    = $(call json_files,$(FIX_DESIGN))

# Start: release 1.2's final top DEF after fill, checked against the digest of run R28
FIX_START        := $(BUILD)/komarno_rcp/final/final.def
FIX_START_DB     := $(BUILD)/komarno_rcp/final/final.odb
FIX_START_DIGEST := eco/start.sha256

# Cell functions for the net finder
FIX_LIBERTY = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach vt,RVT LVT SLVT,\
    $(firstword $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

FIX_SCRIPTS := flow/metal_fix.tcl flow/komarno_rcp/cfg_err.tcl

CHECKS_fix := placement power_grid routed route_violations clocked timed

.PHONY: fix-sources fix-synth fix-start fix-start-test fix-find fix fix-gds

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
$(FIX)/src/inputs.sha: FORCE
	$(call input_hash,$@,$(FIX_PATCHES) $(FIX_SOURCES),patch)

$(FIX)/src/patched: $(FIX)/src/inputs.sha
	@echo "patched sources of the fix"
	@rm -rf $(FIX)/src/rtl $(FIX)/src/tb
	@cp -r rtl tb $(FIX)/src/
	@chmod -R u+w $(FIX)/src/rtl $(FIX)/src/tb
	@for patch in $(FIX_PATCHES); do \
	    patch -p1 -s -d $(FIX)/src --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

fix-sources: $(FIX)/src/patched

# ---------------------------------------------------------------------------
# Equivalence reference
# ---------------------------------------------------------------------------
# The patched RTL is synthesized as the top is, and is never placed.
$(FIX)/synth/inputs.sha: $(FIX)/src/patched $(MACRO_FILES_komarno_rcp) FORCE
	$(call input_hash,$@,$(FIX_FILES) tools/synth.tcl constraints/komarno_rcp.func.sdc $(MACRO_FILES_komarno_rcp),$(BLACKBOX_komarno_rcp))

$(FIX)/synth/netlist.v: $(FIX)/synth/inputs.sha
	@echo "synthesis of the patched komarno_rcp"
	@rm -rf $(FIX)/synth/stages
	@printf '%s\n' $(abspath $(FIX_FILES)) > $(FIX)/synth/files.txt
	@$(call synthesize,top=komarno_rcp out=$(FIX)/synth sdc=constraints/komarno_rcp.func.sdc \
	    files=$(FIX)/synth/files.txt params="" blackbox="$(BLACKBOX_komarno_rcp)" \
	    macro_libs="$(MACRO_LIBS_komarno_rcp)" threads=$(THREADS_komarno_rcp)) > $(FIX)/synth/synth.log 2>&1 \
	    || { tail -20 $(FIX)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst)' $(FIX)/synth/results.txt

fix-synth: $(FIX)/synth/netlist.v

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------
# The rebuilt start must be the released layout byte for byte; a rebuild that drifted stops the fix here.
define check_start
	@mkdir -p $(dir $(2))
	@expected=$$(cut -d' ' -f1 $(FIX_START_DIGEST)); actual=$$(sha256sum $(1) | cut -d' ' -f1); \
	if [ "$$expected" != "$$actual" ]; then \
	    echo "the fix's start $(1) is not release 1.2's final top DEF: sha256 $$actual, expected $$expected"; \
	    rm -f $(2); exit 1; \
	fi; \
	echo "$$actual  $(1)" > $(2); echo "start of the fix: release 1.2's final top DEF, sha256 $$actual"
endef

$(FIX)/start.ok: $(FIX_START_DB) $(FIX_START_DIGEST)
	$(call check_start,$(FIX_START),$@)

fix-start: $(FIX)/start.ok

# The comparison on a copy of the start with one component moved by one database unit, which must stop it
fix-start-test: $(FIX_START_DB)
	@mkdir -p $(FIX)/start_test
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    place = re.search(r"\+ PLACED \( (-?\d+) ", text); \
	    sys.stdout.write(text[:place.start(1)] + str(int(place.group(1)) + 1) + text[place.end(1):])' \
	    $(FIX_START) > $(FIX)/start_test/moved.def
	@! cmp -s $(FIX_START) $(FIX)/start_test/moved.def || { echo "the copy of the start was not changed"; exit 2; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fix-start-check \
	    FIX_CHECK_DEF=$(FIX)/start_test/moved.def FIX_CHECK_OK=$(FIX)/start_test/start.ok \
	    > $(FIX)/start_test/check.log 2>&1; then \
	    echo "the start check passed a changed start"; exit 1; \
	fi
	@sed -e 's/^/  /' $(FIX)/start_test/check.log | grep -v '^  make'
	@echo "the start check stopped at a changed start, as it must"

.PHONY: fix-start-check
fix-start-check:
	$(call check_start,$(FIX_CHECK_DEF),$(FIX_CHECK_OK))

# ---------------------------------------------------------------------------
# Fix
# ---------------------------------------------------------------------------
$(FIX)/fix/bindings.tcl: $(FIX)/start.ok scripts/eco/find_nets.py
	@echo "nets and spares of the fix"
	@mkdir -p $(FIX)/fix $(FIX)/reports
	@$(PYTHON) scripts/eco/find_nets.py --def $(FIX_START) --liberty $(FIX_LIBERTY) --out $@ \
	    --report $(FIX)/reports/find_nets.txt > $(FIX)/fix/find_nets.log 2>&1 \
	    || { tail -20 $(FIX)/fix/find_nets.log; rm -f $@; exit 1; }

fix-find: $(FIX)/fix/bindings.tcl

$(FIX)/fix.sha: $(FIX)/fix/bindings.tcl $(FIX_START_DB) $(MACRO_FILES_komarno_rcp) FORCE
	$(call input_hash,$@,$(FIX)/fix/bindings.tcl $(FIX_START_DB) $(FIX_SCRIPTS) $(FLOW_COMMON) flow/$(FIX_LEVEL)/config.tcl \
	    constraints/$(FIX_LEVEL).func.sdc $(MACRO_FILES_komarno_rcp),$(CHECKS_fix) $(EXTRACTOR_VERSION))

$(FIX)/final/final.odb: $(FIX)/fix.sha
	@echo "metal-only fix of $(FIX_LEVEL)"
	@mkdir -p $(FIX)/reports $(FIX)/logs $(FIX)/final
	@FLOW_LEVEL=$(FIX_LEVEL) FLOW_THREADS=$(THREADS_komarno_rcp) FLOW_SDC=constraints/$(FIX_LEVEL).func.sdc \
	    FLOW_IN=$(FIX_START_DB) FLOW_OUT=$@ FLOW_REPORTS=$(FIX)/reports FLOW_TILE_VIEWS=$(TILE_VIEWS) \
	    FLOW_HOOK=$(LAYOUT_HOOK) FLOW_SETUP_HOOK=$(LAYOUT_SETUP_HOOK) FLOW_CHECKS="$(CHECKS_fix)" \
	    FLOW_EXTRACTOR=$(EXTRACTOR) FLOW_FIX=flow/komarno_rcp/cfg_err.tcl FIX_BINDINGS=$(FIX)/fix/bindings.tcl \
	    $(call layout,flow/metal_fix.tcl,$(FIX)/logs/fix.record.json,$(THREADS_komarno_rcp),$(FIX_LEVEL)) \
	    > $(FIX)/logs/fix.log 2>&1 || { tail -20 $(FIX)/logs/fix.log; exit 1; }

fix: $(FIX)/final/final.odb

$(FIX)/gds.sha: $(FIX)/final/final.odb $(GDS_CELLS_komarno_rcp) FORCE
	$(call input_hash,$@,$(FIX)/final/final.def scripts/merge_gds.py $(GDS_CELLS_komarno_rcp) $(GDS_LEFS_komarno_rcp),gds)

$(FIX)/final/final.gds: $(FIX)/gds.sha
	@echo "GDS of the fixed $(FIX_LEVEL)"
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FIX)/final/final.def --lyt $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(GDS_LEFS_komarno_rcp) --gds $(GDS_CELLS_komarno_rcp) --allow-empty 'fake(ram|regfile).*' --out $@ \
	    > $(FIX)/logs/gds.log 2>&1 || { tail -20 $(FIX)/logs/gds.log; exit 1; }

fix-gds: $(FIX)/final/final.gds

# ---------------------------------------------------------------------------
# Measurements of the fixed top
# ---------------------------------------------------------------------------
# The project's measurements with the fixed top in place of release 1.2's, the patched RTL and the patched
# testbench, whose workload gives the power figures. The tile is release 1.2's.
FIX_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FIX_DESIGN)"))["bench"]["files"]))')
FIX_MEASURE_OUT ?= $(BUILD)/measure_fix
FIX_MEASURE = MEASURE_OUT=$(FIX_MEASURE_OUT) MEASURE_TOP_DB=$(FIX)/final/final.odb \
    MEASURE_TOP_NETLIST=$(FIX)/final/final.v MEASURE_TOP_SPEF=$(FIX)/final/final.spef \
    MEASURE_RTL="$(FIX_FILES)" MEASURE_BENCH="$(FIX_BENCH)" \
    MEASURE_XCHECK_FILES="$(FIX_FILES) $(MEASURE_MODELS) $(FIX)/src/tb/rcp_model.sv $(FIX)/src/tb/komarno_rcp_xcheck_tb.sv"

.PHONY: measure-fix
measure-fix: $(FIX)/final/final.odb $(FIX)/src/patched
	@$(MAKE) --no-print-directory measure $(FIX_MEASURE)

# ---------------------------------------------------------------------------
# Views of the fixed top
# ---------------------------------------------------------------------------
$(FIX)/views.sha: $(FIX)/final/final.odb FORCE
	$(call input_hash,$@,$< flow/views.tcl $(FLOW_COMMON) flow/$(FIX_LEVEL)/config.tcl constraints/$(FIX_LEVEL).func.sdc,views)

$(FIX)/views/$(FIX_LEVEL).lef $(foreach corner,slow typical fast,$(FIX)/views/$(FIX_LEVEL)_$(corner).lib) &: $(FIX)/views.sha
	@echo "views of the fixed $(FIX_LEVEL)"
	@mkdir -p $(FIX)/views $(FIX)/logs
	@for corner in slow typical fast; do \
	    FLOW_LEVEL=$(FIX_LEVEL) FLOW_THREADS=$(THREADS_komarno_rcp) FLOW_CORNER=$$corner FLOW_TILE_VIEWS=$(TILE_VIEWS) \
	    FLOW_SDC=constraints/$(FIX_LEVEL).func.sdc FLOW_IN=$(FIX)/final/final.odb FLOW_OUT=$(FIX)/views \
	    FLOW_REPORTS=$(FIX)/reports FLOW_SETUP_HOOK=$(LAYOUT_SETUP_HOOK) \
	    $(call layout_plain,flow/views.tcl,$(THREADS_komarno_rcp)) > $(FIX)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(FIX)/logs/views_$$corner.log; exit 1; }; \
	done

views-fix: $(FIX)/views/$(FIX_LEVEL).lef

# ---------------------------------------------------------------------------
# Self-tests of the fix's own checks
# ---------------------------------------------------------------------------
# The net finder on a start whose command_write register drives nothing, which leaves no write strobe to
# find, and the window check on a coverage table with no window drawn. Both must fail.
FIX_SELFTEST := $(FIX)/selftest

.PHONY: fix-selftest
fix-selftest: fix-start-test
	@mkdir -p $(FIX_SELFTEST)
	@sed -e 's/ ( u_registers\.command_write\$$_DFF_P_ QN )//' $(FIX_START) > $(FIX_SELFTEST)/no_write.def
	@! cmp -s $(FIX_START) $(FIX_SELFTEST)/no_write.def || { echo "the spoiled start was not changed"; exit 2; }
	@if $(PYTHON) scripts/eco/find_nets.py --def $(FIX_SELFTEST)/no_write.def --liberty $(FIX_LIBERTY) \
	    --out $(FIX_SELFTEST)/bindings.tcl --report $(FIX_SELFTEST)/find_nets.txt > $(FIX_SELFTEST)/find_nets.log 2>&1; \
	then echo "the net finder found every net on a start without the write strobe"; exit 1; fi
	@tail -1 $(FIX_SELFTEST)/find_nets.log | sed -e 's/^/  /'
	@echo "the net finder failed on the spoiled start, as it must"
	@test -s $(DRC_OUT)/komarno_rcp_eco.windows.csv || { echo "no window table; run fix-drc-map first"; exit 2; }
	@awk -F, 'BEGIN { OFS = "," } NR > 1 { $$5 = "" } { print }' $(DRC_OUT)/komarno_rcp_eco.windows.csv \
	    > $(FIX_SELFTEST)/windows.csv
	@if $(PYTHON) scripts/eco/changed_windows.py --start $(FIX_START) --final $(FIX)/final/final.def \
	    --windows $(FIX_SELFTEST)/windows.csv > $(FIX_SELFTEST)/windows.log 2>&1; \
	then echo "the window check passed with the changed windows undrawn"; exit 1; fi
	@tail -1 $(FIX_SELFTEST)/windows.log | sed -e 's/^/  /'
	@echo "the window check failed with the changed windows undrawn, as it must"

# ---------------------------------------------------------------------------
# Pictures of the fixed top
# ---------------------------------------------------------------------------
# The whole top and the register block's part of the spine, with the spares that the fix uses marked. The
# window holds the register block (block specification, section 12.2).
FIX_SPARES_USED := nand1 nor1 nor2 ao1 aoi oai dff1 inv1 ao2
FIX_WINDOW      := 155,84,195,138

.PHONY: fix-pictures
fix-pictures: $(FIX)/final/final.odb
	@mkdir -p $(PICTURE_LOGS)
	@island=$$(sed -n 's/^set fix_island //p' $(FIX)/fix/bindings.tcl); \
	used=$$(for kind in $(FIX_SPARES_USED); do printf '%s_%s,' $$island $$kind; done | sed 's/,$$//'); \
	for view in blocks window; do \
	    window=""; width=$(BLOCK_PICTURE_WIDTH); \
	    [ $$view = window ] && { window="--window $(FIX_WINDOW)"; width=700; }; \
	    $(KLAYOUT_PYTHON) scripts/block_picture.py --def $(FIX)/final/final.def --lef $(GDS_LEFS_komarno_rcp) \
	        --tile rcp_tile --group "spares used by the fix=$$used" --group 'register block=u_registers' \
	        --group 'other spare islands=spare_' $$window --width $$width --out runs/komarno_rcp_fix_$$view.png \
	        > $(PICTURE_LOGS)/komarno_rcp_fix_$$view.log 2>&1 || { tail -5 $(PICTURE_LOGS)/komarno_rcp_fix_$$view.log; exit 1; }; \
	    echo "runs/komarno_rcp_fix_$$view.png"; \
	done

# ---------------------------------------------------------------------------
# Paths of the fix
# ---------------------------------------------------------------------------
# Setup and hold through the fix's new nets, and hold at the two scan inputs that it rewired, in each mode
# at the slow and fast corners, with the fixed top's SPEF and the tile's views.
FIX_PATH_RUNS := func.slow func.fast shift.slow shift.fast

.PHONY: fix-paths
fix-paths: $(FIX)/final/final.odb
	@$(call each,$(addprefix fix-paths-,$(FIX_PATH_RUNS)))

$(addprefix fix-paths-,$(FIX_PATH_RUNS)): fix-paths-%: $(FIX)/final/final.odb
	$(call measure_run,fix_paths_$*,MEASURE_CORNER=$(word 2,$(subst ., ,$*)) FIX_MODE=$(word 1,$(subst ., ,$*)) \
	    FIX_SDC=constraints/komarno_rcp.$(word 1,$(subst ., ,$*)).sdc MEASURE_TOP_NETLIST=$(FIX)/final/final.v \
	    MEASURE_TOP_SPEF=$(FIX)/final/final.spef MEASURE_TILE_LEF=$(TILE_LEF) \
	    MEASURE_TILE_LIB=$(TILE_VIEWS)/rcp_tile_$(word 2,$(subst ., ,$*)).lib FIX_NETS='cfg_err_*' \
	    FIX_SCAN_PINS="$$(sed -n 's/^set fix_island //p' $(FIX)/fix/bindings.tcl)_dff1/SI $$(sed -n 's/^set fix_scan_to {\(.*\)}/\1/p' $(FIX)/fix/bindings.tcl)/SI" \
	    $(MEASURE_LAYOUT) scripts/eco/fix_paths.tcl)
