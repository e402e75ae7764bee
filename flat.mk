# FLAT TIMING
# The top is timed once with the tile's netlist and parasitics linked into all
# eight instances, and once with the tile's Liberty view. The worst setup and
# hold slack through every tile pin must agree within FLAT_TOLERANCE.
# Databases are read, never rebuilt: a missing one fails the check.
STA ?= sta
FLAT_DIR ?= $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_TOLERANCE := 10
FLAT_INSERTION := 595
FLAT_SKEW := 100
FLAT_CORNERS := ss tt ff
FLAT_MODES := func shift
FLAT_SDC := constraints/vsa_top.sdc
FLAT_LIBS_ss := $(STD_LIB_SS) $(SRAM_LIBS)
FLAT_LIBS_tt := $(STD_LIB_TT) $(SRAM_LIBS)
FLAT_LIBS_ff := $(STD_LIB_FF) $(SRAM_LIBS)

FLAT_TILE_DB ?= $(TILE_DIR)/6_final.odb
FLAT_TOP_DB ?= $(TOP_DIR)/6_final.odb
FLAT_TILE_VIEWS ?= $(TILE_VIEWS)
FLAT_TILE_NETLIST ?= $(FLAT_DIR)/vsa_tile.v
FLAT_TILE_SPEF ?= $(FLAT_DIR)/vsa_tile.spef
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/vsa_top.v
FLAT_TOP_SPEF ?= $(FLAT_DIR)/vsa_top.spef

.PHONY: flat-parasitics check-flat check-flat-fault $(addprefix check-flat-,$(FLAT_CORNERS))

# PARASITICS
# Each netlist is written from the database that its SPEF is extracted from,
# so that every net in the SPEF has its match.
flat-parasitics: $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)

define flat_parasitics
$(FLAT_DIR)/$(1).key: FORCE
	@test -f $(2) || { echo "FAIL  flat timing: no database $(2)"; exit 1; }
	$$(call key_recipe,$(2),$(2) scripts/flat_spef.tcl,)

$(FLAT_DIR)/$(1).v $(FLAT_DIR)/$(1).spef &: $(FLAT_DIR)/$(1).key
	@echo "$(1): netlist and parasitics from $(2)"
	@FLAT_DATABASE=$(2) FLAT_SPEF=$(FLAT_DIR)/$(1).spef FLAT_NETLIST=$(FLAT_DIR)/$(1).v \
	  LIB_SS="$(STD_LIB_SS) $(SRAM_LIBS)" THREADS=$(FLAT_THREADS) \
	  $(OPENROAD) -no_init -exit scripts/flat_spef.tcl > $(FLAT_DIR)/$(1).spef.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/$(1).spef.log; exit 1; }
	@grep "^flat_spef:" $(FLAT_DIR)/$(1).spef.log
endef
$(eval $(call flat_parasitics,vsa_tile,$(FLAT_TILE_DB)))
$(eval $(call flat_parasitics,vsa_top,$(FLAT_TOP_DB)))

# SESSIONS
# Arguments: corner, mode, view, output folder, tile view
flat_session = FLAT_THREADS=$(FLAT_THREADS) FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_VIEW=$(3) FLAT_OUT=$(4) \
  FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_SDC=$(FLAT_SDC) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" FLAT_TILE_SPEF="$(FLAT_TILE_SPEF)" FLAT_TILE_VIEW=$(5) \
  FLAT_TILE_LEF=$(FLAT_TILE_VIEWS)/vsa_tile.lef \
  FLAT_REFERENCE=$(FLAT_DIR)/$(1)/$(2)/flat.pins FLAT_TOLERANCE=$(FLAT_TOLERANCE) \
  FLAT_INSERTION=$(FLAT_INSERTION) FLAT_SKEW=$(FLAT_SKEW) \
  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(4)/$(3).log 2>&1 \
  || { tail -20 $(4)/$(3).log; echo "FAIL  flat timing: the $(3) session at $(1) in $(2) stopped"; false; }

# A view that is missing fails its corner, and the other corners still run.
flat_view_check = mkdir -p $(3) && \
  { test -f $(4) || { echo "FAIL  vsa_tile view at $(1): $(4) is missing"; false; }; } && \
  $(call flat_session,$(1),$(2),abstract,$(3),$(4)) && \
  grep -h -E "^(PASS|FAIL)  " $(FLAT_DIR)/$(1)/$(2)/flat.rpt $(3)/abstract.rpt && \
  ! grep -q "^FAIL" $(FLAT_DIR)/$(1)/$(2)/flat.rpt $(3)/abstract.rpt

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF) $(FLAT_SDC) \
  $(FLAT_TILE_VIEWS)/vsa_tile.lef

