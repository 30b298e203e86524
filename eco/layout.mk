# ============================================================================
# layout.mk : ECO stages on the routed top of release 1.0
# ============================================================================

# The level's settings and library lists are the flow's own. The release
# stages that the flow's make include defines are never a prerequisite here:
# the start database enters by the digest of its content alone, so no make
# of this file can rebuild it.
LEVEL = gaillardia_pcs
include flow/layout.mk

ECO          ?= eco1
ECO_LAYOUT    = build/$(ECO)/layout/$(LEVEL)
ECO_START     = build/layout/$(LEVEL)/final.odb
ECO_OLD_SYNTH = build/synth/$(LEVEL)
ECO_NEW_SYNTH = build/$(ECO)/synth/$(LEVEL)

# ---------------------------------------------------------------- settings
# Registers to bring over, as patterns of their RTL names; empty takes every
# register whose next state changed. With ECO_TAP_NETS the new cones stop
# at nets of the start that are proved to compute the same function, which
# keeps the unchanged parts of a cone, such as the counters' read
# multiplexer behind the APB read data, where they stand.
export ECO_REGISTERS       ?=
ECO_TAP_NETS               ?= 1
# Registers or nets of the start whose loads move to a net of the new
# netlist, as OLD=NEW (~NEW for its complement), so that the cones behind
# them stay as routed:
# - the patched striper reads ready_q only through ready (ready_q and the
#   new ready hold), which drives tx_cw_ready and takes the port's name in
#   the netlist; the beat count, pair framing and beat outputs read it;
# - the striper's reset core_tx_rst now masks with the core_clk copy of
#   test_mode, not test_mode itself. Release 1.0's netlist has it inverted
#   as net _13761_, the OR of u_tx_start.core_tx_rst_q's QN and test_mode,
#   which every striper register reads; the patched RTL keeps core_tx_rst
#   as a wire.
ECO_SUBSTITUTE             ?= u_striper.ready_q=tx_cw_ready net:_13761_=~core_tx_rst
export ECO_PREFIX           = $(ECO)
export ECO_PATCH            = $(ECO_LAYOUT)/patch.txt
export ECO_KEEP_CELLS       = DFF* SDF* ICG* DHL* DLL*
export ECO_SCAN_PATH_CELLS  = BUF* HB*
export ECO_SCAN_JOIN        = 1
# The test_mode copies of the transmit start unit hold 1 while the chains
# shift: the delayed copy drives the partitions' test_mode pins, which hold
# their reset synchronizers' outputs low, and the core_clk copy masks the
# unit's own core_clk reset. On a chain they would take shifted data and reset the
# partitions' flops mid-shift (Gaillardia-PCS Specification, section 5.3).
export ECO_SCAN_OUTSIDE     = u_tx_start.test_mode_delay_q* u_tx_start.u_test_mode_sync.* u_tx_start.u_core_test_mode_sync.*
export ECO_CLOCK_REACH      = 20
export ECO_FILL_WINDOW      = 4
export ECO_FILL_ROWS        = 2
export ECO_SPREAD_BIN       = 5
export ECO_SPREAD_SHARE     = 0.15
export ECO_HOLD_ROUNDS      = 3
export ECO_HOLD_MARGIN_NEW  = $(HOLD_MARGIN)
export ECO_HOLD_MARGIN_REGISTERS = 45
export ECO_SETUP_MARGIN_NEW = $(ROUTE_SETUP_MARGIN)
export ECO_HOLD_STEPS       = 8
export ECO_HOLD_CELL        = HB1xp67_ASAP7_75t_R
export ECO_HOLD_SETUP_ROOM  = 50
export ECO_TAP_BUFFER       = BUFx4_ASAP7_75t_R
export ECO_CORNERS          = SS TT FF
export ECO_DIR              = eco
export ECO_START_CHAINS     = build/layout/$(LEVEL)/reports/scan_chains.txt
export ECO_ROUTE_ROUNDS     = 3
export ECO_ROUTE_TIME_LIMIT = 300

