SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 8

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS

BUILD := build
vsa_top_RTL := rtl/vsa_pkg.sv $(filter-out rtl/vsa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
vsa_tile_RTL := rtl/vsa_pkg.sv $(sort $(wildcard rtl/vsa_tile*.sv)) rtl/vsa_fp8_product.sv rtl/vsa_clock_gate.sv

# LIBRARIES
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
STD_LIB_SS := $(call corner_libs,SS)
STD_LIB_FF := $(call corner_libs,FF)
STD_LIB_TT := $(call corner_libs,TT)

# SLVT is kept out of synthesis mapping, and only timing repair may choose it.
export LIB_MAP := $(filter-out %SLVT_SS_nldm_211120.lib.gz %SLVT_SS_nldm_220122.lib.gz %_SEQ_%,$(STD_LIB_SS))
export DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD := 3.898
export ABC_PERIOD := 941
export TIEHI := TIEHIx1_ASAP7_75t_L H
export TIELO := TIELOx1_ASAP7_75t_L L
export MIN_BUF := BUFx2_ASAP7_75t_L A Y

SRAM_NAMES := fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS := $(foreach name,$(SRAM_NAMES),$(LIB_DIR)/$(name).lib)

TILE_DIR := $(BUILD)/vsa_tile
TOP_DIR := $(BUILD)/vsa_top
TILE_VIEWS := $(TILE_DIR)/views
TILE_VIEW_FILES := $(TILE_VIEWS)/vsa_tile.lef $(TILE_VIEWS)/vsa_tile_ss.lib $(TILE_VIEWS)/vsa_tile_tt.lib \
  $(TILE_VIEWS)/vsa_tile_ff.lib $(TILE_VIEWS)/vsa_tile.gds
TOP_VIEWS := $(TOP_DIR)/views
TOP_SDC_FILES := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(TOP_VIEWS)/vsa_top_$(mode)_$(corner).sdc))
TOP_VIEW_FILES := $(TOP_VIEWS)/vsa_top.lef $(TOP_VIEWS)/vsa_top.gds $(TOP_VIEWS)/vsa_top.v $(TOP_VIEWS)/vsa_top.spef \
  $(TOP_VIEWS)/vsa_top_ss.lib $(TOP_VIEWS)/vsa_top_tt.lib $(TOP_VIEWS)/vsa_top_ff.lib $(TOP_SDC_FILES)

# LEVEL SETTINGS
vsa_tile_MACRO_LEFS :=
vsa_tile_LIB_SS := $(STD_LIB_SS)
vsa_tile_LIB_FF := $(STD_LIB_FF)
vsa_tile_LIB_TT := $(STD_LIB_TT)
vsa_tile_SYNTH_LIBS :=
vsa_tile_BLACKBOXES :=
vsa_tile_VIEWS :=
vsa_tile_TOP_LAYER := M6
vsa_tile_SCAN_GROUPS := clk {0 1 2 3 4 5 6 7}
vsa_tile_PLACE_DENSITY := 0.68
vsa_tile_HOLD_MARGIN := 10
vsa_tile_PLACE_SCRIPT := flow/place_detail.tcl
vsa_tile_CTS_SCRIPT := flow/cts.tcl
vsa_tile_GRT_SCRIPT := flow/global_route.tcl
vsa_tile_ROUTE_SCRIPT := flow/detail_route.tcl
vsa_tile_ECO_SCRIPT := flow/eco.tcl

