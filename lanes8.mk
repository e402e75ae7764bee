# HALF-RATE BUILD
# LANES = 8 is built from a copy of the package in which only LANES changes,
# so rtl/ and the default build stay at 16 lanes. The top's bench runs every
# test that design.json lists, and the synthesis uses flow/synth.tcl with the
# same settings as the default build. No layout is made at 8 lanes.
LANES8_DIR := $(BUILD)/lanes8
LANES8_PKG := $(LANES8_DIR)/vsa_pkg.sv
LANES8_RTL := $(LANES8_PKG) $(filter-out rtl/vsa_pkg.sv,$(vsa_top_RTL))
LANES8_TILE_RTL := $(LANES8_PKG) $(filter-out rtl/vsa_pkg.sv,$(vsa_tile_RTL))
LANES8_BENCH := $(sort $(wildcard tb/models/*.v)) $(sort $(wildcard tb/vsa_tb_*.sv)) tb/vsa_tb.sv
LANES8_TESTS := $(shell python3 -c 'import json; print(" ".join(arg[6:] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')
LANES8_THREADS ?= 2
LANES8_PERIOD_LIMIT := 33600

.PHONY: sim-lanes8 sim-lanes8-fault synth-lanes8

$(LANES8_PKG): rtl/vsa_pkg.sv
	@mkdir -p $(@D)
	sed 's/^\(  localparam int LANES = \)16;/\18;/' $< > $@
	@grep -q '^  localparam int LANES = 8;' $@ || { echo "lanes8: LANES not found in $<"; rm -f $@; exit 1; }

# BENCH
$(LANES8_DIR)/obj/Vvsa_tb: $(LANES8_RTL) $(LANES8_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(LANES8_THREADS) \
	  --top-module vsa_tb -Mdir $(LANES8_DIR)/obj $(LANES8_RTL) $(LANES8_BENCH) > $(LANES8_DIR)/build.log 2>&1 \
	  || { tail -20 $(LANES8_DIR)/build.log; exit 1; }

# A run that ends without a verdict counts as failed.
$(LANES8_DIR)/%.log: $(LANES8_DIR)/obj/Vvsa_tb FORCE
	@$< +test=$* +lanes=8 +period_ns=0.941 > $@ 2>&1; \
	  verdict=$$(grep '^BENCH ' $@ | tail -1); \
	  printf '%-12s %s\n' $* "$${verdict:-no verdict}"

# Argument: workload log. Prints PASS or FAIL with the period and fails on a miss.
lanes8_period = period=$$(sed -n 's/^FIGURE block_cycles //p' $(1)); \
  if [ -z "$$period" ]; then echo "FAIL  block period: no FIGURE block_cycles in $(1)"; false; \
  elif [ $$period -gt $(LANES8_PERIOD_LIMIT) ]; then echo "FAIL  block period $$period cycles, limit $(LANES8_PERIOD_LIMIT)"; false; \
  else echo "PASS  block period $$period cycles, limit $(LANES8_PERIOD_LIMIT)"; fi

sim-lanes8: $(foreach test,$(LANES8_TESTS),$(LANES8_DIR)/$(test).log)
	@failed=0; \
	for test in $(LANES8_TESTS); do \
	  grep -q '^BENCH PASS' $(LANES8_DIR)/$$test.log || { echo "FAIL  $$test: $$(grep -m1 '^BENCH FAIL' $(LANES8_DIR)/$$test.log)"; failed=$$((failed + 1)); }; \
	done; \
	grep -h '^FIGURE' $(LANES8_DIR)/workload.log; \
	{ $(call lanes8_period,$(LANES8_DIR)/workload.log); } || failed=$$((failed + 1)); \
	echo "lanes8: $$(( $(words $(LANES8_TESTS)) - failed )) of $(words $(LANES8_TESTS)) bench runs passed, $$failed failed"; \
	test $$failed -eq 0

# The bad input is a workload log whose period is 100 cycles over the limit.
sim-lanes8-fault:
	@! { $(call lanes8_period,tests/cases/checks/lanes8_period_over.txt); } \
	  && echo "fault lanes8_period_over: caught" || { echo "fault lanes8_period_over: the check passed"; exit 1; }

# SYNTHESIS
synth-lanes8: $(LANES8_DIR)/vsa_tile/1_synth.v $(LANES8_DIR)/vsa_top/1_synth.v
	@for level in vsa_tile vsa_top; do echo "$$level:"; grep -E "cells$$|Chip area" $(LANES8_DIR)/$$level/synth_stat.rpt; done

$(LANES8_DIR)/%/1_synth.v: $(LANES8_PKG) $(LANES8_RTL) flow/synth.tcl
	@mkdir -p $(@D)
	@echo "$*: $(@F) at LANES = 8"
	@LEVEL_DIR=$(@D) DESIGN=$* RTL_FILES="$(if $(filter vsa_tile,$*),$(LANES8_TILE_RTL),$(LANES8_RTL))" LIB_SS="$(STD_LIB_SS)" \
	  MACRO_LIBS="$($*_SYNTH_LIBS)" BLACKBOXES="$($*_BLACKBOXES)" \
	  $(YOSYS) -c flow/synth.tcl > $(@D)/1_synth.log 2>&1 || { tail -20 $(@D)/1_synth.log; exit 1; }
