# ---------------------------------------------------------------------------
# ci.mk: checks run on every landing
# ---------------------------------------------------------------------------

CI_OUT := $(BUILD)/signoff

.PHONY: ci-function ci-early

# Testbench, coverage and mutants on the RTL, and the tile's design description
ci-function:
	signoff run signoff/komarno_rcp.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_function
	signoff run signoff/rcp_tile.toml --only lock,design --out $(CI_OUT)/ci_tile_function

# Constraints at both levels, after the tile's placement and the top's synthesis
ci-early: early
