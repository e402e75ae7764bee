# SIGN-OFF
# Builds both levels to GDS, runs the sign-off command on each and then the
# project's own checks. Every step runs, and the last line counts the steps
# that did not pass. Only SIGNOFF PASS counts as a pass for a level.
#
# The steps are targets of their own, so that `make -j4 signoff` runs the
# tile's sign-off while the top is built and the project's checks beside the
# top's sign-off. The top's sign-off follows the tile's, whose report it
# reads, and check-own follows both, since its IR check reads their reports.
# check-own runs with -k, so that a failing check does not hide the others.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := $(BUILD)/signoff-logs
SIGNOFF_STEPS := vsa_tile vsa_top check-scan-tile check-scan-top check-floorplan check-reset-x check-own check-flat
SIGNOFF_CSV ?= runs/signoff.csv

signoff_step = mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/$(1).status; \
  if ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
    echo pass > $(SIGNOFF_LOGS)/$(1).status; echo "signoff: $(1) passed"; \
  else \
    echo fail > $(SIGNOFF_LOGS)/$(1).status; echo "signoff: $(1) did not pass, last lines:"; \
    tail -n 15 $(SIGNOFF_LOGS)/$(1).log | sed 's/^/    /'; \
  fi

# The command exits 0 on OPEN too, so the verdict is read from its report.
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS); \
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' $(BUILD)/signoff/$(1)/report.json

.PHONY: signoff signoff-clean $(addprefix signoff-,$(SIGNOFF_STEPS))

# Statuses of an earlier run are removed before any step starts.
signoff-clean:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)

signoff-vsa_tile: tile-views | signoff-clean
	@$(call signoff_step,vsa_tile,$(call signoff_level,vsa_tile))

signoff-vsa_top: all signoff-vsa_tile | signoff-clean
	@$(call signoff_step,vsa_top,$(call signoff_level,vsa_top))

signoff-check-own: all signoff-vsa_tile signoff-vsa_top | signoff-clean
	@$(call signoff_step,check-own,$(MAKE) --no-print-directory -k check-own)

$(addprefix signoff-,$(filter-out check-own,$(filter check-%,$(SIGNOFF_STEPS)))): signoff-%: all | signoff-clean
	@$(call signoff_step,$*,$(MAKE) --no-print-directory $*)

# A step whose status is missing counts as not passed. The figures of both
# levels' sign-off reports go to runs/signoff.csv, the verdicts and statuses
# to runs/signoff_status.csv.
signoff: $(addprefix signoff-,$(SIGNOFF_STEPS))
	@failed=0; $(PYTHON_EXE) scripts/signoff_csv.py $(BUILD)/signoff $(SIGNOFF_LOGS) $(SIGNOFF_CSV) $(SIGNOFF_STEPS) || failed=1; \
	  for step in $(SIGNOFF_STEPS); do \
	  grep -qx pass $(SIGNOFF_LOGS)/$$step.status 2>/dev/null || failed=$$((failed + 1)); done; \
	  echo "$$(( $(words $(SIGNOFF_STEPS)) - failed )) passed, $$failed not passed"; test $$failed -eq 0

# RELEASE BARS
# `signoff run --release` on each level, in a folder of its own so that the
# sign-off reports above stay. Nothing may be open at a release, so a level
# with open items fails here; each verdict line is kept in verdicts.txt for
# the release record. `make -j5 -k signoff release-bars` runs both beside
# each other.
RELEASE_OUT := $(BUILD)/signoff-release

.PHONY: release-bars $(addprefix release-bars-,vsa_tile vsa_top)
release-bars-vsa_tile: tile-views
	@mkdir -p $(RELEASE_OUT)
	@$(SIGNOFF) run signoff/vsa_tile.toml --release --out $(RELEASE_OUT)/vsa_tile -j $(SIGNOFF_JOBS) > $(RELEASE_OUT)/vsa_tile.log 2>&1; \
	  echo "vsa_tile: $$(tail -n 1 $(RELEASE_OUT)/vsa_tile.log)" | tee $(RELEASE_OUT)/vsa_tile.verdict

release-bars-vsa_top: all signoff-vsa_tile
	@mkdir -p $(RELEASE_OUT)
	@$(SIGNOFF) run signoff/vsa_top.toml --release --out $(RELEASE_OUT)/vsa_top -j $(SIGNOFF_JOBS) > $(RELEASE_OUT)/vsa_top.log 2>&1; \
	  echo "vsa_top: $$(tail -n 1 $(RELEASE_OUT)/vsa_top.log)" | tee $(RELEASE_OUT)/vsa_top.verdict

release-bars: release-bars-vsa_tile release-bars-vsa_top
	@cat $(RELEASE_OUT)/vsa_tile.verdict $(RELEASE_OUT)/vsa_top.verdict > $(RELEASE_OUT)/verdicts.txt
	@! grep -qv "SIGNOFF PASS" $(RELEASE_OUT)/verdicts.txt
