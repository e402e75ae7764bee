# OWN PHYSICAL CHECKS
# Targets that the sign-off command does not measure. Each reads the newest
# stage database of a level, or DATABASE=FILE with LEVEL=NAME, and never
# rebuilds it.
CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 3
CHECK_LEVELS = $(or $(LEVEL),vsa_tile vsa_top)
CHECK_OPENROAD = $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS)
IR_TILE_REPORT ?= $(BUILD)/signoff/vsa_tile/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/vsa_top/report.json
LATENCY_TEST ?= gaps
LANDING_TESTS ?= gaps,short,lead_small,rst_core,res_stall
REQUEST_TESTS ?= gaps,short,lead_small,rst_core,res_stall
CONFIG_TESTS ?= gaps,short,lead_small,rst_core,res_stall

# The newest file is taken, not the latest stage, because a rerun of an early
# stage leaves the later databases of the run before it in place.
PLACED_STAGES := 6_final 6_1_eco 5_2_route 5_1_grt 4_cts 3_place
TREE_STAGES := 6_final 6_1_eco 5_2_route 5_1_grt 4_cts
newest_db = $(or $(DATABASE),$(strip $(let found,$(wildcard $(foreach stage,$(2),$(BUILD)/$(1)/$(stage).odb)),\
  $(if $(found),$(firstword $(shell ls -t $(found)))))))
placed_db = $(call newest_db,$(1),$(PLACED_STAGES))
tree_db = $(call newest_db,$(1),$(TREE_STAGES))

# A missing database fails the level, and the other levels still run.
# Arguments: database, level, script, what the database must hold
db_check = { test -n "$(1)" || { echo "FAIL  $(2): no $(4) database in $(BUILD)/$(2)"; false; }; } && \
  echo "$(3) on $(1)" && $(CHECK_OPENROAD) -db $(1) scripts/$(3)

# Arguments: database, level, corner
clock_check = { test -n "$(1)" || { echo "FAIL  $(2) at $(3): no database with a clock tree in $(BUILD)/$(2)"; false; }; } && \
  echo "check_clocks.tcl on $(1) at $(3)" && mkdir -p $(CHECKS_DIR) && \
  CORNER=$(3) SDC=constraints/$(2).sdc LIB_SS="$($(2)_LIB_SS)" LIB_FF="$($(2)_LIB_FF)" THREADS=$(CHECK_THREADS) \
  SPEF=$(CHECKS_DIR)/clocks_$(2)_$(3).spef $(CHECK_OPENROAD) -db $(1) scripts/check_clocks.tcl

.PHONY: check-own check-util check-channels check-keepout check-clocks check-slvt check-ir check-latency \
        check-landing check-landing-fault check-requests check-requests-fault check-config check-config-fault check-own-faults check-util-fault check-channels-fault check-channels-band-fault check-keepout-fault check-clocks-fault \
        check-clocks-wire-fault \
        check-slvt-fault check-ir-fault check-latency-fault check-round-trip-fault

check-own: check-util check-channels check-keepout check-clocks check-slvt check-ir check-latency check-landing check-requests \
  check-config check-gaps

check-util:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(call db_check,$(call placed_db,$(level)),$(level),check_util.tcl,placed) || status=1;) \
	exit $$status

check-slvt:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(call db_check,$(call placed_db,$(level)),$(level),check_slvt.tcl,placed) || status=1;) \
	exit $$status

check-channels:
	@$(call db_check,$(call placed_db,vsa_top),vsa_top,check_channels.tcl,placed)

check-keepout:
	@$(call db_check,$(call placed_db,vsa_top),vsa_top,check_keepout.tcl,placed)

# Both corners run even when the first fails.
check-clocks:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(foreach corner,ss ff,$(call clock_check,$(call tree_db,$(level)),$(level),$(corner)) || status=1;)) \
	exit $$status

check-ir:
	$(PYTHON_EXE) scripts/check_ir.py $(IR_TILE_REPORT) $(IR_TOP_REPORT)

check-latency:
	$(PYTHON_EXE) scripts/check_latency.py --out $(CHECKS_DIR)/latency --test $(LATENCY_TEST) --jobs $(CHECK_THREADS)

check-landing:
	$(PYTHON_EXE) scripts/check_landing.py --out $(CHECKS_DIR)/landing --tests $(LANDING_TESTS) --jobs $(CHECK_THREADS)

check-requests:
	$(PYTHON_EXE) scripts/check_requests.py --out $(CHECKS_DIR)/requests --tests $(REQUEST_TESTS) --jobs $(CHECK_THREADS)

