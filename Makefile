# ---------------------------------------------------------------------------
# Makefile: synthesis, floorplan and placement of tile and top
# ---------------------------------------------------------------------------

include tools/tools.mk

SHELL   := /bin/bash
BUILD   ?= build
PYTHON  ?= python3
LAGS    ?= 6
LEVELS  := rcp_tile komarno_rcp

THREADS_rcp_tile    ?= 4
THREADS_komarno_rcp ?= 8

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# ---------------------------------------------------------------------------
# Environment
# ---------------------------------------------------------------------------
# FLOW_HOME holds the flow's ASAP7 platform (LEF, Liberty, GDS and layer map). PYTHON_EXE is a Python with
# the klayout module, for the GDS merge, pictures, DRC windows and hand-off checks. Both are checked before
# anything is built, so that a target stops at once rather than at its first GDS.
ifeq ($(wildcard $(FLOW_HOME)/platforms/asap7/lef),)
$(error FLOW_HOME is $(if $(FLOW_HOME),$(FLOW_HOME),not set), which has no platforms/asap7: set FLOW_HOME to the flow's folder, for example /opt/orfs/flow)
endif
KLAYOUT_GOALS := signoff gds gds-% pictures handoff handoff-% drc-% release%
ifneq ($(filter $(KLAYOUT_GOALS),$(MAKECMDGOALS)),)
ifeq ($(strip $(PYTHON_EXE)),)
$(error PYTHON_EXE is not set: set it to a Python with the klayout module, for example /opt/eda/bin/python3)
endif
ifneq ($(shell $(PYTHON_EXE) -c 'import klayout.db' > /dev/null 2>&1 && echo ok),ok)
$(error PYTHON_EXE ($(PYTHON_EXE)) has no klayout module: set it to a Python that has one)
endif
endif

.PHONY: all synth floorplan place route eco gds pictures views signoff handoff handoff-check handoff-check-test handoff-models ci ci-flow equiv check-floorplan check-floorplan-gpl check-floorplan-test early clean FORCE
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# The file lists come from the design descriptions; both may be given on the command line instead.
json_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
FILES_rcp_tile    ?= $(call json_files,designs/rcp_tile.json)
FILES_komarno_rcp ?= $(call json_files,design.json)

PARAMS_rcp_tile    := LAGS=$(LAGS)
PARAMS_komarno_rcp :=
BLACKBOX_rcp_tile    :=
BLACKBOX_komarno_rcp := rcp_tile

PLATFORM  := $(FLOW_HOME)/platforms/asap7
SRAM_LIBS := $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib
SRAM_LEFS := $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef

TILE_VIEWS := $(BUILD)/rcp_tile/views
TILE_LEF   := $(TILE_VIEWS)/rcp_tile.lef
TILE_LIBS  := $(TILE_VIEWS)/rcp_tile_slow.lib $(TILE_VIEWS)/rcp_tile_typical.lib $(TILE_VIEWS)/rcp_tile_fast.lib

MACRO_LIBS_rcp_tile    :=
MACRO_LIBS_komarno_rcp := $(SRAM_LIBS) $(TILE_VIEWS)/rcp_tile_slow.lib
MACRO_FILES_rcp_tile    :=
MACRO_FILES_komarno_rcp := $(SRAM_LEFS) $(SRAM_LIBS) $(TILE_LEF) $(TILE_LIBS)

# ---------------------------------------------------------------------------
# Input hashes
# ---------------------------------------------------------------------------
# Each step keeps a hash of everything it reads. The hash file is rewritten only when that content changes,
# so a step runs again exactly when one of its inputs changed, and every later step follows.
# $(call input_hash,hash file,files,words)
define input_hash
	@mkdir -p $(dir $(1))
	@{ echo "$(3)"; echo "$(TOOL_VERSIONS)"; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FLOW_COMMON := flow/common.tcl flow/extract.tcl tools/tools.mk tools/stage_checks.tcl tools/estimates.tcl

# Routed stages extract their layout with OpenROAD, as sign-off does, and its version is part of their hash.
EXTRACTOR         ?= openroad
EXTRACTOR_VERSION  = $(shell $(EXTRACTOR) -version 2>&1 | head -1)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
define synth_rules
$(BUILD)/$(1)/synth/inputs.sha: $(MACRO_FILES_$(1)) FORCE
	$$(call input_hash,$$@,$(FILES_$(1)) tools/synth.tcl constraints/$(1).func.sdc $(MACRO_FILES_$(1)),$(PARAMS_$(1)) $(BLACKBOX_$(1)) $(SYNTH_WORDS_$(1)))

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "synthesis of $(1)"
	@rm -rf $(BUILD)/$(1)/synth/stages
	@printf '%s\n' $(abspath $(FILES_$(1))) > $(BUILD)/$(1)/synth/files.txt
	@$$(call synthesize,top=$(1) out=$(BUILD)/$(1)/synth sdc=constraints/$(1).func.sdc \
	    files=$(BUILD)/$(1)/synth/files.txt params="$(PARAMS_$(1))" blackbox="$(BLACKBOX_$(1))" \
	    macro_libs="$(MACRO_LIBS_$(1))" threads=$(THREADS_$(1)) $(SYNTH_WORDS_$(1))) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst)' $(BUILD)/$(1)/synth/results.txt

synth-$(1): $(BUILD)/$(1)/synth/netlist.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# $(call stage_rules,level,stage,script,input database,output database,extra inputs)
define stage_rules
$(BUILD)/$(1)/$(2).sha: $(4) $(MACRO_FILES_$(1)) FORCE
	$$(call input_hash,$$@,$(4) flow/$(3) $(FLOW_COMMON) flow/$(1)/config.tcl constraints/$(1).func.sdc $(MACRO_FILES_$(1)) $(6),$$(CHECKS_$(1)_$(2)) $$(EXTRACTOR_VERSION))

$(5): $(BUILD)/$(1)/$(2).sha
	@echo "$(2) of $(1)"
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs $(dir $(5))
	@FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS_$(1)) FLOW_NETLIST=$(BUILD)/$(1)/synth/netlist.v \
	    FLOW_SDC=constraints/$(1).func.sdc FLOW_IN=$(4) FLOW_OUT=$$@ FLOW_REPORTS=$(BUILD)/$(1)/reports \
	    FLOW_TILE_VIEWS=$(TILE_VIEWS) FLOW_HOOK=$(LAYOUT_HOOK) FLOW_SETUP_HOOK=$(LAYOUT_SETUP_HOOK) FLOW_CHECKS="$$(CHECKS_$(1)_$(2))" \
	    FLOW_EXTRACTOR=$(EXTRACTOR) \
	    $$(call layout,flow/$(3),$(BUILD)/$(1)/logs/$(2).record.json,$(THREADS_$(1)),$(1)) \
	    > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }

