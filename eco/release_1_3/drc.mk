# ---------------------------------------------------------------------------
# drc.mk: further draws of sign-off's DRC windows, and the windows that they cover
# ---------------------------------------------------------------------------
# Sign-off's DRC runs the deck on a drawn subset of 10 um windows (36 of the tile's 48, 108 of the top's 540),
# and --seed draws others. The seeds below are those of run R26 on the release 1.2 layout (tile GDS
# b8fd4d02..., top GDS df7ed3ac...). The top's were chosen from probes of that layout and drawn in the run,
# and the tile's two were drawn on the same tile GDS before it. With the default draw of `make signoff` in
# build/signoff/LEVEL they cover all 48 windows of the tile but only 393 of the top's 540, so drc-map fails
# on the top and lists the 147 windows not drawn (runs/r26_drc_windows.rst). On another layout of the same
# die a seed draws mostly the same windows, not all (each top draw of run R20's list shared 91 to 99 of its
# 108 windows between releases 1.0 and 1.1, run R24), so the list is not known to cover a new layout until
# drc-map says so. A subset runs with the seeds on make's command line, for example
# DRC_SEEDS_komarno_rcp="2 5 6". Each draw is a target of its own with its own output folder, so
# `make -j N drc-draws` runs N draws side by side, DRC_CORES cores each. A top draw took 69 to 84 minutes
# on one core in run R26, with up to twelve side by side. drc-map then places every drawn window on the
# die's grid, lists the windows not covered, and fails while there is one.

DRC_SEEDS_rcp_tile    := 2 6
DRC_SEEDS_komarno_rcp := 2 5 6 7 13 15 17 22 92 101 117 125 159 182 213 254 335 383
DRC_CORES ?= 5
DRC_MAP_JOBS ?= 8
DRC_OUT   := $(BUILD)/signoff/drc

DRC_DRAWS := $(foreach level,$(LEVELS),$(foreach seed,$(DRC_SEEDS_$(level)),$(DRC_OUT)/$(level)_seed$(seed)/report.json))

.PHONY: drc-draws drc-map

drc-draws: $(DRC_DRAWS)
	@$(MAKE) --no-print-directory drc-map

# A draw that fails leaves no report.json behind (.DELETE_ON_ERROR), so it runs again next time.
$(DRC_OUT)/%/report.json: $(SIGNOFF_INPUTS)
	@level=$$(echo $* | sed 's/_seed[0-9]*$$//'); seed=$$(echo $* | sed 's/.*_seed//'); \
	echo "DRC draw $$seed of $$level"; \
	signoff run signoff/$$level.toml --only drc --seed $$seed -j $(DRC_CORES) --out $(DRC_OUT)/$* \
	    > $(DRC_OUT)/$*.log 2>&1 || { tail -20 $(DRC_OUT)/$*.log; rm -f $@; exit 1; }; \
	tail -1 $(DRC_OUT)/$*.log

# The default draw of each level is that of the last `make signoff`; it must be there.
drc-map:
	@set -o pipefail; status=0; for level in $(LEVELS); do \
	    test -d $(BUILD)/signoff/$$level/drc || { echo "drc-map: no default draw in $(BUILD)/signoff/$$level"; exit 2; }; \
	    draws="default=$(BUILD)/signoff/$$level"; \
	    for seed in $$(eval echo \$$DRC_SEEDS_$$level); do draws="$$draws seed$$seed=$(DRC_OUT)/$${level}_seed$$seed"; done; \
	    echo "== $$level"; \
	    $(KLAYOUT_PYTHON) scripts/drc_windows.py --jobs $(DRC_MAP_JOBS) --csv $(DRC_OUT)/$$level.windows.csv $$draws \
	        | grep -v '^seed[0-9]*:' || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------------
# DRC windows of the fix
# ---------------------------------------------------------------------------
# Every DRC window that holds a wire or via changed by the fix must be drawn on the fixed layout. The changed
# windows come from the wiring of the start and final DEFs; the seeds below add draws to the default draw of
# komarno_rcp_eco's sign-off run, and were chosen from the windows that they drew on release 1.2 (run R26).
FIX_DRC_SEEDS := 2 5
FIX_DRC_DRAWS := $(foreach seed,$(FIX_DRC_SEEDS),$(DRC_OUT)/komarno_rcp_eco_seed$(seed)/report.json)

.PHONY: fix-drc fix-drc-map
fix-drc: $(FIX_DRC_DRAWS)
	@$(MAKE) --no-print-directory fix-drc-map

fix-drc-map:
	@test -d $(BUILD)/signoff/komarno_rcp_eco/drc || { echo "fix-drc-map: no default draw in $(BUILD)/signoff/komarno_rcp_eco"; exit 2; }
	@draws="default=$(BUILD)/signoff/komarno_rcp_eco"; \
	for seed in $(FIX_DRC_SEEDS); do draws="$$draws seed$$seed=$(DRC_OUT)/komarno_rcp_eco_seed$$seed"; done; \
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --jobs $(DRC_MAP_JOBS) --csv $(DRC_OUT)/komarno_rcp_eco.windows.csv $$draws \
	    > $(DRC_OUT)/komarno_rcp_eco.windows.log; status=$$?; \
	[ $$status -le 1 ] || { cat $(DRC_OUT)/komarno_rcp_eco.windows.log; exit 2; }
	@$(PYTHON) scripts/eco/changed_windows.py --start $(FIX_START) --final $(FIX)/final/final.def \
	    --windows $(DRC_OUT)/komarno_rcp_eco.windows.csv

export DRC_SEEDS_rcp_tile DRC_SEEDS_komarno_rcp