check-config:
	$(PYTHON_EXE) scripts/check_config.py --out $(CHECKS_DIR)/config --tests $(CONFIG_TESTS) --jobs $(CHECK_THREADS)

# EXPECTED FAILURES
# Each bad input is made from a good one by a script, report or RTL patch in
# tests/cases/checks. The named item must pass on the good input and fail on
# the bad one, and the check must exit with an error on the bad one.
# Arguments: fault name, good database
fault_edit = mkdir -p $(CHECKS_DIR) && \
  { test -n "$(2)" || { echo "fault $(1): no database to edit"; exit 1; }; } && \
  DATABASE=$(2) OUTPUT=$(CHECKS_DIR)/$(1).odb $(CHECK_OPENROAD) tests/cases/checks/$(1).tcl \
    > $(CHECKS_DIR)/$(1).edit.log 2>&1 || { tail -5 $(CHECKS_DIR)/$(1).edit.log; exit 1; }

# Arguments: fault name, good output, bad output, item
fault_verdict = grep -q '^PASS  $(4):' $(2) || { echo "fault $(1): '$(4)' does not pass on the good input"; exit 1; }; \
  grep '^FAIL  $(4):' $(3) || { echo "fault $(1): '$(4)' does not fail on the bad input"; exit 1; }; \
  echo "fault $(1): caught"

# Arguments: fault name, script, good database, item, environment
fault_run = $(5) $(CHECK_OPENROAD) -db $(3) scripts/$(2) > $(CHECKS_DIR)/$(1).good.log 2>&1; \
  ! $(5) $(CHECK_OPENROAD) -db $(CHECKS_DIR)/$(1).odb scripts/$(2) > $(CHECKS_DIR)/$(1).bad.log 2>&1 \
    || { echo "fault $(1): the check passed on the bad database"; exit 1; }; \
  $(call fault_verdict,$(1),$(CHECKS_DIR)/$(1).good.log,$(CHECKS_DIR)/$(1).bad.log,$(4))

check-own-faults: check-util-fault check-channels-fault check-channels-band-fault check-keepout-fault check-clocks-fault \
  check-clocks-wire-fault check-slvt-fault check-ir-fault check-latency-fault check-landing-fault check-release-sdc-fault \
  check-round-trip-fault check-config-fault check-gaps-fault check-deck-fault

check-util-fault:
	@$(call fault_edit,util_tall_core,$(call placed_db,vsa_tile))
	@$(call fault_run,util_tall_core,check_util.tcl,$(call placed_db,vsa_tile),vsa_tile core utilization)

check-slvt-fault:
	@$(call fault_edit,slvt_swap,$(call placed_db,vsa_tile))
	@$(call fault_run,slvt_swap,check_slvt.tcl,$(call placed_db,vsa_tile),vsa_tile SLVT share)

check-channels-fault:
	@$(call fault_edit,channel_wide,$(call placed_db,vsa_top))
	@$(call fault_run,channel_wide,check_channels.tcl,$(call placed_db,vsa_top),u_kbuf_3.u_macro to u_kbuf_0.u_macro)

check-channels-band-fault:
	@$(call fault_edit,tile_band_wide,$(call placed_db,vsa_top))
	@$(call fault_run,tile_band_wide,check_channels.tcl,$(call placed_db,vsa_top),u_tile_0 to the band)

check-keepout-fault:
	@$(call fault_edit,keepout_intrusion,$(call placed_db,vsa_top))
	@$(call fault_run,keepout_intrusion,check_keepout.tcl,$(call placed_db,vsa_top),cells in the keep-out)

# The delay chain is judged at the fast corner, where the good tree is
# furthest inside its limits. Its buffers are not routed, so on a routed
# database the check cannot measure and the fault needs DATABASE=FILE from
# the clock tree stage.
check-clocks-fault:
	@$(call fault_edit,clock_delay_chain,$(call tree_db,vsa_tile))
	@$(call fault_run,clock_delay_chain,check_clocks.tcl,$(call tree_db,vsa_tile),clk skew in the tile at ff,\
	  CORNER=ff SDC=constraints/vsa_tile.sdc LIB_FF="$(vsa_tile_LIB_FF)" THREADS=$(CHECK_THREADS) \
	  SPEF=$(CHECKS_DIR)/clock_delay_chain.spef)

# The detour adds no cell, so only a check that reads the routed parasitics
# catches it.
check-clocks-wire-fault:
	@$(call fault_edit,clock_wire_detour,$(call tree_db,vsa_tile))
	@$(call fault_run,clock_wire_detour,check_clocks.tcl,$(call tree_db,vsa_tile),clk skew in the tile at ss,\
	  CORNER=ss SDC=constraints/vsa_tile.sdc LIB_SS="$(vsa_tile_LIB_SS)" THREADS=$(CHECK_THREADS) \
	  SPEF=$(CHECKS_DIR)/clock_wire_detour.spef)

