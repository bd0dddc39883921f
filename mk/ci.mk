# ---------------------------------------------------------------------------
# ci.mk: checks run on every landing
# ---------------------------------------------------------------------------

CI_OUT := $(BUILD)/signoff

.PHONY: ci-function ci-early ci-start-state

# Testbench, coverage and mutants of both levels on the RTL, the two levels side by side
ci-function: ci-start-state ci-cfg-err ci-cfg-err-test ci-core-reset ci-core-reset-test
	@mkdir -p $(CI_OUT)
	@status=0; \
	signoff run signoff/komarno_rcp.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_function \
	    > $(CI_OUT)/ci_function.log 2>&1 & top=$$!; \
	signoff run signoff/rcp_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_tile_function \
	    > $(CI_OUT)/ci_tile_function.log 2>&1 & tile=$$!; \
	wait $$top || status=1; wait $$tile || status=1; \
	cat $(CI_OUT)/ci_function.log $(CI_OUT)/ci_tile_function.log; exit $$status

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

# ---------------------------------------------------------------------------
# CFG_ERR at the clk_core edge
# ---------------------------------------------------------------------------
# The registers and cfg_err runs with tb/rcp_cfg_err_checks.sv bound in as well, from zero and from random
# values. A run passes when the simulator exits 0, the bench printed BENCH PASS and the check printed its counts.
CFG_ERR_TEST   := registers,cfg_err
CFG_ERR_SEEDS  := 1 2 3
CFG_ERR_OUT    := $(BUILD)/cfg_err
CFG_ERR_CHECKS := tb/rcp_cfg_err_checks.sv

# The check judges when the simulation ends, where an error leaves the exit status of some simulators at 0, so its
# messages are looked for as well.
CFG_ERR_MISS := 'rcp_cfg_err_checks\.sv:[0-9]*:.*cfg_err: '

# $(call cfg_err_run,state,file list,log)
cfg_err_run = $(call simulate_start,$(1),komarno_rcp,$(2),komarno_rcp_tb,+test=$(CFG_ERR_TEST) \
    +period_ns=$(START_PERIOD_NS) +checks_report $$(if [ "$(1)" != zero ]; then echo +seed=$(1); fi)) > $(3) 2>&1

.PHONY: ci-cfg-err ci-cfg-err-test

ci-cfg-err:
	@mkdir -p $(CFG_ERR_OUT)
	@printf '%s\n' $(abspath $(START_FILES) $(CFG_ERR_CHECKS)) > $(CFG_ERR_OUT)/files.f
	@failed=""; \
	for state in zero $(CFG_ERR_SEEDS); do \
	    log=$(CFG_ERR_OUT)/$$state.log; \
	    $(call cfg_err_run,$$state,$(CFG_ERR_OUT)/files.f,$$log); status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	        && grep -q '^checks: cfg_err ' $$log && ! grep -q $(CFG_ERR_MISS) $$log; then \
	        echo "cfg_err from $$state: pass"; sed -n 's/^checks: cfg_err /    /p' $$log; \
	    else \
	        echo "cfg_err from $$state: FAIL (status $$status), see $$log"; failed="$$failed $$state"; \
	    fi; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# Spoiled copies of the register block, made from rtl/rcp_registers.sv: the flag set one edge late, cleared one
# edge late, kept through a core reset, and cleared by the register port reset. The last reaches the top's
# synchronized register port reset by an upward name. The target passes only if the check fails on every copy
# with a message of its own. Whether the main bench also failed is printed beside it.
CFG_ERR_SPOILS := set_late clear_late core_reset cfg_reset

CFG_ERR_EVERY_EDGE := -e 's/always_ff @(posedge settings_clk) begin\(\n    if (rst) begin\n      cfg_err \)/always_ff @(posedge clk) begin\1/'

CFG_ERR_SED_set_late := $(CFG_ERR_EVERY_EDGE) \
    -e 's/\n  logic        cfg_err_set;\n/&  logic        cfg_err_set_late;\n  always_ff @(posedge clk) cfg_err_set_late <= cfg_err_set;\n/' \
    -e 's/cfg_err <= cfg_err_set ||/cfg_err <= cfg_err_set_late ||/'