$(2)-$(1): $(5)

CHECKS_$(1)_$(2) := $(filter-out $(CHECKS_SKIPPED_$(1)),$(CHECKS_$(2)))
endef

define level_rules
$(call stage_rules,$(1),floorplan,floorplan.tcl,$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/1_floorplan.odb,$(wildcard flow/$(1)/macros.tcl))
$(call stage_rules,$(1),pdn,pdn.tcl,$(BUILD)/$(1)/1_floorplan.odb,$(BUILD)/$(1)/2_pdn.odb,flow/$(1)/grid.tcl)
$(call stage_rules,$(1),pins,pins.tcl,$(BUILD)/$(1)/2_pdn.odb,$(BUILD)/$(1)/3_pins.odb,$(wildcard flow/$(1)/pins_release.tcl))
$(call stage_rules,$(1),scan,scan_swap.tcl,$(BUILD)/$(1)/3_pins.odb,$(BUILD)/$(1)/4_scan.odb,)
$(call stage_rules,$(1),gpl,global_place.tcl,$(BUILD)/$(1)/4_scan.odb,$(BUILD)/$(1)/5_gpl.odb,$(wildcard flow/$(1)/regions.tcl) flow/spares.tcl)
$(call stage_rules,$(1),stitch,scan_stitch.tcl,$(BUILD)/$(1)/5_gpl.odb,$(BUILD)/$(1)/5_1_stitch.odb,)
$(call stage_rules,$(1),dpl,detail_place.tcl,$(BUILD)/$(1)/5_1_stitch.odb,$(BUILD)/$(1)/6_dpl.odb,)
$(call stage_rules,$(1),cts,clock_tree.tcl,$(BUILD)/$(1)/6_dpl.odb,$(BUILD)/$(1)/7_cts.odb,$(wildcard flow/$(1)/clock.tcl))
$(call stage_rules,$(1),grt,global_route.tcl,$(BUILD)/$(1)/7_cts.odb,$(BUILD)/$(1)/8_grt.odb,)
$(call stage_rules,$(1),drt,detail_route.tcl,$(BUILD)/$(1)/8_grt.odb,$(BUILD)/$(1)/9_route.odb,)
$(call stage_rules,$(1),eco,eco.tcl,$(BUILD)/$(1)/9_route.odb,$(BUILD)/$(1)/10_eco.odb,)
$(call stage_rules,$(1),final,final.tcl,$(BUILD)/$(1)/10_eco.odb,$(BUILD)/$(1)/final/final.odb,)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth:     synth-rcp_tile synth-komarno_rcp
floorplan: floorplan-rcp_tile floorplan-komarno_rcp
place:     dpl-rcp_tile dpl-komarno_rcp
route:     drt-rcp_tile drt-komarno_rcp
eco:       eco-rcp_tile eco-komarno_rcp

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The routed DEF streamed with the kit's layer map, each cell kept as an instance of its own layout. The
# SRAMs have no layout and stay empty; the top takes the tile's routed GDS.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_rcp_tile    := $(CELL_LEFS)
GDS_LEFS_komarno_rcp := $(CELL_LEFS) $(SRAM_LEFS) $(TILE_LEF)
GDS_CELLS_rcp_tile    := $(CELL_GDS)
GDS_CELLS_komarno_rcp := $(BUILD)/rcp_tile/final/final.gds $(CELL_GDS)

