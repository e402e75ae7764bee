# PROJECT CHECKS
# These read the placed netlists as they stand and do not rebuild them.
.PHONY: check-scan-tile check-scan-top check-reset-x

check-scan-tile:
	$(PYTHON_EXE) scripts/scan_shift.py vsa_tile

check-scan-top:
	$(PYTHON_EXE) scripts/scan_shift.py vsa_top

check-reset-x:
	scripts/reset_x.sh vsa_tile
	scripts/reset_x.sh vsa_top
