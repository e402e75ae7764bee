# PROJECT CHECKS
# These read the placed netlists as they stand and do not rebuild them.
.PHONY: check-scan-tile check-scan-top check-reset-x check-reset-x-fault check-probe-go check-probe-go-fault \
  check-units check-units-fault

check-scan-tile:
	$(PYTHON_EXE) scripts/scan_shift.py vsa_tile

check-scan-top:
	$(PYTHON_EXE) scripts/scan_shift.py vsa_top

check-reset-x:
	scripts/reset_x.sh vsa_tile
	scripts/reset_x.sh vsa_top

# The same simulation on a copy of the RTL whose result and tile output valids
# lose their resets must fail at both levels.
RESET_FAULT_RTL = $(BUILD)/ownchecks/reset_fault/rtl

check-reset-x-fault:
	rm -rf $(dir $(RESET_FAULT_RTL)) && mkdir -p $(dir $(RESET_FAULT_RTL))
	cp -r rtl $(RESET_FAULT_RTL)
	patch -s -d $(dir $(RESET_FAULT_RTL)) -p1 < tests/cases/reset/drop_valid_reset.patch
	! scripts/reset_x.sh vsa_tile $(RESET_FAULT_RTL)
	! scripts/reset_x.sh vsa_top $(RESET_FAULT_RTL)

# A surviving mutant of the top (probe_go inverted for unit_final) against the
# RTL, and the same check on a mutant that is not equivalent.
check-probe-go:
	tests/formal/probe_go.sh

check-probe-go-fault:
	! tests/formal/probe_go.sh tests/cases/formal/probe_go_all.patch

# Unit benches of the top's units (APB, selection, merge, result assembly,
# wrappers) and of the softmax and probe units, each against its own
# reference in the bench.
check-units:
	bash tests/units/run.sh
	sh tests/softmax/run.sh

# The softmax benches on a copy of the RTL whose exponent table has one
# threshold moved by one code must fail.
UNITS_FAULT_RTL = $(BUILD)/ownchecks/units_fault/rtl

check-units-fault:
	rm -rf $(dir $(UNITS_FAULT_RTL)) && mkdir -p $(dir $(UNITS_FAULT_RTL))
	cp -r rtl $(UNITS_FAULT_RTL)
	patch -s -d $(dir $(UNITS_FAULT_RTL)) -p1 < tests/cases/units/exp2_threshold.patch
	! RTL=$(abspath $(UNITS_FAULT_RTL)) WORK=$(abspath $(dir $(UNITS_FAULT_RTL)))/sim sh tests/softmax/run.sh exp2