check-ir-fault:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON_EXE) scripts/check_ir.py tests/cases/checks/ir_tile_within.json tests/cases/checks/ir_top_within.json \
	  > $(CHECKS_DIR)/ir_tile_over.good.log 2>&1; \
	! $(PYTHON_EXE) scripts/check_ir.py tests/cases/checks/ir_tile_over.json tests/cases/checks/ir_top_within.json \
	  > $(CHECKS_DIR)/ir_tile_over.bad.log 2>&1 || { echo "fault ir_tile_over: the check passed"; exit 1; }; \
	$(call fault_verdict,ir_tile_over,$(CHECKS_DIR)/ir_tile_over.good.log,$(CHECKS_DIR)/ir_tile_over.bad.log,VDD static IR drop through the hierarchy)

check-latency-fault:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON_EXE) scripts/check_latency.py --out $(CHECKS_DIR)/latency --test $(LATENCY_TEST) --jobs $(CHECK_THREADS) \
	  > $(CHECKS_DIR)/latency_four_stages.good.log 2>&1; \
	! $(PYTHON_EXE) scripts/check_latency.py --out $(CHECKS_DIR)/latency_four_stages \
	  --patch tests/cases/checks/latency_four_stages.patch --test $(LATENCY_TEST) --jobs $(CHECK_THREADS) \
	  > $(CHECKS_DIR)/latency_four_stages.bad.log 2>&1 || { echo "fault latency_four_stages: the check passed"; exit 1; }; \
	$(call fault_verdict,latency_four_stages,$(CHECKS_DIR)/latency_four_stages.good.log,$(CHECKS_DIR)/latency_four_stages.bad.log,K buffer read to score buffer)

# Ready that stays high after a query row overwrites the port register while
# the row is still being written.
check-landing-fault:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON_EXE) scripts/check_landing.py --out $(CHECKS_DIR)/landing --tests gaps --jobs $(CHECK_THREADS) \
	  > $(CHECKS_DIR)/landing_query_overwrite.good.log 2>&1; \
	! $(PYTHON_EXE) scripts/check_landing.py --out $(CHECKS_DIR)/landing_query_overwrite \
	  --patch tests/cases/checks/landing_query_overwrite.patch --tests gaps --jobs $(CHECK_THREADS) \
	  > $(CHECKS_DIR)/landing_query_overwrite.bad.log 2>&1 || { echo "fault landing_query_overwrite: the check passed"; exit 1; }; \
	$(call fault_verdict,landing_query_overwrite,$(CHECKS_DIR)/landing_query_overwrite.good.log,$(CHECKS_DIR)/landing_query_overwrite.bad.log,landing)