define flat_reference
$(FLAT_DIR)/$(1)/$(2)/flat.key: $(FLAT_INPUTS) FORCE
	$$(call key_recipe,$(FLAT_LIBS_$(1)),$(FLAT_INPUTS) scripts/flat_timing.tcl,)

$(FLAT_DIR)/$(1)/$(2)/flat.pins: $(FLAT_DIR)/$(1)/$(2)/flat.key
	@echo "flat timing at $(1) in $(2)"
	@$$(call flat_session,$(1),$(2),flat,$$(@D),)
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_reference,$(corner),$(mode)))))

flat_corner_checks = $(foreach mode,$(FLAT_MODES),\
  $(call flat_view_check,$(1),$(mode),$(FLAT_DIR)/$(1)/$(mode),$(FLAT_TILE_VIEWS)/vsa_tile_$(1).lib) || status=1;)

$(foreach corner,$(FLAT_CORNERS),$(eval check-flat-$(corner): \
  $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(corner)/$(mode)/flat.pins)))

$(addprefix check-flat-,$(FLAT_CORNERS)):
	@status=0; $(call flat_corner_checks,$(@:check-flat-%=%)) exit $$status

# Every corner is compared even when one fails.
check-flat: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(corner)/$(mode)/flat.pins))
	@status=0; $(foreach corner,$(FLAT_CORNERS),$(call flat_corner_checks,$(corner))) exit $$status

# FAULT
# A copy of the SS view with the clock-to-output arc of one pin made 20 ps
# slower must fail that pin's check on every tile, where the view as written
# passes it.
FLAT_FAULT_PIN ?= out_valid
FLAT_FAULT_CHECK ?= setup
FLAT_FAULT := $(FLAT_DIR)/fault

# Arguments: report; prints the pin's rows of the checked kind
flat_fault_rows = grep -F "/$(FLAT_FAULT_PIN) " $(1) | awk '$$2 == "$(FLAT_FAULT_CHECK)"'

check-flat-fault: $(FLAT_DIR)/ss/func/flat.pins
	@mkdir -p $(FLAT_FAULT)/good $(FLAT_FAULT)/slow
	@tclsh tests/cases/flat/slow_arc.tcl $(FLAT_TILE_VIEWS)/vsa_tile_ss.lib '$(FLAT_FAULT_PIN)' 20 $(FLAT_FAULT)/vsa_tile_ss.lib
	@$(call flat_session,ss,func,abstract,$(FLAT_FAULT)/good,$(FLAT_TILE_VIEWS)/vsa_tile_ss.lib)
	@$(call flat_session,ss,func,abstract,$(FLAT_FAULT)/slow,$(FLAT_FAULT)/vsa_tile_ss.lib)
	@grep "view against flat $(FLAT_FAULT_CHECK)" $(FLAT_FAULT)/slow/abstract.rpt
	@$(call flat_fault_rows,$(FLAT_FAULT)/slow/abstract.rpt)
	@tiles=$$(grep -F -c "/$(FLAT_FAULT_PIN) " $(FLAT_DIR)/ss/func/flat.pins); \
	good=$$($(call flat_fault_rows,$(FLAT_FAULT)/good/abstract.rpt) | grep -c "over $(FLAT_TOLERANCE) ps"); \
	slow=$$($(call flat_fault_rows,$(FLAT_FAULT)/slow/abstract.rpt) | grep -c "over $(FLAT_TOLERANCE) ps"); \
	if [ "$$tiles" -eq 0 ] || [ "$$good" -ne 0 ] || [ "$$slow" -ne "$$tiles" ]; then \
	  echo "check-flat-fault: $(FLAT_FAULT_CHECK) on $(FLAT_FAULT_PIN) failed on $$good of $$tiles tiles with the view as written, on $$slow slowed"; \
	  exit 1; fi; \
	echo "check-flat-fault: the slowed view fails $(FLAT_FAULT_CHECK) on $(FLAT_FAULT_PIN) of all $$tiles tiles, the view as written on none"
