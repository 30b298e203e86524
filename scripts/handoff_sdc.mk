# ============================================================================
# handoff_sdc.mk : standalone hand-off SDCs and their comparison run
# ============================================================================

SDC_MODES   := func shift
SDC_CORNERS := SS TT FF
SDC_RUNS    := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(mode)_$(corner)))
SDC_RULES   := scripts/handoff_sdc.mk
sdc_mode     = $(word 1,$(subst _, ,$(1)))
sdc_corner   = $(word 2,$(subst _, ,$(1)))

# ---------------------------------------------------------------- inputs
# Each level's routed database, parasitics and netlist, by default from the
# hand-off's layout folder. Any routed database may be named, such as the
# top's from an ECO stage. The top reads the partition's timing views from
# STANDALONE_VIEWS.
STANDALONE             ?= $(BUILD)/standalone_sdc
STANDALONE_LAYOUT      ?= $(HANDOFF_LAYOUT)
STANDALONE_CONSTRAINTS ?= constraints
STANDALONE_VIEWS       ?= $(STANDALONE_LAYOUT)/$(LANE)/views
STANDALONE_DB_$(LANE)      ?= $(STANDALONE_LAYOUT)/$(LANE)/final.odb
STANDALONE_SPEF_$(LANE)    ?= $(STANDALONE_LAYOUT)/$(LANE)/final.spef
STANDALONE_NETLIST_$(LANE) ?= $(STANDALONE_LAYOUT)/$(LANE)/final.v
STANDALONE_DB_$(TOP)       ?= $(STANDALONE_LAYOUT)/$(TOP)/final.odb
STANDALONE_SPEF_$(TOP)     ?= $(STANDALONE_LAYOUT)/$(TOP)/final.spef
STANDALONE_NETLIST_$(TOP)  ?= $(STANDALONE_LAYOUT)/$(TOP)/final.v

# The layout's Liberty list of a level and corner, with the partition's
# views taken from STANDALONE_VIEWS.
# $(call sdc_libs,LEVEL,CORNER)
sdc_libs = $(subst $(BUILD)/layout/$(LANE)/views/,$(STANDALONE_VIEWS)/,$(call layout_setting,$(1),LAYOUT_LIBS_$(2)))

STA     ?= sta
STA_RUN  = $(STA) -no_splash -exit -threads $(THREADS)

.PHONY: standalone-sdc sdc-compare sdc-test

sdc-test:
	python3 -m unittest -v tests/test_standalone_sdc.py

# ---------------------------------------------------------------- standalone SDCs
# One session a level, mode and corner reads the committed SDC on the routed
# database and writes its budgets out as plain numbers. Corners never share
# a session, since the helper then picks one reference pin for all of them
# and the clock latencies mix.
standalone-sdc: $(foreach level,$(LEVELS),$(foreach run,$(SDC_RUNS),$(STANDALONE)/$(level)/$(level)_$(run).sdc))

# $(call standalone_level,LEVEL)
define standalone_level
$(STANDALONE)/$(1)/$(1)_%.sdc: $(STANDALONE_DB_$(1)) $(STANDALONE_SPEF_$(1)) \
                               $(STANDALONE_CONSTRAINTS)/$(1)_$$$$(call sdc_mode,$$$$*).sdc \
                               scripts/standalone_sdc.tcl scripts/standalone_sdc.py $(SDC_RULES)
	@mkdir -p $$(@D)/work
	STANDALONE_LIBS="$$(call sdc_libs,$(1),$$(call sdc_corner,$$*))" STANDALONE_DB=$(STANDALONE_DB_$(1)) \
	  STANDALONE_SPEF=$(STANDALONE_SPEF_$(1)) STANDALONE_SDC=$(STANDALONE_CONSTRAINTS)/$(1)_$$(call sdc_mode,$$*).sdc \
	  STANDALONE_CORNER=$$(call sdc_corner,$$*) STANDALONE_FACTS=$$(@D)/work/$(1)_$$*.facts \
	  $$(PNR_RUN) scripts/standalone_sdc.tcl > $$(@D)/work/$(1)_$$*.log 2>&1 \
	  || { tail -20 $$(@D)/work/$(1)_$$*.log; exit 1; }
	python3 scripts/standalone_sdc.py --committed $(STANDALONE_CONSTRAINTS)/$(1)_$$(call sdc_mode,$$*).sdc \
	  --resolved $$(@D)/work/$(1)_$$*.facts.sdc --facts $$(@D)/work/$(1)_$$*.facts \
	  --database $(STANDALONE_DB_$(1)) --spef $(STANDALONE_SPEF_$(1)) --output $$@
