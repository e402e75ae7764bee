# CONTINUOUS INTEGRATION
CI_DIR := $(BUILD)/ci
CI_CORES ?= 6
SIGNOFF ?= signoff
PYTEST_PYTHON ?= /usr/bin/python3
BENCH_CHECKS := lock,design,bench

# The top is placed in CI only when CI_TOP_PLACE is 1. Otherwise its early run
# reads the synthesized netlist.
CI_TOP_PLACE ?= 0
ifeq ($(CI_TOP_PLACE),1)
CI_TOP_DATABASE := $(TOP_DIR)/3_place.odb
CI_TOP_BUILD := top-place
else
CI_TOP_DATABASE := $(TOP_DIR)/1_synth.v
CI_TOP_BUILD := top-synth
endif

CI_FLOW_STEPS := tile-place tile-early floorplan-tile floorplan-fault scan-tile top-build top-early top-floorplan \
  floorplan-top-fault
CI_BENCH_STEPS := tile-bench top-bench tile-mutants top-mutants tile-coverage top-coverage model reset-x reset-x-fault \
  probe-go probe-go-fault units units-fault gaps-fault deck-fault
ifeq ($(CI_TOP_PLACE),1)
CI_FLOW_STEPS += floorplan-top
endif

.PHONY: ci ci-flow ci-bench check-floorplan-tile check-floorplan-top

# Each step leaves pass or fail in $(CI_DIR)/status and its output in
# $(CI_DIR)/NAME.log. A failed step stops nothing, so every result is counted.
ci_step = mkdir -p $(CI_DIR)/status; \
  if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then \
    echo pass > $(CI_DIR)/status/$(1); echo "ci: $(1) passed"; \
  else \
    echo fail > $(CI_DIR)/status/$(1); echo "ci: $(1) FAILED, last lines of $(CI_DIR)/$(1).log:"; \
    tail -n 25 $(CI_DIR)/$(1).log | sed 's/^/    /'; \
  fi

ci_passed = test "$$(cat $(CI_DIR)/status/$(1) 2>/dev/null)" = pass || { echo "$(1) did not pass"; exit 1; }

ci:
	@rm -rf $(CI_DIR)/status $(CI_DIR)/summary
	@$(MAKE) --no-print-directory -k -j2 ci-flow ci-bench || true
	@passed=0; failed=0; skipped=0; \
	for step in $(CI_FLOW_STEPS) $(CI_BENCH_STEPS); do \
	  status=$$(cat $(CI_DIR)/status/$$step 2>/dev/null || echo fail); \
	  printf '%-16s %s\n' $$step $$status; \
	  case $$status in \
	    pass) passed=$$((passed + 1)) ;; \
	    skipped) skipped=$$((skipped + 1)) ;; \
	    *) failed=$$((failed + 1)) ;; \
	  esac; \
	done; \
	echo "$$passed passed, $$failed failed, $$skipped skipped" | tee $(CI_DIR)/summary; \
	test $$failed -eq 0