define gds_rules
$(BUILD)/$(1)/gds.sha: $(BUILD)/$(1)/final/final.odb $(GDS_CELLS_$(1)) FORCE
	$$(call input_hash,$$@,$(BUILD)/$(1)/final/final.def scripts/merge_gds.py $(GDS_CELLS_$(1)) $(GDS_LEFS_$(1)),gds)

$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/gds.sha
	@echo "GDS of $(1)"
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(BUILD)/$(1)/final/final.def --lyt $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(GDS_LEFS_$(1)) --gds $(GDS_CELLS_$(1)) --allow-empty 'fake(ram|regfile).*' --out $$@ \
	    > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

gds-$(1): $(BUILD)/$(1)/final/final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

gds: gds-rcp_tile gds-komarno_rcp

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
# The routed DEF of each level, drawn with its cells and the M5 and M8 supply straps, for runs/. The top is
# drawn once more without wires, as tiles, SRAMs and its own cells, with the bus stages, the feeder, the
# collector and the spare islands in colours of their own, for the README.
PICTURE_TOOL ?= openroad
PICTURE_LOGS ?= $(BUILD)/pictures
PICTURE_RESOLUTION_rcp_tile    := 0.24
PICTURE_RESOLUTION_komarno_rcp := 0.48

BLOCK_PICTURE        := runs/komarno_rcp_blocks.png
BLOCK_PICTURE_WIDTH  := 1200
BLOCK_PICTURE_GROUPS := --group 'bus stages=u_passthrough' --group feeder=u_feeder --group collector=u_collector \
    --group 'spare islands=spare_'

