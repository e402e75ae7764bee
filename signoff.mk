# SIGN-OFF
# Builds both levels to GDS, runs the sign-off command on each and then the
# project's own checks. Every step runs, and the last line counts the steps
# that did not pass. Only SIGNOFF PASS counts as a pass for a level.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := $(BUILD)/signoff-logs
SIGNOFF_STEPS := vsa_tile vsa_top check-scan-tile check-scan-top check-reset-x check-own check-flat

signoff_step = if ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
    echo pass > $(SIGNOFF_LOGS)/$(1).status; echo "signoff: $(1) passed"; \
  else \
    echo fail > $(SIGNOFF_LOGS)/$(1).status; echo "signoff: $(1) did not pass, last lines:"; \
    tail -n 15 $(SIGNOFF_LOGS)/$(1).log | sed 's/^/    /'; \
  fi

# The command exits 0 on OPEN too, so the verdict is read from its report.
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS); \
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' $(BUILD)/signoff/$(1)/report.json

.PHONY: signoff
signoff: all
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_step,vsa_tile,$(call signoff_level,vsa_tile))
	@$(call signoff_step,vsa_top,$(call signoff_level,vsa_top))
	@$(foreach step,$(filter check-%,$(SIGNOFF_STEPS)),$(call signoff_step,$(step),$(MAKE) --no-print-directory $(step));)
	@failed=$$(grep -L pass $(SIGNOFF_LOGS)/*.status | wc -l); \
	  echo "$$(( $(words $(SIGNOFF_STEPS)) - failed )) passed, $$failed not passed"; test $$failed -eq 0