CFG_ERR_SED_clear_late := $(CFG_ERR_EVERY_EDGE) \
    -e 's/\n  logic        cfg_err_clear;\n/&  logic        cfg_err_clear_late;\n  always_ff @(posedge clk) cfg_err_clear_late <= cfg_err_clear;\n/' \
    -e 's/!cfg_err_clear)/!cfg_err_clear_late)/'
CFG_ERR_SED_core_reset := -e "s/      cfg_err <= 1'b0;/      cfg_err <= cfg_err;/"
CFG_ERR_SED_cfg_reset := $(CFG_ERR_EVERY_EDGE) \
    -e 's/cfg_err <= \(cfg_err_set || (cfg_err && !cfg_err_clear)\);/cfg_err <= !komarno_rcp.rst_cfg \&\& (\1);/'

ci-cfg-err-test:
	@mkdir -p $(CFG_ERR_OUT)/spoiled
	@failed=""; \
	for spoil in $(CFG_ERR_SPOILS); do \
	    copy=$(CFG_ERR_OUT)/spoiled/$$spoil/rcp_registers.sv; log=$(CFG_ERR_OUT)/spoiled/$$spoil.log; \
	    mkdir -p $$(dirname $$copy); \
	    case $$spoil in \
	        set_late)   sed -z $(CFG_ERR_SED_set_late) rtl/rcp_registers.sv > $$copy ;; \
	        clear_late) sed -z $(CFG_ERR_SED_clear_late) rtl/rcp_registers.sv > $$copy ;; \
	        core_reset) sed -z $(CFG_ERR_SED_core_reset) rtl/rcp_registers.sv > $$copy ;; \
	        cfg_reset)  sed -z $(CFG_ERR_SED_cfg_reset) rtl/rcp_registers.sv > $$copy ;; \
	    esac; \
	    printf '%s\n' $(abspath $(START_FILES) $(CFG_ERR_CHECKS)) \
	        | sed "s|$(abspath rtl/rcp_registers.sv)|$(abspath $(CFG_ERR_OUT))/spoiled/$$spoil/rcp_registers.sv|" \
	        > $(CFG_ERR_OUT)/spoiled/$$spoil/files.f; \
	    if cmp -s $$copy rtl/rcp_registers.sv || ! grep -q "/spoiled/$$spoil/" $(CFG_ERR_OUT)/spoiled/$$spoil/files.f; then \
	        echo "$$spoil: the copy is not spoiled"; failed="$$failed $$spoil"; continue; \
	    fi; \
	    $(call cfg_err_run,zero,$(CFG_ERR_OUT)/spoiled/$$spoil/files.f,$$log); status=$$?; \
	    bench=$$(grep -qx 'BENCH PASS' $$log && echo passed || echo failed); \
	    misses=$$(grep -c $(CFG_ERR_MISS) $$log); \
	    if [ $$misses -gt 0 ]; then \
	        echo "$$spoil: the check failed, as it must (bench $$bench)"; \
	        grep -m2 $(CFG_ERR_MISS) $$log | sed 's/^.*: cfg_err: /    /'; \
	    else \
	        echo "$$spoil: the check passed a spoiled copy (status $$status), see $$log"; failed="$$failed $$spoil"; \
	    fi; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# ---------------------------------------------------------------------------
# Register requests cut by a core reset
# ---------------------------------------------------------------------------
# tb/komarno_rcp_core_reset_tb.sv meets a CTRL write and a CODE_LEN read with a core reset at every clk_core
# offset up to the acknowledge, from zero and from random values; the bench resets both halves at its start. A
# run passes when the simulator exits 0 and the bench printed its summary and BENCH PASS.
CORE_RESET_SEEDS   := 1 2
CORE_RESET_OUT     := $(BUILD)/core_reset
CORE_RESET_BENCH   := tb/komarno_rcp_core_reset_tb.sv
CORE_RESET_SUMMARY := '^core reset summary: '

# $(call core_reset_run,state,file list,log)
core_reset_run = $(call simulate_start,$(1),komarno_rcp,$(2),komarno_rcp_core_reset_tb,+period_ns=$(START_PERIOD_NS)) \
    > $(3) 2>&1

.PHONY: ci-core-reset ci-core-reset-test

