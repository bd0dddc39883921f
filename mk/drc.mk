# ---------------------------------------------------------------------------
# drc.mk: further draws of sign-off's DRC windows, and the windows that they cover
# ---------------------------------------------------------------------------
# Sign-off's DRC runs the deck on a drawn subset of 10 um windows (36 of the tile's 48, 108 of the top's 540),
# and --seed draws others. The tile's two seeds and the top's first 18 are those of run R26 on the release
# 1.2 layout, and the top's last four were chosen from probes of release 2.1's layout (run R34). On release
# 2.1 (tile GDS 3d0c8778..., top GDS 67c52780...) they cover 47 of the tile's 48 windows, where no probed
# seed draws window (0, 5), and only part of the top's 540, so drc-map fails and lists the windows not
# drawn (runs/r34_release_2_1.rst). On another layout of the same die a seed draws mostly the same
# windows, not all (each top draw of run R20's list shared 91 to 99 of its 108 windows between releases 1.0
# and 1.1, run R24), so the list is not known to cover a new layout until drc-map says so. A subset runs
# with the seeds on make's command line, for example DRC_SEEDS_komarno_rcp="2 5 6". Each draw is a target
# of its own with its own output folder, so `make -j N drc-draws` runs N draws side by side, DRC_CORES
# cores each. A top draw took 69 to 84 minutes on one core in run R26, with up to twelve side by side, and
# 16 to 26 minutes on three or four cores in run R34. drc-map then places every drawn window on the
# die's grid, lists the windows not covered, and fails while there is one.

DRC_SEEDS_rcp_tile    := 2 6
DRC_SEEDS_komarno_rcp := 2 5 6 7 13 15 17 22 92 101 117 125 159 182 213 254 335 383 401 403 404 408
DRC_CORES ?= 5
DRC_MAP_JOBS ?= 8
DRC_OUT   := $(BUILD)/signoff/drc

DRC_DRAWS := $(foreach level,$(LEVELS),$(foreach seed,$(DRC_SEEDS_$(level)),$(DRC_OUT)/$(level)_seed$(seed)/report.json))

.PHONY: drc-draws drc-map

drc-draws: $(DRC_DRAWS)
	@$(MAKE) --no-print-directory drc-map

# A draw that fails leaves no report.json behind (.DELETE_ON_ERROR), so it runs again next time.
$(DRC_OUT)/%/report.json: $(SIGNOFF_INPUTS)
	@mkdir -p $(DRC_OUT)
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

export DRC_SEEDS_rcp_tile DRC_SEEDS_komarno_rcp
