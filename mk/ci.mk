# ---------------------------------------------------------------------------
# ci.mk: checks run on every landing
# ---------------------------------------------------------------------------

CI_OUT := $(BUILD)/signoff

.PHONY: ci-function ci-early ci-start-state

# Testbench, coverage and mutants on the RTL, and the tile's design description
ci-function: ci-start-state
	signoff run signoff/komarno_rcp.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_function
	signoff run signoff/rcp_tile.toml --only lock,design --out $(CI_OUT)/ci_tile_function

# Constraints at both levels, after the tile's placement and the top's synthesis
ci-early: early

# ---------------------------------------------------------------------------
# Runs from a chosen start state
# ---------------------------------------------------------------------------
# resets, rings and backpressure with the checks that are bound into the design, from registers and memories at
# zero and at the random values of each seed. A run passes when the simulator exits 0 and the bench printed
# BENCH PASS; the bound checks then print their counts.
START_TESTS := resets rings backpressure
START_SEEDS := 1 2 3 4 5 6
START_OUT   := $(BUILD)/start_state
START_FILES  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    models/fakeregfile_128x64.sv models/fakeram7_256x32.sv models/cells/ICGx1_ASAP7_75t_R.sv \
    $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    tb/komarno_rcp_checks.sv
START_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

ci-start-state:
	@mkdir -p $(START_OUT)
	@printf '%s\n' $(abspath $(START_FILES)) > $(START_OUT)/files.f
	@failed=""; \
	for test in $(START_TESTS); do \
	    for state in zero $(START_SEEDS); do \
	        log=$(START_OUT)/$$test.$$state.log; \
	        $(call simulate_start,$$state,komarno_rcp,$(START_OUT)/files.f,komarno_rcp_tb,+test=$$test \
	            +period_ns=$(START_PERIOD_NS) +checks_report) > $$log 2>&1; status=$$?; \
	        if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	            echo "$$test from $$state: pass; $$(sed -n 's/^checks: //p' $$log | paste -sd ';')"; \
	        else \
	            echo "$$test from $$state: FAIL (status $$status), see $$log"; failed="$$failed $$test/$$state"; \
	        fi; \
	    done; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# ---------------------------------------------------------------------------
# Seed and period sweep of the main bench
# ---------------------------------------------------------------------------
# Each of the bench's runs (design.json, bench plusargs) at every seed and period below, from zeros and without the
# bound checks, as the sign-off command's bench check builds it. Each run is a target of its own, so make -j N runs
# N at once (each simulator run takes two threads). bench-sweep fails while any run fails, and lists the failures.
SWEEP_SEEDS   := 1 2 3 4 5 6 7 8
SWEEP_PERIODS := 0.5 0.833 2.0
SWEEP_OUT     := $(BUILD)/sweep
SWEEP_FILES    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    models/fakeregfile_128x64.sv models/fakeram7_256x32.sv models/cells/ICGx1_ASAP7_75t_R.sv \
    $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SWEEP_RUNS    := $(shell $(PYTHON) -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')
SWEEP_LOGS    := $(foreach run,$(shell seq 1 $(SWEEP_RUNS)),$(foreach seed,$(SWEEP_SEEDS),$(foreach period,$(SWEEP_PERIODS),\
    $(SWEEP_OUT)/run$(run).seed$(seed).p$(period).log)))

.PHONY: bench-sweep
bench-sweep: $(SWEEP_LOGS)
	@total=0; failed=0; \
	for log in $(SWEEP_LOGS); do \
	    total=$$((total + 1)); \
	    if ! grep -qx 'SWEEP STATUS 0' $$log || ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	        failed=$$((failed + 1)); echo "FAIL $$log: $$(grep -m1 -E 'Error|FAIL|fail' $$log)"; \
	    fi; \
	done; \
	echo "bench sweep: $$((total - failed)) of $$total runs pass"; \
	[ $$failed -eq 0 ]

$(SWEEP_OUT)/files.f: design.json
	@mkdir -p $(SWEEP_OUT)
	@printf '%s\n' $(abspath $(SWEEP_FILES)) > $@

# The log of one run holds its plusargs, the simulator's output and its exit status; a run that fails still writes
# its log, so that bench-sweep lists it.
$(SWEEP_OUT)/run%.log: $(SWEEP_OUT)/files.f
	@run=$$(echo $* | cut -d. -f1); seed=$$(echo $* | sed 's/.*\.seed\([0-9]*\)\..*/\1/'); \
	period=$$(echo $* | sed 's/.*\.p//'); \
	plusarg=$$($(PYTHON) -c "import json; print(json.load(open('design.json'))['bench']['plusargs'][$$run - 1])"); \
	echo "SWEEP $$plusarg +seed=$$seed +period_ns=$$period" > $@.tmp; \
	$(call simulate_start,zero,komarno_rcp,$(SWEEP_OUT)/files.f,komarno_rcp_tb,$$plusarg +seed=$$seed \
	    +period_ns=$$period) >> $@.tmp 2>&1; echo "SWEEP STATUS $$?" >> $@.tmp; mv $@.tmp $@
