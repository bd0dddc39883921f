# ---------------------------------------------------------------------------
# drc.mk: further draws of sign-off's DRC windows, and the windows that they cover
# ---------------------------------------------------------------------------
# Sign-off's DRC runs the deck on a drawn subset of 10 um windows (36 of the tile's 48, 108 of the top's 540),
# and --seed draws others. The seeds below are those of runs R20, R21 and R22 on the release 1.0 layout; with
# the default draw of `make signoff` in build/signoff/LEVEL they cover every window of both levels there
# (runs/r22_drc_windows.rst). On another layout of the same die a seed draws mostly the same windows, not
# all: seed 2 of the tile drew the same 36 on the layouts of releases 1.0 and 1.1, and each top draw of run
# R20's list shared 91 to 99 of its 108 windows between them (run R24). The list is therefore not known to
# cover every window of a new layout until drc-map says so; run R24 lists the windows of release 1.1 that
# its draws covered. A subset runs with the seeds on make's command line, for example
# DRC_SEEDS_komarno_rcp="2 3 4". Each draw is a target
# of its own with its own output folder, so
# `make -j N drc-draws` runs N draws side by side, DRC_CORES cores each; a top draw took 52 minutes on one
# core in run R21, a tile draw about 3.5 minutes on ten. drc-map then places every drawn window on the
# die's grid, lists the windows not covered, and fails while there is one.

DRC_SEEDS_rcp_tile    := 2 3 4 5 6
DRC_SEEDS_komarno_rcp := 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 28 37 39 41 49 50 55 63 65 68 71 72 74 \
    76 78 87 92 93 100 101 102 103 104 105 106 109 114 117 122 125 130 136 147 148 149 154 155 159 \
    162 172 173 176 180 182 183 184 191 194 201 213 216 222 224 226 230 236 238 240 249 251 254 255 \
    256 257 260 261 267 291 302 335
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

export DRC_SEEDS_rcp_tile DRC_SEEDS_komarno_rcp