ECO_LIBERTY = $(shell cat $(ECO_OLD_SYNTH)/libraries.txt) $(PARTITION_VIEWS)/pcs_lane_SS.lib

# $(call eco_digest,FILES,WORDS)
define eco_digest
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

layout_values = $(foreach name,$(sort $(filter $(addsuffix %,$(1)),$(.VARIABLES))),$(name)=$($(name)))

# ---------------------------------------------------------------- cones
$(ECO_LAYOUT)/cones.sha256: FORCE
	$(call eco_digest,eco/cones.py $(ECO_OLD_SYNTH)/netlist.v $(ECO_OLD_SYNTH)/registers.tsv \
	  $(ECO_NEW_SYNTH)/netlist.v $(ECO_NEW_SYNTH)/registers.tsv $(basename $(ECO_START)).v,\
	  $(ECO_REGISTERS) $(ECO_PREFIX) $(ECO_TAP_NETS) $(ECO_SUBSTITUTE))

$(ECO_LAYOUT)/patch.txt: $(ECO_LAYOUT)/cones.sha256
	python3 eco/cones.py --old $(ECO_OLD_SYNTH)/netlist.v --old-registers $(ECO_OLD_SYNTH)/registers.tsv \
	  --new $(ECO_NEW_SYNTH)/netlist.v --new-registers $(ECO_NEW_SYNTH)/registers.tsv \
	  --liberty $(ECO_LIBERTY) --bring '$(ECO_REGISTERS)' --prefix $(ECO_PREFIX) \
	  $(if $(filter 1,$(ECO_TAP_NETS)),--layout-netlist $(basename $(ECO_START)).v) \
	  $(if $(ECO_SUBSTITUTE),--substitute $(ECO_SUBSTITUTE)) \
	  --report $(ECO_LAYOUT)/cones.txt --patch $@.new > $(ECO_LAYOUT)/logs/cones.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/cones.log; exit 1; }
	mv $@.new $@
	@cat $(ECO_LAYOUT)/logs/cones.log

# ---------------------------------------------------------------- stages
# A stage's digest covers its scripts, its settings (the variables that
# start with its prefixes) and the digest of the stage before it; the first
# covers the start database, the patch and the block views.
# stage, scripts, setting prefixes, previous stage
define eco_stage
$(ECO_LAYOUT)/$(1).sha256: $(if $(4),$(ECO_LAYOUT)/$(4).sha256,$(ECO_LAYOUT)/patch.txt) FORCE
	$$(call eco_digest,$(2) flow/load.tcl \
	  $(if $(4),$(ECO_LAYOUT)/$(4).sha256,$(ECO_START) $(ECO_LAYOUT)/patch.txt $(LAYOUT_SDC) $(LAYOUT_BLOCK_LIBS_SS)),$$(call layout_values,$(3)))

$(ECO_LAYOUT)/$(1).odb: $(ECO_LAYOUT)/$(1).sha256 $(if $(4),$(ECO_LAYOUT)/$(4).odb)
	LAYOUT_DIR=$(ECO_LAYOUT) STAGE_INPUT=$(if $(4),$(ECO_LAYOUT)/$(4).odb,$(ECO_START)) STAGE_OUTPUT=$(ECO_LAYOUT)/$(1) \
	  $(PNR_RUN) -no_init $(firstword $(2)) \
	  > $(ECO_LAYOUT)/logs/$(1).log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/$(1).log; exit 1; }
endef

ECO_PLACE_SETTINGS = ECO_PATCH ECO_PREFIX ECO_KEEP ECO_SCAN ECO_FILL ECO_SPREAD ECO_CLOCK ECO_START_CHAINS PLACE_PORT SCAN_FLOPS
ECO_ROUTE_SETTINGS = ECO_ROUTE ROUTE_END_ITERATION
ECO_TIMING_FILES   = flow/corners.tcl $(LAYOUT_SHIFT_SDC)

