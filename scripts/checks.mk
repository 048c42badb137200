CHECK_SLICE_DB ?= $(firstword $(wildcard build/wpf_slice/final.odb) build/wpf_slice/final.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard build/wpf_top/final.odb) build/wpf_top/place.odb)
CHECK_SCAN_SLICE ?= $(firstword $(wildcard build/wpf_slice/final.odb build/wpf_slice/scan.odb) build/wpf_slice/final.odb)
CHECK_SCAN_TOP ?= build/wpf_top/final.odb
CHECK_SCAN_INPUTS_TOP ?= build/wpf_top/final.v
CHECK_SCAN_INPUTS_SLICE ?= build/wpf_slice/final.v
CHECK_TOP_GDS ?= build/wpf_top/final.gds
FLAT_CORNERS ?= slow fast
OWN_CHECKS := xcheck check-slvt check-channels check-ir-sum check-clock-levels flat-timing scan-shift pin-order check-scan-inputs check-wells

.PHONY: own-checks $(OWN_CHECKS)

# RTL
xcheck:
	python3 scripts/xcheck/run.py

# LAYOUT TARGETS
check-slvt:
	python3 scripts/check_slvt.py --slice $(CHECK_SLICE_DB) --top $(CHECK_TOP_DB)

check-channels:
	CHECK_DB=$(CHECK_TOP_DB) openroad -no_init -no_splash -exit scripts/check_channels.tcl

check-ir-sum:
	python3 scripts/check_ir_sum.py

pin-order:
	python3 scripts/check_pin_order.py $(CHECK_TOP_DB)

# Sign-off's well check at the top counts the n-wells inside the slice but
# not the slice's taps. This one counts the taps at every depth.
check-wells:
	klayout -b -r scripts/check_wells.py -rd gds=$(CHECK_TOP_GDS)

.PHONY: check-wells-cases
check-wells-cases:
	tests/cases/wells/run.sh

# The reader of route violation reports in the slice's repair rounds.
.PHONY: check-route-report-cases
check-route-report-cases:
	tests/cases/route_report/run.sh

# FLAT TIMING
# One sta session for each corner and mode, since a session holds one corner.
flat-timing:
	@mkdir -p build/checks/flat_timing
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in func shift; do \
	    code=0; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode timeout 3600 sta -no_splash -exit scripts/flat_timing.tcl \
	      > build/checks/flat_timing/$${mode}_$$corner.log 2>&1 || code=$$?; \
	    grep -v '^Warning' build/checks/flat_timing/$${mode}_$$corner.log | tail -n 40; \
	    grep -q '^PASS' build/checks/flat_timing/$${mode}_$$corner.log && [ $$code -eq 0 ] || status=1; \
	  done; \
	done; \
	exit $$status

check-clock-levels:
	@mkdir -p build/checks/flat_timing
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  code=0; \
	  FLAT_CORNER=$$corner timeout 3600 sta -no_splash -exit scripts/check_clock_levels.tcl \
	    > build/checks/flat_timing/clock_levels_$$corner.log 2>&1 || code=$$?; \
	  grep -v '^Warning' build/checks/flat_timing/clock_levels_$$corner.log | tail -n 12; \
	  grep -q '^PASS' build/checks/flat_timing/clock_levels_$$corner.log && [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

# SCAN
# The slice alone first, then the top with the slice netlist in its chains.
scan-shift:
	python3 scripts/scan_shift/run.py --slice $(CHECK_SCAN_SLICE) --work build/checks/scan_shift/slice
	python3 scripts/scan_shift/run.py --slice $(CHECK_SCAN_SLICE) --top $(CHECK_SCAN_TOP) \
	  --work build/checks/scan_shift/top --timeout 14400

# The functional false paths from scan_in[0] to scan_in[9] and to scan_out[0]
# to scan_out[9] hold only while this proof passes on the netlists being signed off.
check-scan-inputs:
	python3 scripts/check_scan_inputs.py --top $(CHECK_SCAN_INPUTS_TOP) --slice $(CHECK_SCAN_INPUTS_SLICE)

.PHONY: check-scan-inputs-cases
check-scan-inputs-cases:
	tests/cases/scan_inputs/run.sh

# ALL OWN CHECKS
own-checks:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$check"; \
	  fi; \
	done; \
	for check in $$failures; do echo "failed: $$check"; done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