ci-core-reset:
	@mkdir -p $(CORE_RESET_OUT)
	@printf '%s\n' $(abspath $(START_FILES) $(CORE_RESET_BENCH)) > $(CORE_RESET_OUT)/files.f
	@failed=""; \
	for state in zero $(CORE_RESET_SEEDS); do \
	    log=$(CORE_RESET_OUT)/$$state.log; \
	    $(call core_reset_run,$$state,$(CORE_RESET_OUT)/files.f,$$log); status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	        && grep -q $(CORE_RESET_SUMMARY) $$log; then \
	        echo "core reset from $$state: pass"; sed -n 's/^core reset summary: /    /p' $$log; \
	    else \
	        echo "core reset from $$state: FAIL (status $$status), see $$log"; failed="$$failed $$state"; \
	    fi; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# A copy of the register block with the acknowledge cleared by the core reset again, and taken requests no
# longer waiting for it to fall. The target passes only if the bench fails on the copy with messages of its own.
CORE_RESET_SPOIL := -e 's/acknowledge_level <= acknowledge_level \&\& request_sync;/acknowledge_level <= 1'"'"'b0;/' \
    -e 's/ \&\& !acknowledge_level \&\& (holdoff/ \&\& (holdoff/'
CORE_RESET_MISS  := '^[0-9.]* ns ERROR \(write\|read\) offset [0-9]*: '

ci-core-reset-test:
	@mkdir -p $(CORE_RESET_OUT)/spoiled
	@copy=$(CORE_RESET_OUT)/spoiled/rcp_registers.sv; log=$(CORE_RESET_OUT)/spoiled.log; \
	sed $(CORE_RESET_SPOIL) rtl/rcp_registers.sv > $$copy; \
	printf '%s\n' $(abspath $(START_FILES) $(CORE_RESET_BENCH)) \
	    | sed "s|$(abspath rtl/rcp_registers.sv)|$(abspath $(CORE_RESET_OUT))/spoiled/rcp_registers.sv|" \
	    > $(CORE_RESET_OUT)/spoiled/files.f; \
	if cmp -s $$copy rtl/rcp_registers.sv || grep -q 'acknowledge_level <= acknowledge_level' $$copy \
	    || grep -q '!acknowledge_level' $$copy || ! grep -q '/spoiled/rcp_registers.sv' $(CORE_RESET_OUT)/spoiled/files.f; then \
	    echo "core reset: the copy is not spoiled"; exit 1; \
	fi; \
	$(call core_reset_run,zero,$(CORE_RESET_OUT)/spoiled/files.f,$$log); status=$$?; \
	if [ $$status -ne 0 ] && grep -qx 'BENCH FAIL' $$log && ! grep -q 'BENCH PASS' $$log \
	    && grep -q $(CORE_RESET_SUMMARY) $$log && grep -q $(CORE_RESET_MISS) $$log; then \
	    echo "core reset: the bench failed on the spoiled copy, as it must"; \
	    sed -n 's/^core reset summary: /    /p' $$log; \
	    grep -m2 $(CORE_RESET_MISS) $$log | sed 's/^.* ns ERROR /    /'; \
	else \
	    echo "core reset: the bench did not fail on the spoiled copy with its own messages (status $$status), see $$log"; \
	    exit 1; \
	fi

# ---------------------------------------------------------------------------
# Collector port proof
# ---------------------------------------------------------------------------
# rcp_collector against its release 2.0 start, at its ports from reset, with scan_en low. The output registers'
# clock gate no longer takes out_ready, which a hold select took over. COLLECTOR_CANDIDATE may name another
# copy, such as a broken one that the proof must reject.
COLLECTOR_GOLDEN    := bce9aff
COLLECTOR_CANDIDATE := rtl/rcp_collector.sv
PROOF_OUT           := $(BUILD)/proof_collector

.PHONY: proof-collector
proof-collector:
	@mkdir -p $(PROOF_OUT)/golden
	@git show $(COLLECTOR_GOLDEN):rtl/rcp_collector.sv > $(PROOF_OUT)/golden/rcp_collector.sv
	@bash tools/collector_proof.sh $(PROOF_OUT)/golden/rcp_collector.sv $(COLLECTOR_CANDIDATE) $(PROOF_OUT) 4