vsa_top_MACRO_LEFS := $(SRAM_LEFS) $(TILE_VIEWS)/vsa_tile.lef
vsa_top_LIB_SS := $(STD_LIB_SS) $(SRAM_LIBS) $(TILE_VIEWS)/vsa_tile_ss.lib
vsa_top_LIB_FF := $(STD_LIB_FF) $(SRAM_LIBS) $(TILE_VIEWS)/vsa_tile_ff.lib
vsa_top_LIB_TT := $(STD_LIB_TT) $(SRAM_LIBS) $(TILE_VIEWS)/vsa_tile_tt.lib
vsa_top_SYNTH_LIBS := $(SRAM_LIBS)
vsa_top_BLACKBOXES := vsa_tile
vsa_top_VIEWS := $(TILE_VIEWS)/vsa_tile.lef $(TILE_VIEWS)/vsa_tile_ss.lib $(TILE_VIEWS)/vsa_tile_ff.lib
vsa_top_TOP_LAYER := M7
vsa_top_SCAN_GROUPS := clk {8 9 10 11 12 13 14} pclk 15
vsa_top_PLACE_DENSITY := 0.60
vsa_top_HOLD_MARGIN := 5
vsa_top_PLACE_SCRIPT := flow/place_detail_top.tcl flow/scan_enable_tree.tcl
vsa_top_CTS_SCRIPT := flow/cts_top.tcl
vsa_top_GRT_SCRIPT := flow/global_route_top.tcl flow/new_cells.tcl
vsa_top_ROUTE_SCRIPT := flow/detail_route_top.tcl
vsa_top_ECO_SCRIPT := flow/eco_top.tcl flow/eco_route_top.tcl flow/new_cells.tcl

FLOW_COMMON := flow/setup.tcl flow/rc.tcl
STD_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STD_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
vsa_tile_GDS :=
vsa_top_GDS := $(TILE_VIEWS)/vsa_tile.gds

.PHONY: all tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-grt tile-route tile-final tile-views \
        top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-final top-views clean-tile clean-top FORCE
all: top-views tile-views

tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_1_floorplan.odb
tile-pdn: $(TILE_DIR)/2_2_pdn.odb
tile-place: $(TILE_DIR)/3_place.odb
tile-cts: $(TILE_DIR)/4_cts.odb
tile-grt: $(TILE_DIR)/5_1_grt.odb
tile-route: $(TILE_DIR)/5_2_route.odb
tile-final: $(TILE_DIR)/6_final.odb
tile-views: $(TILE_VIEW_FILES)
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-pdn: $(TOP_DIR)/2_2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb tile-views
top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-views: $(TOP_VIEW_FILES)

# CONTENT KEYS
# Each stage reruns when the hash of its inputs and of the previous stage's
# key changes. File dates are not used, because a fresh checkout dates every
# source anew while the build cache keeps its outputs.
define key_recipe
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2) | cut -c1-64; cat $(3) /dev/null; } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key changed: $@"; fi
endef

define level_rules
$(1)_ENV = LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC=constraints/$(1).sdc \
  LIB_SS="$$($(1)_LIB_SS)" LIB_FF="$$($(1)_LIB_FF)" MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
  TOP_LAYER=$$($(1)_TOP_LAYER) SCAN_GROUPS="$$($(1)_SCAN_GROUPS)" PLACE_DENSITY=$$($(1)_PLACE_DENSITY) \
  HOLD_MARGIN=$$($(1)_HOLD_MARGIN)

$(BUILD)/$(1)/1_synth.key: FORCE
	$$(call key_recipe,$$(DONT_USE_CELLS) $$(ABC_PERIOD) $$(LIB_MAP) $$($(1)_BLACKBOXES),$$($(1)_RTL) flow/synth.tcl)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.key
	@echo "$(1): $$(@F)"
	@LEVEL_DIR=$(BUILD)/$(1) DESIGN=$(1) RTL_FILES="$$($(1)_RTL)" LIB_SS="$$(STD_LIB_SS)" \
	  MACRO_LIBS="$$($(1)_SYNTH_LIBS)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  $$(YOSYS) -c flow/synth.tcl > $(BUILD)/$(1)/1_synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/1_synth.log; exit 1; }
	@grep -E "cells$$$$|Chip area" $(BUILD)/$(1)/synth_stat.rpt

$(BUILD)/$(1)/2_1_floorplan.key: $(BUILD)/$(1)/1_synth.key $$($(1)_VIEWS) FORCE
	$$(call key_recipe,$$($(1)_LIB_SS),$$(FLOW_COMMON) flow/floorplan_$(1).tcl flow/pins_$(1).tcl flow/scan_replace.tcl constraints/$(1).sdc $$($(1)_VIEWS),$$<)

$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/2_1_floorplan.key | $(BUILD)/$(1)/1_synth.v
	@echo "$(1): $$(@F)"
	@$$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/floorplan_$(1).tcl > $(BUILD)/$(1)/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/2_1_floorplan.log; exit 1; }

