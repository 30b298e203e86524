# ============================================================================
# own_checks.mk : the project's own checks of the routed levels
# ============================================================================

OWN         ?= $(BUILD)/own
OWN_LAYOUT  ?= $(BUILD)/layout
OWN_CORNERS := SS TT FF
OWN_JUDGE   := python3 scripts/own_checks.py
OWN_RULES   := scripts/own_checks.mk

# A setting of the layout's own make for one level, such as a corner's
# Liberty list, so that the checks read the views that the layout read.
layout_setting = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f flow/layout.mk LEVEL=$(1) \
                   --eval 'own-setting: ; @echo "$$($(2))"' own-setting)

# Runs a recipe and appends its exit status as a figure, so that a crash
# shows in the table as a failure rather than as missing lines alone. The
# figures of a failed run are kept for the table but dated back, so that the
# next make runs it again.
# $(call with_status,FIGURE,COMMAND)
with_status = status=0; $(2) || status=$$?; echo "FIGURE $(1).exit_status $$status" >> $@; \
              [ $$status -eq 0 ] || touch -d @0 $@

.PHONY: own-checks own-checks-test own-flat own-layout own-reset own-scan own-ports hold-account

# ---------------------------------------------------------------- flat timing
# Both levels' routed netlists linked, with each copy's parasitics, in one
# session a mode and corner: setup at SS, hold at every corner.
FLAT_RUNS     := $(foreach mode,func shift,$(foreach corner,$(OWN_CORNERS),$(mode)_$(corner)))
FLAT_FIGURES  := $(foreach run,$(FLAT_RUNS),$(OWN)/flat/$(run).txt)
FLAT_INPUTS   := $(OWN_LAYOUT)/$(TOP)/final.v $(OWN_LAYOUT)/$(TOP)/final.spef \
                 $(OWN_LAYOUT)/$(LANE)/final.v $(OWN_LAYOUT)/$(LANE)/final.spef
FLAT_CHECKS_SS := setup hold
FLAT_CHECKS_TT := hold
FLAT_CHECKS_FF := hold
FLAT_TREES_func  := core_clk
FLAT_TREES_shift :=
FLAT_SCAN_ENDS_func  :=
FLAT_SCAN_ENDS_shift := */SI
FLAT_LANE_PORTS_func  := lane*_rx_data[*] lane*_tx_data[*]
FLAT_LANE_PORTS_shift :=
# The partition's own views, which its netlist replaces here, wherever the
# layout folder lies.
FLAT_VIEWS  = $(OWN_LAYOUT)/$(LANE)/% $(BUILD)/layout/$(LANE)/%
flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(OWN)/flat/%.txt: $(FLAT_INPUTS) constraints/$(TOP)_$$(call flat_mode,$$*).sdc \
                   constraints/$(LANE)_$$(call flat_mode,$$*).sdc scripts/flat_timing.tcl $(OWN_RULES)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call with_status,flat.$(call flat_mode,$*).$(call flat_corner,$*),FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	  FLAT_LIBS="$(filter-out $(FLAT_VIEWS),$(call layout_setting,$(TOP),LAYOUT_LIBS_$(call flat_corner,$*)))" \
	  FLAT_LEFS="$(filter-out $(FLAT_VIEWS),$(call layout_setting,$(TOP),LAYOUT_LEFS))" \
	  FLAT_TOP=$(TOP) FLAT_TOP_NETLIST=$(OWN_LAYOUT)/$(TOP)/final.v FLAT_TOP_SPEF=$(OWN_LAYOUT)/$(TOP)/final.spef \
	  FLAT_PARTITION=$(LANE) FLAT_PARTITION_NETLIST=$(OWN_LAYOUT)/$(LANE)/final.v \
	  FLAT_PARTITION_SPEF=$(OWN_LAYOUT)/$(LANE)/final.spef \
	  FLAT_SDC=$(or $(FLAT_SDC),constraints/$(TOP)_$(call flat_mode,$*).sdc) \
	  FLAT_PARTITION_SDC=constraints/$(LANE)_$(call flat_mode,$*).sdc \
	  FLAT_CHECKS="$(FLAT_CHECKS_$(call flat_corner,$*))" FLAT_TREE_CLOCKS="$(FLAT_TREES_$(call flat_mode,$*))" \
	  FLAT_CLOCK_GATES='$(call layout_setting,$(TOP),SCAN_CLOCK_GATE)' FLAT_REPORT=$@ \
	  FLAT_SCAN_ENDS='$(FLAT_SCAN_ENDS_$(call flat_mode,$*))' FLAT_SCAN_PORTS='scan_out*' \
	  FLAT_LANE_PORTS='$(FLAT_LANE_PORTS_$(call flat_mode,$*))' \
	  $(PNR_RUN) scripts/flat_timing.tcl > $@.log 2>&1)