$(eval $(call eco_stage,1_patch,eco/functional.tcl eco/legalize.tcl,$(ECO_PLACE_SETTINGS),))
$(eval $(call eco_stage,2_route,eco/route.tcl eco/reroute.tcl,$(ECO_ROUTE_SETTINGS),1_patch))
$(eval $(call eco_stage,3_hold,eco/hold.tcl eco/legalize.tcl eco/reroute.tcl $(ECO_TIMING_FILES),\
  ECO_HOLD ECO_SETUP ECO_TAP ECO_CORNERS ECO_EXTRACTION HOLD_ $(ECO_PLACE_SETTINGS) $(ECO_ROUTE_SETTINGS) LAYOUT_LIBS_,2_route))
# Hold of the new paths once more at the fast corner alone, in a session of
# its own, as sign-off times each corner: where the stage of three corners
# ended at +15.4 ps over the new ends (run E12), a session of the fast
# corner alone read +9.7 ps on the same database (run E13).
ECO_FAST_CORNER = FF
$(eval $(call eco_stage,3_hold_fast,eco/hold.tcl eco/legalize.tcl eco/reroute.tcl $(ECO_TIMING_FILES),\
  ECO_HOLD ECO_SETUP ECO_TAP ECO_FAST ECO_EXTRACTION HOLD_ $(ECO_PLACE_SETTINGS) $(ECO_ROUTE_SETTINGS) LAYOUT_LIBS_,3_hold))
# private: the stages before it, its prerequisites, keep every corner.
$(ECO_LAYOUT)/3_hold_fast.odb: private export ECO_CORNERS = $(ECO_FAST_CORNER)
$(eval $(call eco_stage,4_fill,flow/fill.tcl,FILL_,3_hold_fast))

# The flow's last stage extracts, times and checks the port buffers; with
# no rounds it repairs nothing.
$(eval $(call eco_stage,final,flow/eco.tcl $(ECO_TIMING_FILES),ECO_EXTRACTION ECO_SCAN_IN LAYOUT_CORNERS LAYOUT_LIBS_,4_fill))
$(ECO_LAYOUT)/final.odb: export ECO_ROUNDS = 0

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef: $(ECO_LAYOUT)/final.odb

# ---------------------------------------------------------------- GDS and views
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $(ECO_LAYOUT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LAYOUT_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --pin-layers $(GDS_PIN_LAYERS) --out $@ \
	  > $(ECO_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/gds.log; exit 1; }

# One corner a session, as the flow writes the release's views.
$(ECO_LAYOUT)/views/$(LEVEL)_%.lib: $(ECO_LAYOUT)/final.odb flow/views.tcl
	LAYOUT_DIR=$(ECO_LAYOUT) STAGE_INPUT=$< VIEW_SPEF=$(ECO_LAYOUT)/final.spef VIEW_CORNER=$* VIEW_DIR=$(ECO_LAYOUT)/views \
	  LAYOUT_LIBS="$(call layout_libs,$*)" \
	  $(PNR_RUN) -no_init flow/views.tcl \
	  > $(ECO_LAYOUT)/logs/views_$*.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/views_$*.log; exit 1; }

$(ECO_LAYOUT)/views/$(LEVEL).lef: $(ECO_LAYOUT)/views/$(LEVEL)_SS.lib
	test -f $@

ECO_VIEWS = $(addprefix $(ECO_LAYOUT)/views/$(LEVEL),.lef _SS.lib _TT.lib _FF.lib)

# ---------------------------------------------------------------- size
# Cells and nets that the ECO changed against the start, from the two DEFs,
# and the names that sign-off's [frozen] check must be told of.
$(ECO_LAYOUT)/reports/eco_size.txt: $(ECO_LAYOUT)/final.odb eco/size.py
	python3 eco/size.py --start $(basename $(ECO_START)).def --final $(ECO_LAYOUT)/final.def \
	  --fill $(FILL_CELLS) --registers $(SCAN_FLOPS) DFF* --report $@ \
	  --except-list $(ECO_LAYOUT)/reports/frozen_except.txt