$(BUILD)/$(1)/2_2_pdn.key: $(BUILD)/$(1)/2_1_floorplan.key FORCE
	$$(call key_recipe,,$$(FLOW_COMMON) flow/pdn_$(1).tcl flow/pdn_pads.tcl,$$<)

$(BUILD)/$(1)/2_2_pdn.odb: $(BUILD)/$(1)/2_2_pdn.key | $(BUILD)/$(1)/2_1_floorplan.odb
	@echo "$(1): $$(@F)"
	@$$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/pdn_$(1).tcl > $(BUILD)/$(1)/2_2_pdn.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/2_2_pdn.log; exit 1; }

$(BUILD)/$(1)/3_1_place_global.key: $(BUILD)/$(1)/2_2_pdn.key FORCE
	$$(call key_recipe,$$($(1)_TOP_LAYER) $$($(1)_SCAN_GROUPS) $$($(1)_PLACE_DENSITY),$$(FLOW_COMMON) flow/place_global.tcl flow/scan_stitch.tcl flow/pins_$(1).tcl constraints/$(1).sdc,$$<)

$(BUILD)/$(1)/3_1_place_global.odb: $(BUILD)/$(1)/3_1_place_global.key | $(BUILD)/$(1)/2_2_pdn.odb
	@echo "$(1): $$(@F)"
	@$$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/place_global.tcl > $(BUILD)/$(1)/3_1_place_global.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/3_1_place_global.log; exit 1; }

$(BUILD)/$(1)/3_place.key: $(BUILD)/$(1)/3_1_place_global.key FORCE
	$$(call key_recipe,,$$(FLOW_COMMON) $$($(1)_PLACE_SCRIPT) constraints/$(1).sdc,$$<)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.key | $(BUILD)/$(1)/3_1_place_global.odb
	@echo "$(1): $$(@F)"
	@$$($(1)_ENV) $$(OPENROAD) -no_init -exit $$(firstword $$($(1)_PLACE_SCRIPT)) > $(BUILD)/$(1)/3_place.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/3_place.log; exit 1; }
	@$$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/3_place.png $$($(1)_MACRO_LEFS)
	@cat $(BUILD)/$(1)/3_place.summary

$(BUILD)/$(1)/4_cts.key: $(BUILD)/$(1)/3_place.key FORCE
	$$(call key_recipe,$$($(1)_HOLD_MARGIN),$$(FLOW_COMMON) $$($(1)_CTS_SCRIPT) constraints/$(1).sdc,$$<)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.key | $(BUILD)/$(1)/3_place.odb
	@echo "$(1): $$(@F)"
	@$$($(1)_ENV) $$(OPENROAD) -no_init -exit $$($(1)_CTS_SCRIPT) > $(BUILD)/$(1)/4_cts.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/4_cts.log; exit 1; }
	@cat $(BUILD)/$(1)/4_cts.summary

$(BUILD)/$(1)/5_1_grt.key: $(BUILD)/$(1)/4_cts.key FORCE
	$$(call key_recipe,,$$(FLOW_COMMON) $$($(1)_GRT_SCRIPT) constraints/$(1).sdc,$$<)

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/5_1_grt.key | $(BUILD)/$(1)/4_cts.odb
	@echo "$(1): $$(@F)"
	@$$($(1)_ENV) $$(OPENROAD) -no_init -exit $$(firstword $$($(1)_GRT_SCRIPT)) > $(BUILD)/$(1)/5_1_grt.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/5_1_grt.log; exit 1; }
	@cat $(BUILD)/$(1)/5_1_grt.summary

$(BUILD)/$(1)/5_2_route.key: $(BUILD)/$(1)/5_1_grt.key FORCE
	$$(call key_recipe,,$$(FLOW_COMMON) $$($(1)_ROUTE_SCRIPT),$$<)

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/5_2_route.key | $(BUILD)/$(1)/5_1_grt.odb
	@echo "$(1): $$(@F)"
	@$$($(1)_ENV) $$(OPENROAD) -no_init -exit $$($(1)_ROUTE_SCRIPT) > $(BUILD)/$(1)/5_2_route.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/5_2_route.log; exit 1; }
	@grep -E "Total number of violations|DRC" $(BUILD)/$(1)/5_2_route.log | tail -2