own-flat: $(FLAT_FIGURES)
	$(OWN_JUDGE) --check flat $^

# ---------------------------------------------------------------- layout figures
# Clock trees at every corner, and in the SS session the Vt mix and the hold
# account, from each level's routed database and extracted wires. The top's
# session reads the partition's views from the same layout folder.
# Utilization and channels come from the floorplan check's own measures.
LAYOUT_FIGURES := $(foreach level,$(LEVELS),$(foreach corner,$(OWN_CORNERS),$(OWN)/layout/$(level)_$(corner).txt) \
                    $(OWN)/layout/$(level)_floorplan.txt)
FIGURES_TREES_$(LANE)    := core_clk tx_clk rx_clk
FIGURES_TREES_$(TOP)     :=
FIGURES_BALANCE_$(LANE)  :=
FIGURES_BALANCE_$(TOP)   := tx_clk
FIGURES_SCAN_ENDS        := */SI scan_out* */scan_in*
FIGURES_SLVT_CELLS       := *_ASAP7_75t_SL
FIGURES_MACRO            := fakeregfile_128x64
# The ECO stage's own name for the delay cells before short scan inputs.
FIGURES_SCAN_DELAY_NAMES := eco_scan_delay*
# Names of hold repair cells beside the level's own, such as those of a
# functional ECO's hold stage, and of slew repair buffers that are no hold
# cells whatever their master.
OWN_HOLD_NAMES ?=
OWN_SLEW_NAMES ?=
figures_corner = $(lastword $(subst _, ,$(1)))
figures_level  = $(patsubst %_$(call figures_corner,$(1)),%,$(1))

$(OWN)/layout/%.txt: $(OWN_LAYOUT)/$$(call figures_level,$$*)/final.odb scripts/layout_figures.tcl \
                     scripts/hold_account.tcl $(OWN_RULES)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call with_status,layout.$(call figures_level,$*).$(call figures_corner,$*),FIGURES_LEVEL=$(call figures_level,$*) FIGURES_CORNER=$(call figures_corner,$*) \
	  FIGURES_LIBS="$(subst $(BUILD)/layout/,$(OWN_LAYOUT)/,$(call layout_setting,$(call figures_level,$*),LAYOUT_LIBS_$(call figures_corner,$*)))" \
	  FIGURES_DB=$< FIGURES_SPEF=$(OWN_LAYOUT)/$(call figures_level,$*)/final.spef \
	  FIGURES_SDC=constraints/$(call figures_level,$*)_func.sdc \
	  FIGURES_TREE_CLOCKS="$(FIGURES_TREES_$(call figures_level,$*))" \
	  FIGURES_BALANCE_CLOCKS="$(FIGURES_BALANCE_$(call figures_level,$*))" FIGURES_PARTITION=$(LANE) \
	  FIGURES_CLOCK_GATES='$(call layout_setting,$(call figures_level,$*),SCAN_CLOCK_GATE)' \
	  FIGURES_ACCOUNT=$(if $(filter SS,$(call figures_corner,$*)),1,0) \
	  FIGURES_SLVT_CELLS='$(FIGURES_SLVT_CELLS)' FIGURES_MACRO=$(FIGURES_MACRO) \
	  FIGURES_HOLD_NAMES='$(call layout_setting,$(call figures_level,$*),ACCOUNT_CELLS) $(OWN_HOLD_NAMES)' \
	  FIGURES_HOLD_CELLS='$(call layout_setting,$(call figures_level,$*),HOLD_CELLS)' \
	  FIGURES_SCAN_DELAY_NAMES='$(FIGURES_SCAN_DELAY_NAMES)' FIGURES_SLEW_NAMES='$(OWN_SLEW_NAMES)' \
	  FIGURES_SCAN_ENDS='$(FIGURES_SCAN_ENDS)' FIGURES_REPORT=$@ \
	  $(PNR_RUN) scripts/layout_figures.tcl > $@.log 2>&1)