# ---------------------------------------------------------------- timing
# Each mode at each corner, setup and hold, one session each.
ECO_TIMING_RUNS    = func_SS func_TT func_FF shift_SS shift_TT shift_FF
ECO_TIMING_REPORTS = $(foreach run,$(ECO_TIMING_RUNS),$(ECO_LAYOUT)/reports/timing_$(run).txt)

$(ECO_LAYOUT)/reports/timing_%.txt: $(ECO_LAYOUT)/final.odb flow/timing.tcl
	LAYOUT_DIR=$(ECO_LAYOUT) STAGE_INPUT=$< TIMING_SPEF=$(ECO_LAYOUT)/final.spef TIMING_REPORT=$@ \
	  TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  TIMING_SDC=constraints/$(LEVEL)_$(word 1,$(subst _, ,$*)).sdc \
	  LAYOUT_LIBS="$(call layout_libs,$(word 2,$(subst _, ,$*)))" \
	  $(PNR_RUN) -no_init flow/timing.tcl \
	  > $(ECO_LAYOUT)/logs/timing_$*.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/timing_$*.log; exit 1; }

# The release's database is timed the same way for comparison. Its files
# are no prerequisite, so that this make never builds them.
ECO_START_TIMING  = build/$(ECO)/start_timing
ECO_START_REPORTS = $(foreach run,$(ECO_TIMING_RUNS),$(ECO_START_TIMING)/timing_$(run).txt)

$(ECO_START_TIMING)/timing_%.txt: flow/timing.tcl
	@mkdir -p $(@D)
	LAYOUT_DIR=$(@D) STAGE_INPUT=$(ECO_START) TIMING_SPEF=$(basename $(ECO_START)).spef TIMING_REPORT=$@ \
	  TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  TIMING_SDC=constraints/$(LEVEL)_$(word 1,$(subst _, ,$*)).sdc \
	  LAYOUT_LIBS="$(call layout_libs,$(word 2,$(subst _, ,$*)))" \
	  $(PNR_RUN) -no_init flow/timing.tcl \
	  > $(@D)/timing_$*.log 2>&1 || { tail -20 $(@D)/timing_$*.log; exit 1; }

# ---------------------------------------------------------------- picture
# The routed top after the ECO with the ECO's cells in red.
$(ECO_LAYOUT)/eco.png: $(ECO_LAYOUT)/final.odb eco/eco_picture.py flow/floorplan_picture.py
	$(GDS_PYTHON) eco/eco_picture.py --def $(ECO_LAYOUT)/final.def --lef $(LAYOUT_LEFS) \
	  --blocks $(FLOORPLAN_STACK_CELL) --macros $(FLOORPLAN_MACRO_CELL) \
	  --hide $(foreach cell,$(FILL_CELLS) $(MACROS_TAP_CELL),'$(cell)') \
	  --prefix $(ECO_PREFIX) --width 360 --out $@ \
	  > $@.log 2>&1 || { grep -v '^Warning: No mapping' $@.log | tail -20; exit 1; }

# ---------------------------------------------------------------- targets
.PHONY: eco-layout eco-timing eco-timing-start eco-cones eco-picture
eco-picture: $(ECO_LAYOUT)/eco.png
eco-cones: $(ECO_LAYOUT)/patch.txt

eco-layout: $(ECO_LAYOUT)/final.gds $(ECO_VIEWS) $(ECO_LAYOUT)/reports/eco_size.txt
	@head -11 $(ECO_LAYOUT)/reports/eco_size.txt

eco-timing: $(ECO_TIMING_REPORTS)
	@for report in $^; do head -12 $$report; echo; done

eco-timing-start: $(ECO_START_REPORTS)
	@for report in $^; do head -12 $$report; echo; done
