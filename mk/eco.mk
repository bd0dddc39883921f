# ---------------------------------------------------------------------------
# eco.mk: metal-only fix stage of a routed level
# ---------------------------------------------------------------------------
# The stage that made release 1.3 (commit 4feceba, which rebuilds it with its own patches, edit script and
# sign-off configuration). A fix names its level, its start's digest and its edit script on the command line:
#
#   make fix FIX_EDIT=flow/komarno_rcp/NAME.tcl FIX_START_DIGEST=eco/start.sha256 [FIX_BINDINGS=FILE]
#
# The start is the level's final DEF, checked byte for byte against the digest before anything is edited.
# The edit script joins spare cells' pins to nets (flow/metal_fix.tcl); no cell is added, moved or resized.
# None of these targets is part of make signoff or CI.

FIX        := $(BUILD)/fix
FIX_LEVEL  ?= komarno_rcp
FIX_EDIT   ?=
FIX_START_DIGEST ?=
FIX_BINDINGS ?=

FIX_START    := $(BUILD)/$(FIX_LEVEL)/final/final.def
FIX_START_DB := $(BUILD)/$(FIX_LEVEL)/final/final.odb
FIX_SCRIPTS   = flow/metal_fix.tcl $(FIX_EDIT)

CHECKS_fix := placement power_grid routed route_violations clocked timed

.PHONY: fix-start fix-start-test fix-start-check fix fix-gds fix-need

fix-need:
	@test -n "$(FIX_EDIT)" || { echo "FIX_EDIT is not set: name the fix's edit script"; exit 2; }
	@test -n "$(FIX_START_DIGEST)" || { echo "FIX_START_DIGEST is not set: name the start's sha256 file"; exit 2; }

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------
# The rebuilt start must be the released layout byte for byte; a rebuild that drifted stops the fix here.
define check_start
	@mkdir -p $(dir $(2))
	@expected=$$(cut -d' ' -f1 $(FIX_START_DIGEST)); actual=$$(sha256sum $(1) | cut -d' ' -f1); \
	if [ "$$expected" != "$$actual" ]; then \
	    echo "the fix's start $(1) is not the released final DEF: sha256 $$actual, expected $$expected"; \
	    rm -f $(2); exit 1; \
	fi; \
	echo "$$actual  $(1)" > $(2); echo "start of the fix: the released final DEF, sha256 $$actual"
endef

$(FIX)/start.ok: $(FIX_START_DB) $(FIX_START_DIGEST) | fix-need
	$(call check_start,$(FIX_START),$@)

fix-start: $(FIX)/start.ok

# The comparison on a copy of the start with one component moved by one database unit, which must stop it
fix-start-test: $(FIX_START_DB) | fix-need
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

fix-start-check:
	$(call check_start,$(FIX_CHECK_DEF),$(FIX_CHECK_OK))

# ---------------------------------------------------------------------------
# Fix
# ---------------------------------------------------------------------------
$(FIX)/fix.sha: $(FIX)/start.ok $(FIX_START_DB) $(MACRO_FILES_$(FIX_LEVEL)) FORCE
	$(call input_hash,$@,$(FIX_BINDINGS) $(FIX_START_DB) $(FIX_SCRIPTS) $(FLOW_COMMON) flow/$(FIX_LEVEL)/config.tcl \
	    constraints/$(FIX_LEVEL).func.sdc $(MACRO_FILES_$(FIX_LEVEL)),$(CHECKS_fix) $(EXTRACTOR_VERSION))

$(FIX)/final/final.odb: $(FIX)/fix.sha
	@echo "metal-only fix of $(FIX_LEVEL)"
	@mkdir -p $(FIX)/reports $(FIX)/logs $(FIX)/final
	@FLOW_LEVEL=$(FIX_LEVEL) FLOW_THREADS=$(THREADS_$(FIX_LEVEL)) FLOW_SDC=constraints/$(FIX_LEVEL).func.sdc \
	    FLOW_IN=$(FIX_START_DB) FLOW_OUT=$@ FLOW_REPORTS=$(FIX)/reports FLOW_TILE_VIEWS=$(TILE_VIEWS) \
	    FLOW_HOOK=$(LAYOUT_HOOK) FLOW_SETUP_HOOK=$(LAYOUT_SETUP_HOOK) FLOW_CHECKS="$(CHECKS_fix)" \
	    FLOW_EXTRACTOR=$(EXTRACTOR) FLOW_FIX=$(FIX_EDIT) FIX_BINDINGS=$(FIX_BINDINGS) \
	    $(call layout,flow/metal_fix.tcl,$(FIX)/logs/fix.record.json,$(THREADS_$(FIX_LEVEL)),$(FIX_LEVEL)) \
	    > $(FIX)/logs/fix.log 2>&1 || { tail -20 $(FIX)/logs/fix.log; exit 1; }

fix: $(FIX)/final/final.odb

$(FIX)/gds.sha: $(FIX)/final/final.odb $(GDS_CELLS_$(FIX_LEVEL)) FORCE
	$(call input_hash,$@,$(FIX)/final/final.def scripts/merge_gds.py $(GDS_CELLS_$(FIX_LEVEL)) $(GDS_LEFS_$(FIX_LEVEL)),gds)

$(FIX)/final/final.gds: $(FIX)/gds.sha
	@echo "GDS of the fixed $(FIX_LEVEL)"
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FIX)/final/final.def --lyt $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(GDS_LEFS_$(FIX_LEVEL)) --gds $(GDS_CELLS_$(FIX_LEVEL)) --allow-empty 'fake(ram|regfile).*' --out $@ \
	    > $(FIX)/logs/gds.log 2>&1 || { tail -20 $(FIX)/logs/gds.log; exit 1; }

fix-gds: $(FIX)/final/final.gds