$(OWN)/layout/%_floorplan.txt: $(OWN_LAYOUT)/%/final.def $(OWN)/layout/%_SS.txt scripts/layout_figures.py $(OWN_RULES) \
                               $$(if $$(filter $(TOP),$$*),$(OWN)/layout/$(LANE)_SS.txt)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call with_status,layout.$*.floorplan,python3 scripts/layout_figures.py --level $* \
	  --config flow/$*/config.mk --def $< --start-def $(OWN_LAYOUT)/$*/5_scan_swap.def \
	  --limits signoff/$*.limits.toml --lef $(call layout_setting,$*,LAYOUT_LEFS) \
	  --level-figures $(OWN)/layout/$*_SS.txt \
	  $(if $(filter $(TOP),$*),--partition-figures $(OWN)/layout/$(LANE)_SS.txt) \
	  --report $@ > $@.log 2>&1)

own-layout: $(LAYOUT_FIGURES)
	$(OWN_JUDGE) --check layout $^

# ---------------------------------------------------------------- hold account
# The layout figures' hold account of both levels as a datasheet, which
# names the layout run of OWN_LAYOUT given as HOLD_ACCOUNT_RUN.
HOLD_ACCOUNT_DOC     ?= doc/hold_account.rst
HOLD_ACCOUNT_RUN     ?=
HOLD_ACCOUNT_TITLE   ?= Gaillardia-PCS Hold Account
HOLD_ACCOUNT_FIGURES := $(OWN)/layout/$(LANE)_SS.txt $(OWN)/layout/$(TOP)_SS.txt

hold-account: $(HOLD_ACCOUNT_FIGURES) scripts/hold_account.py
	python3 scripts/hold_account.py --run '$(HOLD_ACCOUNT_RUN)' --layout $(OWN_LAYOUT) \
	  --figures $(HOLD_ACCOUNT_FIGURES) --out $(HOLD_ACCOUNT_DOC) --title '$(HOLD_ACCOUNT_TITLE)'

# ---------------------------------------------------------------- reset simulation
# The RTL from unknown registers: every domain's reset released alone, then
# all together, each followed by resets of single domains in traffic.
RESET_SOURCES ?= $(RTL_$(TOP)) $(call design_files,design.json,models)
RESET_FIGURES := $(OWN)/reset_x/each.txt $(OWN)/reset_x/together.txt

$(OWN)/reset_x/%.txt: $(RESET_SOURCES) tests/reset_x/reset_x_tb.sv $(OWN_RULES)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call with_status,reset_x.$*,$(SIM_RUN) $(SIM_TOP) reset_x_tb $(SIM_SEED) $(SIM_TIMESCALE) 1ns/1ps \
	  $(RESET_SOURCES) tests/reset_x/reset_x_tb.sv +start=$* > $@.log 2>&1); grep '^FIGURE ' $@.log >> $@ || true

own-reset: $(RESET_FIGURES)
	$(OWN_JUDGE) --check reset_x $^

