# Treviso-MFP: build, test and sign-off entry points

include flow/flow.mk

SIGNOFF_OUT := build/signoff-runs
RTL_FILES := rtl/common/*.sv rtl/plane/*.sv rtl/top/*.sv macros/*.sv tb/cells/kit_cells.sv

.PHONY: lint bench strip-rows-check four-state function early ci

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module mfp_top $(RTL_FILES)

bench:
	tb/run.sh

strip-rows-check:
	scripts/check_strip_rows.sh

four-state:
	scripts/four_state.sh
	! scripts/four_state.sh tests/cases/four_state/ingress_fill_no_reset.patch > build/four_state_bad.log 2>&1
	grep -qE "FOUR-STATE FAIL: [0-9]+ errors" build/four_state_bad.log

# bench, mutants and the lock through the sign-off command
function:
	signoff run signoff/mfp_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

early: plane-early top-early

ci:
	scripts/ci.sh