# FLOW LANE
ci-flow:
	@$(call ci_step,tile-place,$(MAKE) --no-print-directory tile-place)
	@$(call ci_step,tile-early,$(call ci_passed,tile-place) && \
	  $(SIGNOFF) run signoff/vsa_tile.toml -j $(CI_CORES) --early $(TILE_DIR)/3_place.odb --out $(CI_DIR)/vsa_tile.early)
	@$(call ci_step,floorplan-tile,$(call ci_passed,tile-place) && $(MAKE) --no-print-directory check-floorplan-tile)
	@$(call ci_step,floorplan-fault,$(call ci_passed,tile-place) && \
	  grep -q '^met  *chain_in and chain_out matched' $(CI_DIR)/floorplan-tile.log && \
	  DATABASE=$(TILE_DIR)/3_place.odb OUTPUT=$(CI_DIR)/floorplan_shifted.odb \
	    $(OPENROAD) -no_init -exit tests/cases/floorplan/shift_chain_pin.tcl && \
	  ! LEVEL=vsa_tile DATABASE=$(CI_DIR)/floorplan_shifted.odb \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CI_DIR)/floorplan_shifted.log 2>&1 && \
	  grep '^MISSED  chain_in and chain_out matched' $(CI_DIR)/floorplan_shifted.log)
	@$(call ci_step,scan-tile,$(call ci_passed,tile-place) && $(MAKE) --no-print-directory check-scan-tile)
	@$(call ci_step,top-build,$(MAKE) --no-print-directory $(CI_TOP_BUILD))
	@$(call ci_step,top-early,$(call ci_passed,top-build) && \
	  $(SIGNOFF) run signoff/vsa_top.toml -j $(CI_CORES) --early $(CI_TOP_DATABASE) --out $(CI_DIR)/vsa_top.early)
	@$(call ci_step,top-floorplan,$(call ci_passed,tile-place) && $(call ci_passed,top-build) && \
	  $(MAKE) --no-print-directory ci-top-floorplan)
	@$(call ci_step,floorplan-top-fault,$(call ci_passed,top-floorplan) && \
	  DATABASE=$(CI_TOP_FLOORPLAN)/2_2_pdn.odb OUTPUT=$(CI_DIR)/floorplan_turned.odb \
	    $(OPENROAD) -no_init -exit tests/cases/floorplan/turn_south_tile.tcl && \
	  ! LEVEL=vsa_top STAGE=floorplan TOP_LAYER=$(vsa_top_TOP_LAYER) DATABASE=$(CI_DIR)/floorplan_turned.odb \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CI_DIR)/floorplan_turned.log 2>&1 && \
	  grep '^MISSED  tile orientation: u_tile_4 in R0' $(CI_DIR)/floorplan_turned.log)
ifeq ($(CI_TOP_PLACE),1)
	@$(call ci_step,floorplan-top,$(call ci_passed,top-build) && $(MAKE) --no-print-directory check-floorplan-top)
endif

# TOP FLOORPLAN
# The top's floorplan and grid scripts run against the abstract of the placed
# tile, which has the routed tile's outline and pins, and without the tile's
# timing views. The check then holds the top's pin sides, tiles, band,
# keep-out, grid and routing layers. Placement and chains wait for the placed
# top, which make signoff checks.
CI_TOP_FLOORPLAN := $(CI_DIR)/vsa_top_floorplan
ci_top_env = $(vsa_top_ENV) LEVEL_DIR=$(CI_TOP_FLOORPLAN) THREADS=$(CI_CORES) \
  MACRO_LEFS="$(SRAM_LEFS) $(CI_TOP_FLOORPLAN)/vsa_tile.lef" LIB_SS="$(STD_LIB_SS) $(SRAM_LIBS)" LIB_FF="$(STD_LIB_FF) $(SRAM_LIBS)"

.PHONY: ci-top-floorplan check-floorplan

ci-top-floorplan:
	rm -rf $(CI_TOP_FLOORPLAN) && mkdir -p $(CI_TOP_FLOORPLAN)
	$(vsa_tile_ENV) THREADS=$(CI_CORES) DATABASE=$(TILE_DIR)/3_place.odb OUTPUT=$(CI_TOP_FLOORPLAN)/vsa_tile.lef \
	  $(OPENROAD) -no_init -exit scripts/tile_abstract.tcl > $(CI_TOP_FLOORPLAN)/abstract.log 2>&1
	cp $(TOP_DIR)/1_synth.v $(CI_TOP_FLOORPLAN)/1_synth.v
	$(ci_top_env) $(OPENROAD) -no_init -exit flow/floorplan_vsa_top.tcl > $(CI_TOP_FLOORPLAN)/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(CI_TOP_FLOORPLAN)/2_1_floorplan.log; exit 1; }
	$(ci_top_env) $(OPENROAD) -no_init -exit flow/pdn_vsa_top.tcl > $(CI_TOP_FLOORPLAN)/2_2_pdn.log 2>&1 \
	  || { tail -20 $(CI_TOP_FLOORPLAN)/2_2_pdn.log; exit 1; }
	$(ci_top_env) STAGE=floorplan DATABASE=$(CI_TOP_FLOORPLAN)/2_2_pdn.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The newest placed database of each level, as the project's other own checks
