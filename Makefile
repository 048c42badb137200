SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export NUM_CORES ?= 8
BUILD := build

-include flow/slice/slice.mk
-include flow/top/top.mk
-include scripts/checks.mk
-include scripts/handoff.mk

.PHONY: bench bench-slice bench-top mutants early ci model signoff top-signoff handoff

# FUNCTION
bench: bench-top bench-slice

bench-top:
	signoff run signoff/wpf_top.toml --only lock,design,bench --out $(BUILD)/signoff/wpf_top.bench

bench-slice:
	signoff run signoff/wpf_slice.toml --only lock,design,bench --out $(BUILD)/signoff/wpf_slice.bench

mutants:
	signoff run signoff/wpf_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/wpf_top.mutants

model:
	python3 model/throughput.py

# EARLY CHECKS
early: slice-place top-synth
	signoff run signoff/wpf_slice.toml --early $(BUILD)/wpf_slice/place.odb --out $(BUILD)/signoff/wpf_slice.early
	signoff run signoff/wpf_top.toml --early $(BUILD)/wpf_top/synth.v --out $(BUILD)/signoff/wpf_top.early

# SIGN-OFF
# Every level from its sources to GDS, the sign-off run of each, then the
# project's own checks. The run goes on past a failing level so that every
# miss is known, and fails at the end unless both levels give SIGNOFF PASS
# and every own check passes. The verdict is the last line of a level's log.
# OPEN and PARTIAL exit 0, so the line is read and not the exit code.
signoff_passed = tail -n 1 $(1) | grep -qE '^SIGNOFF PASS( |$$)'

top-signoff: top-final $(SLICE_SIGNED_OFF)
	-signoff run signoff/wpf_top.toml --record --out build/signoff/wpf_top -j $(TOP_THREADS) \
	  > build/wpf_top/logs/signoff.log 2>&1
	@tail -n 3 build/wpf_top/logs/signoff.log
	@status=0; \
	test -f $(SLICE_SIGNED_OFF) || { echo "wpf_slice: not signed off"; status=1; }; \
	$(call signoff_passed,build/wpf_top/logs/signoff.log) || { echo "wpf_top: not signed off"; status=1; }; \
	exit $$status

# The top is built on the slice's routed views, and no top target starts a
# slice stage, so the order is spelled out: the slice to its views with the
# top's synthesis beside it, then the top's flow beside the slice's sign-off,
# then the top's sign-off.
signoff:
	$(MAKE) --no-print-directory -j2 slice-views slice-final top-synth
	@status=0; \
	$(MAKE) --no-print-directory -j2 top-signoff || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# CI
ci:
	scripts/ci_checks.sh