pictures: $(BUILD)/rcp_tile/final/final.odb $(BUILD)/komarno_rcp/final/final.odb
	@mkdir -p $(PICTURE_LOGS)
	@for level in $(LEVELS); do \
	    lefs="$(CELL_LEFS)"; resolution=$(PICTURE_RESOLUTION_rcp_tile); \
	    [ $$level = komarno_rcp ] && { lefs="$(GDS_LEFS_komarno_rcp)"; resolution=$(PICTURE_RESOLUTION_komarno_rcp); }; \
	    QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$$resolution PICTURE_DEF=$(BUILD)/$$level/final/final.def PICTURE_LEFS="$$lefs" \
	    PICTURE_PNG=runs/$${level}_routed.png $(PICTURE_TOOL) -exit scripts/picture.tcl \
	    > $(PICTURE_LOGS)/$${level}_routed.log 2>&1 || { tail -5 $(PICTURE_LOGS)/$${level}_routed.log; exit 1; }; \
	    echo "runs/$${level}_routed.png"; \
	done
	@$(KLAYOUT_PYTHON) scripts/block_picture.py --def $(BUILD)/komarno_rcp/final/final.def --lef $(GDS_LEFS_komarno_rcp) \
	    --tile rcp_tile $(BLOCK_PICTURE_GROUPS) --width $(BLOCK_PICTURE_WIDTH) --out $(BLOCK_PICTURE) \
	    > $(PICTURE_LOGS)/komarno_rcp_blocks.log 2>&1 || { tail -5 $(PICTURE_LOGS)/komarno_rcp_blocks.log; exit 1; }
	@echo "$(BLOCK_PICTURE)"

# ---------------------------------------------------------------------------
# Views of the routed levels
# ---------------------------------------------------------------------------
# Abstract and timing model of each routed level, one corner in each session. The top reads the tile's; the
# top's own go to the hand-off.
TILE_FINAL := $(BUILD)/rcp_tile/final/final.odb

define views_rules
$(BUILD)/$(1)/views.sha: $(BUILD)/$(1)/final/final.odb FORCE
	$$(call input_hash,$$@,$$< flow/views.tcl $(FLOW_COMMON) flow/$(1)/config.tcl constraints/$(1).func.sdc,views)

$(BUILD)/$(1)/views/$(1).lef $(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(1)_$(corner).lib) &: $(BUILD)/$(1)/views.sha
	@echo "views of $(1)"
	@mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	@for corner in slow typical fast; do \
	    FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS_$(1)) FLOW_CORNER=$$$$corner FLOW_TILE_VIEWS=$(TILE_VIEWS) \
	    FLOW_SDC=constraints/$(1).func.sdc FLOW_IN=$(BUILD)/$(1)/final/final.odb FLOW_OUT=$(BUILD)/$(1)/views \
	    FLOW_REPORTS=$(BUILD)/$(1)/reports FLOW_SETUP_HOOK=$(LAYOUT_SETUP_HOOK) \
	    $(call layout_plain,flow/views.tcl,$(THREADS_$(1))) > $(BUILD)/$(1)/logs/views_$$$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	done

views-$(1): $(BUILD)/$(1)/views/$(1).lef
endef
$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))

views: views-rcp_tile

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The tile through global placement, then the placed netlist against the RTL with scan held off.
ci-flow: gpl-rcp_tile equiv check-floorplan-gpl check-floorplan-test

equiv: $(BUILD)/rcp_tile/5_gpl.odb
	@echo "equivalence of the placed rcp_tile"
	@bash tools/equiv.sh rcp_tile $(BUILD)/rcp_tile/5_gpl.v $(BUILD)/rcp_tile/equiv "$(FILES_rcp_tile)" "$(PARAMS_rcp_tile)" \
	    $(BUILD)/rcp_tile/synth/stages rst_n=0

include mk/ci.mk

ci: ci-function ci-flow ci-early measure-xcheck