# read it, so that make signoff checks the final layout.
floorplan_check = db="$(call placed_db,$(1))"; \
  test -n "$$db" || { echo "FAIL  $(1): no placed database in $(BUILD)/$(1)"; exit 1; }; \
  echo "check_floorplan.tcl on $$db"; LEVEL=$(1) DATABASE=$$db $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-tile:
	@$(call floorplan_check,vsa_tile)

check-floorplan-top:
	@$(call floorplan_check,vsa_top)

# Both levels run even when the first fails.
check-floorplan:
	@status=0; $(MAKE) --no-print-directory check-floorplan-tile || status=1; \
	  $(MAKE) --no-print-directory check-floorplan-top || status=1; exit $$status

# BENCH LANE
# Mutants join CI once the level's bench check passes outright. While the bench
# stands open in signoff/pending, every mutant would be caught by the failing
# runs, so the step is reported as skipped and not counted as passed.
bench_passed = $(PYTEST_PYTHON) -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["bench"]["status"] != "pass")' \
  $(CI_DIR)/$(1).bench/report.json 2>/dev/null

ci_mutants = if $(call bench_passed,$(1)); then \
    $(call ci_step,$(2),$(SIGNOFF) run signoff/$(1).toml -j $(CI_CORES) --only mutants --out $(CI_DIR)/$(1).mutants); \
  else \
    mkdir -p $(CI_DIR)/status; echo skipped > $(CI_DIR)/status/$(2); echo "ci: $(2) skipped, the $(1) bench does not pass yet"; \
  fi

ci-bench:
	@$(call ci_step,tile-bench,$(SIGNOFF) run signoff/vsa_tile.toml -j $(CI_CORES) --only $(BENCH_CHECKS) --out $(CI_DIR)/vsa_tile.bench)
	@$(call ci_step,top-bench,$(SIGNOFF) run signoff/vsa_top.toml -j $(CI_CORES) --only $(BENCH_CHECKS) --out $(CI_DIR)/vsa_top.bench)
	@$(call ci_mutants,vsa_tile,tile-mutants)
	@$(call ci_mutants,vsa_top,top-mutants)
	@$(call ci_step,tile-coverage,$(SIGNOFF) run signoff/vsa_tile.toml -j $(CI_CORES) --only coverage --out $(CI_DIR)/vsa_tile.coverage)
	@$(call ci_step,top-coverage,$(SIGNOFF) run signoff/vsa_top.toml -j $(CI_CORES) --only coverage --out $(CI_DIR)/vsa_top.coverage)
	@$(call ci_step,model,$(PYTEST_PYTHON) -m pytest -q -p no:cacheprovider model)
	@$(call ci_step,reset-x,$(MAKE) --no-print-directory check-reset-x)
	@$(call ci_step,reset-x-fault,$(MAKE) --no-print-directory check-reset-x-fault)
	@$(call ci_step,probe-go,$(MAKE) --no-print-directory check-probe-go)
	@$(call ci_step,probe-go-fault,$(MAKE) --no-print-directory check-probe-go-fault)
	@$(call ci_step,units,$(MAKE) --no-print-directory check-units)
	@$(call ci_step,units-fault,$(MAKE) --no-print-directory check-units-fault)
	@$(call ci_step,gaps-fault,$(MAKE) --no-print-directory check-gaps-fault)
	@$(call ci_step,deck-fault,$(MAKE) --no-print-directory check-deck-fault)