# A request window of half LEAD at a round trip of LEAD slows the block
# fetch past the block period's limit. The bench's good side is the sign-off's
# bench check, where the same run passes.
ROUND_TRIP_FAULT_DIR = $(CHECKS_DIR)/round_trip_half_window
ROUND_TRIP_BENCH := $(sort $(wildcard tb/models/*.v)) $(sort $(wildcard tb/vsa_tb_*.sv)) tb/vsa_tb.sv

check-round-trip-fault:
	@rm -rf $(ROUND_TRIP_FAULT_DIR) && mkdir -p $(ROUND_TRIP_FAULT_DIR) && cp -r rtl $(ROUND_TRIP_FAULT_DIR)/rtl
	@patch -p1 -s -d $(ROUND_TRIP_FAULT_DIR) < tests/cases/checks/round_trip_half_window.patch \
	  || { echo "fault round_trip_half_window: the patch does not apply"; exit 1; }
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS) \
	  --top-module vsa_tb -Mdir $(ROUND_TRIP_FAULT_DIR)/obj $(patsubst rtl/%,$(ROUND_TRIP_FAULT_DIR)/rtl/%,$(vsa_top_RTL)) \
	  $(ROUND_TRIP_BENCH) > $(ROUND_TRIP_FAULT_DIR)/build.log 2>&1 || { tail -20 $(ROUND_TRIP_FAULT_DIR)/build.log; exit 1; }
	@$(ROUND_TRIP_FAULT_DIR)/obj/Vvsa_tb +test=round_trip +period_ns=0.941 > $(ROUND_TRIP_FAULT_DIR)/bench.log 2>&1; \
	  grep '^BENCH FAIL block period' $(ROUND_TRIP_FAULT_DIR)/bench.log \
	  || { echo "fault round_trip_half_window: the block period check passed"; exit 1; }; \
	  echo "fault round_trip_half_window: caught"

# RELEASED SDC
# Each released SDC of the top is read alone in sta with its corner's netlist
# and Liberty. The bad case sources a file of the signoff command.
RELEASE_SDC_FILES ?= $(TOP_SDC_FILES)
release_sdc_libs = $(vsa_top_LIB_$(call uc,$(lastword $(subst _, ,$(basename $(notdir $(1)))))))
uc = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# Arguments: SDC file, log
release_sdc_run = LIBS="$(call release_sdc_libs,$(1))" NETLIST=$(TOP_VIEWS)/vsa_top.v DESIGN=vsa_top SDC_FILES=$(1) \
  sta -no_init -exit scripts/check_release_sdc.tcl > $(2) 2>&1

.PHONY: check-release-sdc check-release-sdc-fault
check-release-sdc:
	@mkdir -p $(CHECKS_DIR); status=0; \
	$(foreach sdc,$(RELEASE_SDC_FILES),$(call release_sdc_run,$(sdc),$(CHECKS_DIR)/$(notdir $(sdc)).log) || status=1; \
	  grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/$(notdir $(sdc)).log;) \
	exit $$status

check-release-sdc-fault:
	@mkdir -p $(CHECKS_DIR)
	@$(call release_sdc_run,$(TOP_VIEWS)/vsa_top_func_ss.sdc,$(CHECKS_DIR)/release_sdc_source.good.log); \
	! $(call release_sdc_run,tests/cases/checks/release_sdc_source_ss.sdc,$(CHECKS_DIR)/release_sdc_source.bad.log) \
	  || { echo "fault release_sdc_source: the check passed"; exit 1; }; \
	$(call fault_verdict,release_sdc_source,$(CHECKS_DIR)/release_sdc_source.good.log,$(CHECKS_DIR)/release_sdc_source.bad.log,SDC stands alone)

# A skid entry cleared from the registered handshake stays valid one cycle
# too long, so its request leaves the port twice.
check-requests-fault:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON_EXE) scripts/check_requests.py --out $(CHECKS_DIR)/requests --tests gaps --jobs $(CHECK_THREADS) \
	  > $(CHECKS_DIR)/requests_skid_late_clear.good.log 2>&1; \
	! $(PYTHON_EXE) scripts/check_requests.py --out $(CHECKS_DIR)/requests_skid_late_clear \
	  --patch tests/cases/checks/requests_skid_late_clear.patch --tests gaps --jobs $(CHECK_THREADS) \
	  > $(CHECKS_DIR)/requests_skid_late_clear.bad.log 2>&1 || { echo "fault requests_skid_late_clear: the check passed"; exit 1; }; \
	$(call fault_verdict,requests_skid_late_clear,$(CHECKS_DIR)/requests_skid_late_clear.good.log,$(CHECKS_DIR)/requests_skid_late_clear.bad.log,requests)

# A copy of a cfg_n term in the gather unit that is loaded only in reset, so
# it keeps the term of the reset value through every job.
check-config-fault:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON_EXE) scripts/check_config.py --out $(CHECKS_DIR)/config --tests short --jobs $(CHECK_THREADS) \
	  > $(CHECKS_DIR)/config_copy_stale.good.log 2>&1; \
	! $(PYTHON_EXE) scripts/check_config.py --out $(CHECKS_DIR)/config_copy_stale \
	  --patch tests/cases/checks/config_copy_stale.patch --tests short --jobs $(CHECK_THREADS) \
	  > $(CHECKS_DIR)/config_copy_stale.bad.log 2>&1 || { echo "fault config_copy_stale: the check passed"; exit 1; }; \
	$(call fault_verdict,config_copy_stale,$(CHECKS_DIR)/config_copy_stale.good.log,$(CHECKS_DIR)/config_copy_stale.bad.log,config)

# METAL GAPS AT SHORT EDGES
# The flow's deck judges no gap between a short metal edge and a long one on
# M2 and M3 (see scripts/check_gaps.py), and sign-off reads it on windows
# only. This measures every such gap of a level's final GDS, or GDS=FILE with
# LEVEL=NAME.
GAPS_GDS = $(or $(GDS),$(BUILD)/$(1)/6_final.gds)
.PHONY: check-gaps check-gaps-fault
check-gaps:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),echo "check_gaps.py on $(call GAPS_GDS,$(level))"; \
	  $(PYTHON_EXE) scripts/check_gaps.py $(call GAPS_GDS,$(level)) --top $(level) || status=1;) \
	exit $$status

# bad.gds breaks each rule on M2 and M3 by one grid step, good.gds holds the
# same shapes at the rules' spacings.
check-gaps-fault:
	@mkdir -p $(CHECKS_DIR)/gaps
	@$(PYTHON_EXE) tests/cases/gaps/make_cases.py $(CHECKS_DIR)/gaps
	@$(PYTHON_EXE) scripts/check_gaps.py $(CHECKS_DIR)/gaps/good.gds > $(CHECKS_DIR)/gaps/good.log 2>&1 \
	  || { cat $(CHECKS_DIR)/gaps/good.log; echo "fault gaps: the check fails on the good case"; exit 1; }
	@! $(PYTHON_EXE) scripts/check_gaps.py $(CHECKS_DIR)/gaps/bad.gds > $(CHECKS_DIR)/gaps/bad.log 2>&1 \
	  || { echo "fault gaps: the check passed on the bad case"; exit 1; }
	@missed=""; for layer in M2 M3; do for rule in S.1 S.2 S.3 S.4 S.5 S.6; do \
	  grep -q "^FAIL  gaps_case $$layer.$$rule " $(CHECKS_DIR)/gaps/bad.log || missed="$$missed $$layer.$$rule"; done; done; \
	  test -z "$$missed" || { echo "fault gaps: not caught:$$missed"; exit 1; }; \
	  echo "fault gaps: caught M2 and M3, S.1 to S.6"

# THE FLOW'S DECK OVER THE WHOLE GDS
# Sign-off's drc reads a share of a level's windows. This runs the same deck
# over clips that cover the level's whole final GDS, or GDS=FILE with
# LEVEL=NAME, or a part of it with DECK_BOX="x0 y0 x1 y1" (um). The rules
# that sign-off counts but does not judge, since stock blocks break them too
# (signoff help decks, ASAP7), are counted and do not fail.
DECK_NOT_JUDGED := GATE.ACTIVE.S.4 GATE.S.1 LIG.LISD.S.7 LIG.S.4-5 LIG.SDT.S.8 NSELECT.W.1 PSELECT.W.1 \
  V0.S.1 V1.S.4 M1.S.2 M1.S.4-5 M1.S.6 $(foreach n,4 5 6 7,$(foreach rule,3 4 5,M$(n).S.$(rule))) \
  $(foreach n,8 9,$(foreach rule,S.3 S.6 S.7 S.8 W.2 W.3 W.4,M$(n).$(rule))) V8.M8.EN.1 V8.M9.EN.2 \
  V1.M2.AUX.2 V2.M3.AUX.2 V3.M4.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V6.M7.AUX.2 V7.M8.AUX.2 M5.W.2
DECK_CLIP ?= 20
DECK_JOBS ?= 4
.PHONY: check-deck check-deck-fault
check-deck:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),echo "deck_clips.py on $(call GAPS_GDS,$(level))"; \
	  $(PYTHON_EXE) scripts/deck_clips.py $(call GAPS_GDS,$(level)) $(level) $(CHECKS_DIR)/deck_$(level) \
	    --clip $(DECK_CLIP) --jobs $(DECK_JOBS) $(if $(DECK_BOX),--box $(DECK_BOX)) --not-judged '$(DECK_NOT_JUDGED)' || status=1;) \
	exit $$status

check-deck-fault:
	@mkdir -p $(CHECKS_DIR)/deck
	@$(PYTHON_EXE) tests/cases/deck/make_cases.py $(CHECKS_DIR)/deck
	@$(PYTHON_EXE) scripts/deck_clips.py $(CHECKS_DIR)/deck/good.gds deck_case $(CHECKS_DIR)/deck/good --clip 5 \
	  --not-judged '$(DECK_NOT_JUDGED)' > $(CHECKS_DIR)/deck/good.log 2>&1 \
	  || { cat $(CHECKS_DIR)/deck/good.log; echo "fault deck: the check fails on the good case"; exit 1; }
	@! $(PYTHON_EXE) scripts/deck_clips.py $(CHECKS_DIR)/deck/bad.gds deck_case $(CHECKS_DIR)/deck/bad --clip 5 \
	  --not-judged '$(DECK_NOT_JUDGED)' > $(CHECKS_DIR)/deck/bad.log 2>&1 \
	  || { echo "fault deck: the check passed on the bad case"; exit 1; }
	@grep -q "^FAIL  M4.W.5: " $(CHECKS_DIR)/deck/bad.log || { cat $(CHECKS_DIR)/deck/bad.log; echo "fault deck: M4.W.5 not caught"; exit 1; }
	@echo "fault deck: caught M4.W.5"