# Constraint checks before routing: the tile on its placed DEF, the top on its synthesized netlist. The reports
# go to the sign-off command's own folder for an early run, under BUILD.
early: $(BUILD)/rcp_tile/5_gpl.odb $(BUILD)/komarno_rcp/synth/netlist.v
	signoff run signoff/rcp_tile.toml --early $(BUILD)/rcp_tile/5_gpl.def --out $(BUILD)/signoff/rcp_tile.early
	signoff run signoff/komarno_rcp.toml --early $(BUILD)/komarno_rcp/synth/netlist.v --out $(BUILD)/signoff/komarno_rcp.early

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------
# check_floorplan.tcl fails on a miss. check-floorplan-test runs it on a stitched tile database with one pin
# moved to the north edge and one scan flip-flop made plain again, which breaks its chain, and passes only if
# the script then misses pin sides, the scan swap and the chains.
check-floorplan: $(BUILD)/rcp_tile/6_dpl.odb $(BUILD)/komarno_rcp/6_dpl.odb
	@for level in $(LEVELS); do \
	    FLOW_LEVEL=$$level FLOW_THREADS=$(THREADS_rcp_tile) FLOW_IN=$(BUILD)/$$level/6_dpl.odb \
	    FLOW_REPORTS=$(BUILD)/$$level/reports FLOW_TILE_VIEWS=$(TILE_VIEWS) FLOW_SCAN_IN=$(BUILD)/$$level/reports/scan_swap.txt \
	    $(call layout_plain,scripts/check_floorplan.tcl,$(THREADS_rcp_tile)) || exit 1; \
	done

check-floorplan-gpl: $(BUILD)/rcp_tile/5_1_stitch.odb
	@FLOW_LEVEL=rcp_tile FLOW_THREADS=$(THREADS_rcp_tile) FLOW_IN=$< FLOW_REPORTS=$(BUILD)/rcp_tile/reports \
	    FLOW_PLACED=global $(call layout_plain,scripts/check_floorplan.tcl,$(THREADS_rcp_tile))

check-floorplan-test: $(BUILD)/rcp_tile/5_1_stitch.odb
	@mkdir -p $(BUILD)/rcp_tile/check_test
	@FLOW_LEVEL=rcp_tile FLOW_THREADS=$(THREADS_rcp_tile) FLOW_IN=$< FLOW_OUT=$(BUILD)/rcp_tile/check_test/bad.odb \
	    $(call layout_plain,scripts/spoil_floorplan.tcl,$(THREADS_rcp_tile)) > $(BUILD)/rcp_tile/check_test/spoil.log 2>&1
	@if FLOW_LEVEL=rcp_tile FLOW_THREADS=$(THREADS_rcp_tile) FLOW_IN=$(BUILD)/rcp_tile/check_test/bad.odb \
	    FLOW_REPORTS=$(BUILD)/rcp_tile/check_test FLOW_PLACED=global \
	    $(call layout_plain,scripts/check_floorplan.tcl,$(THREADS_rcp_tile)) > $(BUILD)/rcp_tile/check_test/check.log 2>&1; \
	then echo "check_floorplan passed a spoiled floorplan"; exit 1; \
	else grep '^MISS' $(BUILD)/rcp_tile/check_test/check.log; fi
	@for check in pin-sides scan-swap scan-chains; do \
	    grep -q "^MISS  $$check " $(BUILD)/rcp_tile/check_test/check.log \
	        || { echo "check_floorplan passed $$check on the spoiled floorplan"; exit 1; }; \
	done
	@echo "check_floorplan failed on the spoiled floorplan, as it must"

# The metal-only fix stage of a routed level
include mk/eco.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Every level is rebuilt to GDS, the routed repair included, and signed off, tile first. Both levels run even
# when the tile fails, and the target fails at the end. The project's own measurements come from
# mk/measure.mk, whose target measure runs them, once that file is present, and the floorplan check then
# holds both placed levels to their targets.
MEASURE_MK := $(wildcard mk/measure.mk)
ifneq ($(MEASURE_MK),)
include $(MEASURE_MK)
endif