endef
$(foreach level,$(LEVELS),$(eval $(call standalone_level,$(level))))

# ---------------------------------------------------------------- comparison run
# Each level, mode and corner is timed on its routed database with the
# committed SDC and with the standalone one, and the worst setup and hold
# slack of each clock, of the input and output ports and of each port group
# must agree within SDC_LIMIT ps. The standalone SDC is also timed in
# OpenSTA from the routed netlist, and the committed one there too, and both
# are listed against the place-and-route tool's timer without a limit.
SDC_COMPARE := $(STANDALONE)/compare
SDC_LIMIT   ?= 1.0
SDC_SIDES   := committed standalone sta_standalone sta_committed
sdc_reports  = $(foreach level,$(LEVELS),$(foreach run,$(SDC_RUNS),$(foreach side,$(1),$(SDC_COMPARE)/$(level)_$(run).$(side).txt)))

sdc-compare: $(SDC_COMPARE)/report.txt

$(SDC_COMPARE)/report.txt: $(call sdc_reports,$(SDC_SIDES)) scripts/compare_port_timing.py
	python3 scripts/compare_port_timing.py --limit $(SDC_LIMIT) --report $@.new \
	  $(foreach level,$(LEVELS),$(foreach run,$(SDC_RUNS),\
	    --pair $(level)_$(run) $(SDC_COMPARE)/$(level)_$(run).committed.txt $(SDC_COMPARE)/$(level)_$(run).standalone.txt \
	    --other $(level)_$(run) sta_standalone $(SDC_COMPARE)/$(level)_$(run).sta_standalone.txt \
	    --other $(level)_$(run) sta_committed $(SDC_COMPARE)/$(level)_$(run).sta_committed.txt)) \
	  || { mv $@.new $@.failed; rm -f $@; exit 1; }
	mv $@.new $@

# $(call sdc_timing,LEVEL,SIDE,SDC,DB)
define sdc_timing
	@mkdir -p $$(@D)
	PORT_TIMING_LIBS="$$(call sdc_libs,$(1),$$(call sdc_corner,$$*))" PORT_TIMING_DB=$(4) \
	  PORT_TIMING_NETLIST=$(STANDALONE_NETLIST_$(1)) PORT_TIMING_TOP=$(1) PORT_TIMING_SPEF=$(STANDALONE_SPEF_$(1)) \
	  PORT_TIMING_SDC=$(3) PORT_TIMING_REPORT=$$@.new \
	  $(if $(4),$$(PNR_RUN),$$(STA_RUN)) scripts/port_timing.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.new $$@
endef

# $(call sdc_compare_level,LEVEL)
define sdc_compare_level
$(SDC_COMPARE)/$(1)_%.committed.txt: $(STANDALONE_DB_$(1)) $(STANDALONE_SPEF_$(1)) scripts/port_timing.tcl \
                                     $(STANDALONE_CONSTRAINTS)/$(1)_$$$$(call sdc_mode,$$$$*).sdc
	$(call sdc_timing,$(1),committed,$(STANDALONE_CONSTRAINTS)/$(1)_$$(call sdc_mode,$$*).sdc,$(STANDALONE_DB_$(1)))

$(SDC_COMPARE)/$(1)_%.standalone.txt: $(STANDALONE)/$(1)/$(1)_%.sdc scripts/port_timing.tcl
	$(call sdc_timing,$(1),standalone,$$<,$(STANDALONE_DB_$(1)))

$(SDC_COMPARE)/$(1)_%.sta_standalone.txt: $(STANDALONE)/$(1)/$(1)_%.sdc $(STANDALONE_NETLIST_$(1)) scripts/port_timing.tcl
	$(call sdc_timing,$(1),sta_standalone,$$<,)

$(SDC_COMPARE)/$(1)_%.sta_committed.txt: $(STANDALONE_NETLIST_$(1)) scripts/port_timing.tcl \
                                         $(STANDALONE_CONSTRAINTS)/$(1)_$$$$(call sdc_mode,$$$$*).sdc
	$(call sdc_timing,$(1),sta_committed,$(STANDALONE_CONSTRAINTS)/$(1)_$$(call sdc_mode,$$*).sdc,)
endef
$(foreach level,$(LEVELS),$(eval $(call sdc_compare_level,$(level))))