$(BUILD)/$(1)/6_1_eco.key: $(BUILD)/$(1)/5_2_route.key FORCE
	$$(call key_recipe,,$$(FLOW_COMMON) $$($(1)_ECO_SCRIPT) flow/extract.tcl constraints/$(1).sdc,$$<)

$(BUILD)/$(1)/6_1_eco.odb: $(BUILD)/$(1)/6_1_eco.key | $(BUILD)/$(1)/5_2_route.odb
	@echo "$(1): $$(@F)"
	@$$($(1)_ENV) $$(OPENROAD) -no_init -exit $$(firstword $$($(1)_ECO_SCRIPT)) > $(BUILD)/$(1)/6_1_eco.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/6_1_eco.log; exit 1; }
	@grep "^eco:" $(BUILD)/$(1)/6_1_eco.log

$(BUILD)/$(1)/6_final.key: $(BUILD)/$(1)/6_1_eco.key FORCE
	$$(call key_recipe,$$($(1)_GDS),$$(FLOW_COMMON) flow/final.tcl scripts/stream_gds.py,$$<)

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.key | $(BUILD)/$(1)/6_1_eco.odb
	@echo "$(1): $$(@F)"
	@$$($(1)_ENV) $$(OPENROAD) -no_init -exit flow/final.tcl > $(BUILD)/$(1)/6_final.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/6_final.log; exit 1; }
	@$$(PYTHON_EXE) scripts/stream_gds.py $(1) $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.gds \
	  "$$(STD_LEFS) $$($(1)_MACRO_LEFS)" "$$(STD_GDS) $$($(1)_GDS)" 'fake.*' > $(BUILD)/$(1)/6_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/6_gds.log; exit 1; }
	@$$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.png $$($(1)_MACRO_LEFS)
	@cat $(BUILD)/$(1)/6_final.summary
endef
$(eval $(call level_rules,vsa_tile))
$(eval $(call level_rules,vsa_top))

# TILE VIEWS
$(TILE_VIEWS)/vsa_tile.key: $(TILE_DIR)/6_final.key FORCE
	$(call key_recipe,,$(FLOW_COMMON) flow/views.tcl constraints/vsa_tile_views.sdc,$<)

$(TILE_VIEW_FILES) &: $(TILE_VIEWS)/vsa_tile.key | $(TILE_DIR)/6_final.odb
	@echo "vsa_tile: views"
	@for corner in ss tt ff; do \
	  $(vsa_tile_ENV) LIB_TT="$(vsa_tile_LIB_TT)" CORNERS=$$corner $(OPENROAD) -no_init -exit flow/views.tcl > $(TILE_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(TILE_VIEWS)/views_$$corner.log; exit 1; }; \
	done

# TOP VIEWS
# Each corner's session also writes the released SDC of both modes with that
# corner's clock arrivals. Every released SDC is then read alone with the
# netlist and Liberty of its corner.
$(TOP_VIEWS)/vsa_top.key: $(TOP_DIR)/6_final.key FORCE
	$(call key_recipe,$(vsa_top_LIB_TT),$(FLOW_COMMON) flow/views.tcl flow/release_sdc.tcl constraints/vsa_top_views.sdc \
	  constraints/vsa_top.sdc scripts/check_release_sdc.tcl $(TILE_VIEWS)/vsa_tile_tt.lib,$<)

$(TOP_VIEW_FILES) &: $(TOP_VIEWS)/vsa_top.key | $(TOP_DIR)/6_final.odb
	@echo "vsa_top: views"
	@for corner in ss tt ff; do \
	  $(vsa_top_ENV) LIB_TT="$(vsa_top_LIB_TT)" CORNERS=$$corner $(OPENROAD) -no_init -exit flow/views.tcl > $(TOP_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS)/views_$$corner.log; exit 1; }; \
	  grep "^views:" $(TOP_VIEWS)/views_$$corner.log; \
	done
	@$(MAKE) --no-print-directory check-release-sdc

clean-tile:
	rm -rf $(TILE_DIR)

clean-top:
	rm -rf $(TOP_DIR)

-include ci.mk
-include checks.mk
-include own_checks.mk
-include flat.mk
-include signoff.mk
-include lanes8.mk