SIGNOFF_INPUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/netlist.v $(BUILD)/$(level)/final/final.gds) \
    $(TILE_LEF) $(TILE_LIBS)

SIGNOFF_STATUS := $(BUILD)/signoff.status

signoff: $(SIGNOFF_INPUTS)
	@status=0; \
	signoff run signoff/rcp_tile.toml || status=1; \
	signoff run signoff/komarno_rcp.toml || status=1; \
	echo $$status > $(SIGNOFF_STATUS)
	$(if $(MEASURE_MK),@$(MAKE) measure || echo 1 > $(SIGNOFF_STATUS))
	@$(MAKE) check-floorplan || echo 1 > $(SIGNOFF_STATUS)
	@exit $$(cat $(SIGNOFF_STATUS))

# Further DRC draws and the windows that they cover
include mk/drc.mk

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------
# GDS, netlist, SPEF, abstract and timing models of both levels, with each mode's constraints written back
# from the routed database so that they load without the sign-off installation. The folder is written
# afresh, and files.txt lists what it holds.
HANDOFF         := $(BUILD)/handoff
HANDOFF_LOGS    := $(BUILD)/handoff_logs
HANDOFF_MODES   := func shift
HANDOFF_THREADS ?= 4

HANDOFF_FROM_rcp_tile    := $(BUILD)/rcp_tile
HANDOFF_FROM_komarno_rcp := $(BUILD)/komarno_rcp

handoff: $(SIGNOFF_INPUTS) views-komarno_rcp
	@rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF_LOGS)
	@for level in $(LEVELS); do \
	    from=$(HANDOFF_FROM_rcp_tile); [ $$level = komarno_rcp ] && from=$(HANDOFF_FROM_komarno_rcp); \
	    mkdir -p $(HANDOFF)/$$level; \
	    cp $$from/final/final.gds $(HANDOFF)/$$level/$$level.gds; \
	    cp $$from/final/final.v $(HANDOFF)/$$level/$$level.v; \
	    cp $$from/final/final.spef $(HANDOFF)/$$level/$$level.spef; \
	    cp $$from/views/$$level.lef $(HANDOFF)/$$level/; \
	    cp $$from/views/$${level}_*.lib $(HANDOFF)/$$level/; \
	    for mode in $(HANDOFF_MODES); do \
	        FLOW_LEVEL=$$level FLOW_THREADS=$(HANDOFF_THREADS) FLOW_IN=$$from/final/final.odb \
	        FLOW_SDC=constraints/$$level.$$mode.sdc FLOW_OUT=$(HANDOFF)/$$level/$$level.$$mode.sdc \
	        FLOW_TILE_VIEWS=$(TILE_VIEWS) $(call layout_plain,flow/handoff_sdc.tcl,$(HANDOFF_THREADS)) \
	        > $(HANDOFF_LOGS)/sdc_$${level}_$$mode.log 2>&1 \
	        || { tail -20 $(HANDOFF_LOGS)/sdc_$${level}_$$mode.log; exit 1; }; \
	    done; \
	done
	@bash scripts/handoff/list_files.sh $(HANDOFF) > $(HANDOFF)/files.txt
	@cat $(HANDOFF)/files.txt

# Every view read back from a copy of the folder with the kit alone. Each level's netlist, SPEF and SDC are
# timed at the slow, typical and fast corners in both modes, one session each, the top with the tile's models, and
# held to sign-off's worst slacks. The GDS of each level must open with one top cell and its tiles and
# SRAMs as instances. The hand-off SPEF is extracted as sign-off extracts it, so the tolerance allows for
# the SDC's one reference register a clock for all corners, which put the top's func setup at SS 3.11 ps from
# sign-off in run R25.
HANDOFF_CHECK        := $(BUILD)/handoff_check
HANDOFF_TOLERANCE_PS := 5.0
HANDOFF_WORDS = HANDOFF_TIMER="$(call layout_plain,,$(HANDOFF_THREADS))" HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
    HANDOFF_MODEL_LIMIT_PS=$(HANDOFF_MODEL_LIMIT_PS) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) PYTHON=$(PYTHON)

