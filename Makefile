# Treviso-MFP: build, test and sign-off entry points

include flow/flow.mk

SIGNOFF_OUT := build/signoff-runs
RTL_FILES := rtl/common/*.sv rtl/plane/*.sv rtl/top/*.sv macros/*.sv tb/cells/kit_cells.sv

.PHONY: lint bench bench-cases strip-rows-check four-state function early ci scan-flush formal repeat-top signoff

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT -Wno-MULTITOP --top-module mfp_top $(RTL_FILES)

bench:
	tb/run.sh

# the bench's bad inputs, each of which it must report
bench-cases:
	tb/run.sh --cases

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

# staggered-clock scan flush through every chain of the final netlists, and
# its failing cases
scan-flush:
	scripts/scan_flush.sh mfp_plane
	scripts/scan_flush.sh mfp_top
	scripts/scan_flush.sh cases
	scripts/scan_flush.sh cases mfp_top

# unit proofs for behaviour that the bench cannot see at the ports, and
# their failing cases
formal:
	scripts/formal_units.sh

# a second build of the top from this build's placement, compared with the
# first by checksums, and the comparison's failing case
repeat-top:
	scripts/repeat_top.sh build/repeat
	scripts/repeat_top.sh cases build/repeat

# both levels to GDS, the sign-off command on each, and the own checks
signoff:
	scripts/signoff.sh

# hand-off views of both final layouts, in MFP_HANDOFF (build/handoff by
# default), their check, and the check's failing cases
.PHONY: views views-check views-cases
views: seq-libs
	VIEWS_CPUS=$${VIEWS_CPUS:-$(TOP_CPUS)} scripts/handoff_views.sh

views-check:
	CHECK_VIEWS_CPUS=$${CHECK_VIEWS_CPUS:-$(TOP_CPUS)} scripts/check_views.sh

views-cases:
	CHECK_VIEWS_CPUS=$${CHECK_VIEWS_CPUS:-$(TOP_CPUS)} scripts/check_views.sh cases

# the release bars of the sign-off command on both levels and both
# variants, from this build's layouts (after make signoff, whose partition
# runs the top's runs read)
.PHONY: release
release:
	scripts/release.sh
