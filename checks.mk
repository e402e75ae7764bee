# PROJECT CHECKS
# These read the placed netlists as they stand and do not rebuild them.
.PHONY: check-scan-tile check-scan-top check-reset-x check-probe-go check-probe-go-fault

check-scan-tile:
	$(PYTHON_EXE) scripts/scan_shift.py vsa_tile

check-scan-top:
	$(PYTHON_EXE) scripts/scan_shift.py vsa_top

check-reset-x:
	scripts/reset_x.sh vsa_tile
	scripts/reset_x.sh vsa_top

# A surviving mutant of the top (probe_go inverted for unit_final) against the
# RTL, and the same check on a mutant that is not equivalent.
check-probe-go:
	tests/formal/probe_go.sh

check-probe-go-fault:
	! tests/formal/probe_go.sh tests/cases/formal/probe_go_all.patch