handoff-check:
	@$(HANDOFF_WORDS) bash scripts/handoff/check.sh $(HANDOFF) $(HANDOFF_CHECK) $(BUILD)/signoff

# The tile's model at each corner against the routed tile at its ports, with the tile's SPEF and the
# hand-off SDC, first without the port drivers, as the model was written, then with them. Then the worst
# paths of the top at the slow and fast corners, flat and with the models, by where they start and end.
HANDOFF_MODELS         := $(BUILD)/handoff_models
HANDOFF_MODEL_LIMIT_PS := 2.0

handoff-models:
	@$(HANDOFF_WORDS) bash scripts/handoff/models.sh $(HANDOFF) $(HANDOFF_MODELS)

# Both checks on a spoiled copy, with the top's SPEF cut in half, the top's fast model removed, the tile's
# fast model replaced by its slow one and one spare flip-flop's clock pin of the tile untied, pass only if
# they then miss all four.
HANDOFF_SPOILED := $(BUILD)/handoff_spoiled

handoff-check-test:
	@rm -rf $(HANDOFF_SPOILED)
	@mkdir -p $(HANDOFF_SPOILED)
	@cp -r $(HANDOFF) $(HANDOFF_SPOILED)/views
	@spef=$(HANDOFF_SPOILED)/views/komarno_rcp/komarno_rcp.spef; \
	    head -c $$(( $$(stat -c %s $$spef) / 2 )) $$spef > $$spef.cut && mv $$spef.cut $$spef
	@rm $(HANDOFF_SPOILED)/views/komarno_rcp/komarno_rcp_fast.lib
	@sed 's/rcp_tile_slow/rcp_tile_fast/' $(HANDOFF)/rcp_tile/rcp_tile_slow.lib > $(HANDOFF_SPOILED)/views/rcp_tile/rcp_tile_fast.lib
	@sed -i 's/spare_x00y00_dff1 (.CLK(spare_x00y00_low)/spare_x00y00_dff1 (.CLK()/' $(HANDOFF_SPOILED)/views/rcp_tile/rcp_tile.v
	@if $(HANDOFF_WORDS) bash scripts/handoff/check.sh $(HANDOFF_SPOILED)/views $(HANDOFF_SPOILED)/check $(BUILD)/signoff \
	    > $(HANDOFF_SPOILED)/check.log 2>&1; \
	then echo "the hand-off check passed a spoiled hand-off"; exit 1; fi
	@if $(HANDOFF_WORDS) bash scripts/handoff/models.sh $(HANDOFF_SPOILED)/views $(HANDOFF_SPOILED)/models \
	    > $(HANDOFF_SPOILED)/models.log 2>&1; \
	then echo "the model comparison passed a spoiled model"; exit 1; fi
	@grep -h '^MISS' $(HANDOFF_SPOILED)/check.log $(HANDOFF_SPOILED)/models.log | sort | uniq -c
	@for miss in 'spef .*komarno_rcp.spef' 'view .*komarno_rcp_fast.lib' 'conditions .*rcp_tile_fast at 0.63' \
	    'model .*rcp_tile: clock to output' 'boundary fast' 'constrained .* 1 unclocked register pins'; do \
	    grep -h "^MISS $$miss" $(HANDOFF_SPOILED)/check.log $(HANDOFF_SPOILED)/models.log > /dev/null \
	        || { echo "the spoiled hand-off passed: $$miss"; exit 1; }; \
	done
	@echo "the hand-off checks failed on the spoiled hand-off, as they must"

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS)) $(HANDOFF) $(HANDOFF_LOGS) $(HANDOFF_CHECK) $(HANDOFF_MODELS) $(HANDOFF_SPOILED)

FORCE:
