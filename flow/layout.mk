# ============================================================================
# layout.mk : layout stages from netlist to GDS, by level
# ============================================================================

LAYOUT_LEVELS  = pcs_lane gaillardia_pcs
PICTURE_WIDTH  = 900
OPENROAD      ?= openroad
PYTHON        ?= python3

.PHONY: layout $(addprefix layout-,$(LAYOUT_LEVELS)) layout-check layout-test layout-timing FORCE

ifeq ($(LEVEL),)

# ---------------------------------------------------------------- per level
# Each level runs in a make of its own, because the levels' settings share
# their names.
layout: $(addprefix layout-,$(LAYOUT_LEVELS))

layout-gaillardia_pcs: layout-pcs_lane

# A static pattern, because make looks for no implicit rule of a phony target.
$(addprefix layout-,$(LAYOUT_LEVELS)): layout-%:
	$(MAKE) -f flow/layout.mk LEVEL=$* layout

# Placed outputs that other targets read, made by the level's own make.
build/layout/%/8_detail_place.def build/layout/%/8_detail_place.v: FORCE
	$(MAKE) -f flow/layout.mk LEVEL=$* $@

layout-check: $(addprefix layout-check-,$(LAYOUT_LEVELS))

layout-timing: $(addprefix layout-timing-,$(LAYOUT_LEVELS))

layout-timing-%: FORCE
	$(MAKE) -f flow/layout.mk LEVEL=$* layout-timing

layout-check-%: FORCE
	$(MAKE) -f flow/layout.mk LEVEL=$* layout-check

layout-test:
	python3 -m unittest tests/test_check_floorplan.py tests/test_macro_abstract.py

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
export LAYOUT_SHIFT_SDC ?= constraints/$(LEVEL)_shift.sdc
export LAYOUT_LIBS     = $(call layout_libs,SS)
export LAYOUT_LIBS_SS  = $(call layout_libs,SS)
export LAYOUT_LIBS_TT  = $(call layout_libs,TT)
export LAYOUT_LIBS_FF  = $(call layout_libs,FF)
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

# Stages after the tree also read the corners and modes.
LAYOUT_INCLUDES_hold         = flow/corners.tcl $(LAYOUT_SHIFT_SDC)
LAYOUT_INCLUDES_global_route = flow/corners.tcl $(LAYOUT_SHIFT_SDC)
LAYOUT_INCLUDES_eco          = flow/corners.tcl $(LAYOUT_SHIFT_SDC)

# stage, script, setting prefixes, previous stage
define layout_stage
$(LAYOUT_DIR)/$(1).hash: $(if $(4),$(LAYOUT_DIR)/$(4).hash) FORCE | $(LAYOUT_DIR)/logs
	@{ cat flow/$(2)*.tcl flow/load.tcl flow/reports.tcl $(LAYOUT_INCLUDES_$(2)); \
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
$(LAYOUT_DIR)/1_floorplan.hash: $(filter $(MACRO_ABSTRACT_DIR)/%,$(LAYOUT_BLOCK_LEFS))
$(eval $(call layout_stage,2_pins,pins,PINS,1_floorplan))
$(eval $(call layout_stage,3_macros,macros,MACROS,2_pins))
$(eval $(call layout_stage,4_pdn,pdn,PDN,3_macros))
$(eval $(call layout_stage,5_scan_swap,scan_swap,SCAN,4_pdn))
$(eval $(call layout_stage,6_place,place,PLACE,5_scan_swap))
$(eval $(call layout_stage,7_scan_stitch,scan_stitch,SCAN,6_place))
$(eval $(call layout_stage,8_detail_place,detail_place,PLACE,7_scan_stitch))
$(eval $(call layout_stage,9_cts,cts,CTS,8_detail_place))
$(eval $(call layout_stage,10_hold,hold,HOLD,9_cts))
$(eval $(call layout_stage,11_global_route,global_route,ROUTE HOLD,10_hold))
$(eval $(call layout_stage,12_route,route,ROUTE DROUTE,11_global_route))
$(eval $(call layout_stage,13_fill,fill,FILL,12_route))
$(eval $(call layout_stage,final,eco,ECO,13_fill))

$(LAYOUT_DIR)/logs:
	mkdir -p $@ $(LAYOUT_DIR)/reports

# ---------------------------------------------------------------- views
# Each corner's timing view is written in a session of its own, from the
# routed partition and its extracted wires. The abstract comes with the
# slow one.
$(LAYOUT_DIR)/views/$(LEVEL)_%.lib: $(LAYOUT_DIR)/final.odb flow/views.tcl
	STAGE_INPUT=$< VIEW_SPEF=$(LAYOUT_DIR)/final.spef VIEW_CORNER=$* VIEW_DIR=$(LAYOUT_DIR)/views \
	  LAYOUT_LIBS="$(call layout_libs,$*)" \
	  $(PNR_RUN) -no_init flow/views.tcl \
	  > $(LAYOUT_DIR)/logs/views_$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/views_$*.log; exit 1; }

$(LAYOUT_DIR)/views/$(LEVEL).lef: $(LAYOUT_DIR)/views/$(LEVEL)_SS.lib
	test -f $@

# ---------------------------------------------------------------- macro abstracts
$(MACRO_ABSTRACT_DIR)/%.lef: $(PLATFORM_DIR)/lef/%.lef scripts/macro_abstract.py
	mkdir -p $(@D)
	python3 scripts/macro_abstract.py --spacing $(MACRO_ABSTRACT_SPACING) --grid $(MACRO_ABSTRACT_GRID) $< $@

# ---------------------------------------------------------------- GDS
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_CELLS   = $(foreach vt,$(LAYOUT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(LAYOUT_BLOCK_GDS)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/gds.py $(LAYOUT_BLOCK_GDS)
	$(GDS_PYTHON) flow/gds.py --def $(LAYOUT_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LAYOUT_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --pin-layers $(GDS_PIN_LAYERS) --out $@ \
	  > $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

# ---------------------------------------------------------------- pictures
$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/8_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$(LAYOUT_DIR)/8_detail_place.def PICTURE=$@ \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_GRID_LAYER=$(PDN_PIN_LAYER) \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

$(LAYOUT_DIR)/routed.png: $(LAYOUT_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$(LAYOUT_DIR)/final.def PICTURE=$@ \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_GRID_LAYER=$(PDN_PIN_LAYER) \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture_routed.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture_routed.log; exit 1; }

$(LAYOUT_DIR)/%_unclean.png: $(LAYOUT_DIR)/%_unclean.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$< PICTURE=$@ \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_GRID_LAYER=$(PDN_PIN_LAYER) \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture_$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture_$*.log; exit 1; }

# The floorplan picture draws the blocks, macros and placed cells over the
# dimmed signal wires, without the supply grid, fill or taps. The DEF and the
# output may be named, to draw a kept copy of a run.
PICTURE_FLOORPLAN       ?= $(LAYOUT_DIR)/floorplan.png
PICTURE_FLOORPLAN_DEF   ?= $(LAYOUT_DIR)/final.def
PICTURE_FLOORPLAN_WIDTH  = 360

$(PICTURE_FLOORPLAN): $(PICTURE_FLOORPLAN_DEF) flow/floorplan_picture.py $(filter $(MACRO_ABSTRACT_DIR)/%,$(LAYOUT_BLOCK_LEFS))
	mkdir -p $(@D)
	$(GDS_PYTHON) flow/floorplan_picture.py --def $(PICTURE_FLOORPLAN_DEF) --lef $(LAYOUT_LEFS) \
	  --blocks $(FLOORPLAN_STACK_CELL) --macros $(FLOORPLAN_MACRO_CELL) \
	  --hide $(foreach cell,$(FILL_CELLS) $(MACROS_TAP_CELL),'$(cell)') \
	  --width $(PICTURE_FLOORPLAN_WIDTH) --out $@ \
	  > $@.log 2>&1 || { grep -v '^Warning: No mapping' $@.log | tail -20; exit 1; }

# ---------------------------------------------------------------- timing
# Extracted timing of the routed level in each mode at each corner, one
# session each: setup at SS, hold at TT and FF. TIMING_STAGE=11_global_route
# times the global routes on their estimates instead, for a level whose
# detailed route has not closed.
TIMING_STAGE  ?= final
TIMING_SPEF    = $(if $(filter final,$(TIMING_STAGE)),$(LAYOUT_DIR)/final.spef)
TIMING_RUNS    = func_SS func_TT func_FF shift_SS shift_TT shift_FF
TIMING_PREFIX  = $(LAYOUT_DIR)/reports/timing_$(if $(filter final,$(TIMING_STAGE)),,$(TIMING_STAGE)_)
TIMING_REPORTS = $(foreach run,$(TIMING_RUNS),$(TIMING_PREFIX)$(run).txt)

$(TIMING_PREFIX)%.txt: $(LAYOUT_DIR)/$(TIMING_STAGE).odb $(TIMING_SPEF) flow/timing.tcl
	STAGE_INPUT=$< TIMING_SPEF="$(TIMING_SPEF)" TIMING_REPORT=$@ \
	  TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  TIMING_SDC=constraints/$(LEVEL)_$(word 1,$(subst _, ,$*)).sdc \
	  LAYOUT_LIBS="$(call layout_libs,$(word 2,$(subst _, ,$*)))" \
	  $(PNR_RUN) -no_init flow/timing.tcl \
	  > $(LAYOUT_DIR)/logs/timing_$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/timing_$*.log; exit 1; }

# ---------------------------------------------------------------- hold account
$(LAYOUT_DIR)/reports/hold_account_$(TIMING_STAGE).txt: $(LAYOUT_DIR)/$(TIMING_STAGE).odb flow/hold_account.tcl
	STAGE_INPUT=$< HOLD_ACCOUNT_REPORT=$@ \
	  $(PNR_RUN) -no_init flow/hold_account.tcl \
	  > $(LAYOUT_DIR)/logs/hold_account.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/hold_account.log; exit 1; }

layout-timing: $(TIMING_REPORTS) $(LAYOUT_DIR)/reports/hold_account_$(TIMING_STAGE).txt
	@for report in $(TIMING_REPORTS) $(LAYOUT_DIR)/reports/hold_account_$(TIMING_STAGE).txt; do cat $$report; echo; done

# ---------------------------------------------------------------- check
layout-check: $(LAYOUT_DIR)/8_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --config flow/$(LEVEL)/config.mk \
	  --def $(LAYOUT_DIR)/8_detail_place.def --start-def $(LAYOUT_DIR)/5_scan_swap.def \
	  --limits signoff/$(LEVEL).limits.toml \
	  --lef $(LAYOUT_LEFS) --report $(LAYOUT_DIR)/reports/check_floorplan.txt

layout: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/placed.png $(LAYOUT_DIR)/routed.png $(PICTURE_FLOORPLAN) \
        $(LAYOUT_VIEWS) $(HANDOFF_VIEWS) \
        layout-check

FORCE:

endif