# ---------------------------------------------------------------- scan shift
# Every chain of each level's routed netlist in shift, with the kit's cell
# models; the top reads the partition's netlist and the macro's model. The
# expected lengths are the stitching stage's record of the segments.
SCAN_FIGURES        := $(foreach level,$(LEVELS),$(OWN)/scan/$(level)/figures.txt)
SCAN_CELL_MODELS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_NETLIST_$(LANE) = $(OWN_LAYOUT)/$(LANE)/final.v
SCAN_NETLIST_$(TOP)  = $(OWN_LAYOUT)/$(TOP)/final.v
SCAN_RECORD_$(LANE)  = $(OWN_LAYOUT)/$(LANE)/reports/scan_chains.txt
SCAN_RECORD_$(TOP)   = $(OWN_LAYOUT)/$(TOP)/reports/scan_chains.txt
SCAN_DESIGN_$(LANE)  = designs/$(LANE).json
SCAN_DESIGN_$(TOP)   = design.json
SCAN_PARTITION_$(TOP) = --partition-netlist $(SCAN_NETLIST_$(LANE)) --partition-record $(SCAN_RECORD_$(LANE))
SCAN_MODELS_$(TOP)   = $(call design_files,design.json,models)
SCAN_EXTRA_$(TOP)    = $(SCAN_NETLIST_$(LANE))

$(OWN)/scan/cells.v: scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/scan_shift.py cells --models $(SCAN_CELL_MODELS) --out $@

$(OWN)/scan/%/scan_dut.svh: $$(SCAN_NETLIST_$$*) $$(SCAN_RECORD_$$*) $$(SCAN_EXTRA_$$*) scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/scan_shift.py prepare --top $* --netlist $(SCAN_NETLIST_$*) --record $(SCAN_RECORD_$*) \
	  $(SCAN_PARTITION_$*) --design $(SCAN_DESIGN_$*) --setup $@ --figures $(@D)/traced.txt

$(OWN)/scan/%/figures.txt: $(OWN)/scan/%/scan_dut.svh $(OWN)/scan/cells.v tests/scan_shift/scan_shift_tb.sv $(OWN_RULES)
	@rm -f $@
	@cp $(@D)/traced.txt $@
	@$(call with_status,scan.$*,$(SIM_RUN) $(SIM_TOP) scan_shift_tb $(SIM_SEED) $(SIM_NO_DELAYS) \
	  $(SIM_INCLUDE)$(@D) $(SIM_LIBRARY) $(OWN)/scan/cells.v $(SCAN_MODELS_$*) $(SCAN_EXTRA_$*) \
	  $(SCAN_NETLIST_$*) tests/scan_shift/scan_shift_tb.sv > $(@D)/sim.log 2>&1); grep '^FIGURE ' $(@D)/sim.log >> $@ || true

own-scan: $(SCAN_FIGURES)
	$(OWN_JUDGE) --check scan $^

# ---------------------------------------------------------------- lane port buffers
# Each top lane data port runs straight to its partition pin, and behind
# that pin the partition's own port buffer stands: sign-off sees the
# partition as a black box and can't look behind it.
PORT_FIGURES := $(OWN)/ports/figures.txt

$(OWN)/ports/figures.txt: $(OWN_LAYOUT)/$(TOP)/final.def $(OWN_LAYOUT)/$(LANE)/final.def scripts/port_buffers.py $(OWN_RULES)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call with_status,ports,python3 scripts/port_buffers.py --top-def $(OWN_LAYOUT)/$(TOP)/final.def \
	  --partition-def $(OWN_LAYOUT)/$(LANE)/final.def --report $@.figures > $@.log 2>&1); \
	  cat $@.figures >> $@ 2>/dev/null || true

own-ports: $(PORT_FIGURES)
	$(OWN_JUDGE) --check ports $^

# ---------------------------------------------------------------- all own checks
# Each figure file is made even where another fails, and the table then
# lists every figure. A file that could not be made fails as missing.
OWN_FIGURES := $(FLAT_FIGURES) $(LAYOUT_FIGURES) $(RESET_FIGURES) $(SCAN_FIGURES) $(PORT_FIGURES)

own-checks:
	-@$(MAKE) --no-print-directory -k $(OWN_FIGURES)
	@$(OWN_JUDGE) --check flat --check layout --check reset_x --check scan --check ports $(OWN_FIGURES) | tee $(OWN)/own_checks.txt

own-checks-test:
	python3 -m unittest -v tests/test_own_checks.py tests/test_hold_account.py
