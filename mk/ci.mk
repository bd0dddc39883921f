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
