# ============================================================================
# layout.mk : layout stages through placement, by level
# ============================================================================

LAYOUT_LEVELS  = pcs_lane gaillardia_pcs
PICTURE_WIDTH  = 900
OPENROAD      ?= openroad
PYTHON        ?= python3

.PHONY: layout $(addprefix layout-,$(LAYOUT_LEVELS)) layout-check layout-test FORCE

ifeq ($(LEVEL),)

# ---------------------------------------------------------------- per level
# Each level runs in a make of its own, because the levels' settings share
# their names.
layout: $(addprefix layout-,$(LAYOUT_LEVELS))

layout-gaillardia_pcs: layout-pcs_lane

layout-%:
	$(MAKE) -f flow/layout.mk LEVEL=$* layout

# Placed outputs that other targets read, made by the level's own make.
build/layout/%/8_detail_place.def build/layout/%/8_detail_place.v: FORCE
	$(MAKE) -f flow/layout.mk LEVEL=$* $@

layout-check: $(addprefix layout-check-,$(LAYOUT_LEVELS))

layout-check-%: FORCE
	$(MAKE) -f flow/layout.mk LEVEL=$* layout-check

layout-test:
	python3 -m unittest tests/test_check_floorplan.py

LANE_PLACED_DEF     = build/layout/pcs_lane/8_detail_place.def
LANE_PLACED_NETLIST = build/layout/pcs_lane/8_detail_place.v
LAYOUT_CHECKS       = layout-test layout-check-pcs_lane

else

ifndef PNR_RUN
include tools/tools.mk
endif

include flow/$(LEVEL)/config.mk

# ---------------------------------------------------------------- inputs
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_DIR     = build/layout/$(LEVEL)
LIB_DIR        = $(PLATFORM_DIR)/lib/NLDM
LAYOUT_VTS     = R L SL

# Liberty of one corner (SS, TT or FF), standard cells first, since the
# first file sets the units.
layout_libs = $(foreach vt,$(LAYOUT_VTS),\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)) \
  $(LAYOUT_BLOCK_LIBS_$(1))

export LAYOUT_LEVEL    = $(LEVEL)
export LAYOUT_DIR
export PLATFORM_DIR
export FLOW_DIR        = flow
export LAYOUT_NETLIST ?= build/synth/$(LEVEL)/netlist.v
export LAYOUT_SDC     ?= constraints/$(LEVEL)_func.sdc
export LAYOUT_LIBS     = $(call layout_libs,SS)
export LAYOUT_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                         $(foreach vt,$(LAYOUT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                         $(LAYOUT_BLOCK_LEFS)
export LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*

# ---------------------------------------------------------------- stages
# A stage's hash covers its script, its settings (the variables named with
# its prefix) and the hash of the stage before it; the first stage also
# covers the netlist, the constraints and the block views. A stage runs again
# only when its hash file changes.
layout_settings = $(foreach name,$(sort $(filter $(addsuffix _%,$(1)),$(.VARIABLES))),$(name)=$($(name)))

# stage, script, setting prefixes, previous stage
define layout_stage
$(LAYOUT_DIR)/$(1).hash: $(if $(4),$(LAYOUT_DIR)/$(4).hash) FORCE | $(LAYOUT_DIR)/logs
	@{ cat flow/$(2)*.tcl flow/load.tcl flow/reports.tcl; \
	   printf '%s\n' '$(call layout_settings,$(3))'; \
	   $(if $(4),cat $(LAYOUT_DIR)/$(4).hash,cat $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_BLOCK_LEFS) $(LAYOUT_BLOCK_LIBS_SS)); \
	 } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).def $(LAYOUT_DIR)/$(1).v: $(LAYOUT_DIR)/$(1).odb

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).hash $(if $(4),$(LAYOUT_DIR)/$(4).odb)
	STAGE_INPUT=$(if $(4),$(LAYOUT_DIR)/$(4).odb,netlist) STAGE_OUTPUT=$(LAYOUT_DIR)/$(1) \
	  $(PNR_RUN) -no_init flow/$(2).tcl \
	  > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan,LAYOUT FLOORPLAN,))
$(eval $(call layout_stage,2_pins,pins,PINS,1_floorplan))
$(eval $(call layout_stage,3_macros,macros,MACROS,2_pins))
$(eval $(call layout_stage,4_pdn,pdn,PDN,3_macros))
$(eval $(call layout_stage,5_scan_swap,scan_swap,SCAN,4_pdn))
$(eval $(call layout_stage,6_place,place,PLACE,5_scan_swap))
$(eval $(call layout_stage,7_scan_stitch,scan_stitch,SCAN,6_place))
$(eval $(call layout_stage,8_detail_place,detail_place,PLACE,7_scan_stitch))

$(LAYOUT_DIR)/logs:
	mkdir -p $@ $(LAYOUT_DIR)/reports

# ---------------------------------------------------------------- views
# The abstract is written in the slow corner's session.
$(LAYOUT_DIR)/views/$(LEVEL)_%.lib: $(LAYOUT_DIR)/8_detail_place.odb flow/views.tcl
	STAGE_INPUT=$< VIEW_CORNER=$* VIEW_DIR=$(LAYOUT_DIR)/views LAYOUT_LIBS="$(call layout_libs,$*)" \
	  $(PNR_RUN) -no_init flow/views.tcl \
	  > $(LAYOUT_DIR)/logs/views_$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/views_$*.log; exit 1; }

$(LAYOUT_DIR)/views/$(LEVEL).lef: $(LAYOUT_DIR)/views/$(LEVEL)_SS.lib
	test -f $@

# ---------------------------------------------------------------- picture
$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/8_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$(LAYOUT_DIR)/8_detail_place.def PICTURE=$@ \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_GRID_LAYER=$(PDN_PIN_LAYER) \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# ---------------------------------------------------------------- check
layout-check: $(LAYOUT_DIR)/8_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --config flow/$(LEVEL)/config.mk \
	  --def $(LAYOUT_DIR)/8_detail_place.def --start-def $(LAYOUT_DIR)/5_scan_swap.def \
	  --limits signoff/$(LEVEL).limits.toml \
	  --lef $(LAYOUT_LEFS) --report $(LAYOUT_DIR)/reports/check_floorplan.txt

layout: $(LAYOUT_DIR)/8_detail_place.odb $(LAYOUT_DIR)/placed.png $(LAYOUT_VIEWS) layout-check

FORCE:

endif
