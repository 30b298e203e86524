# ============================================================================
# Makefile : Gaillardia-PCS build, checks and sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: FORCE

BUILD := build
LANE  := pcs_lane
TOP   := gaillardia_pcs
LEVELS := $(LANE) $(TOP)

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# ---------------------------------------------------------------- sources
# File lists come from the design descriptions that sign-off reads. Until
# those exist, the RTL folder is taken as it stands.
design_files = $(if $(wildcard $(1)),$(shell python3 scripts/design_files.py $(1) $(2)))

RTL_$(LANE) := $(or $(call design_files,designs/$(LANE).json,rtl), \
                    $(wildcard rtl/pcs_pkg.sv rtl/pcs_sync_bit.sv rtl/pcs_reset_sync.sv rtl/lane_*.sv rtl/$(LANE).sv))
RTL_$(TOP)  := $(or $(call design_files,design.json,rtl), \
                    $(filter-out rtl/models/%,$(wildcard rtl/*.sv)))

CLOCKS_$(LANE) := core_clk tx_clk rx_clk
CLOCKS_$(TOP)  := core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 apb_clk
BOXES_$(LANE)  :=
BOXES_$(TOP)   := $(LANE)

SDC_FUNC_$(LANE)  := constraints/$(LANE)_func.sdc
SDC_SHIFT_$(LANE) := constraints/$(LANE)_shift.sdc
SDC_FUNC_$(TOP)   := constraints/$(TOP)_func.sdc
SDC_SHIFT_$(TOP)  := constraints/$(TOP)_shift.sdc

# ---------------------------------------------------------------- content digests
# A stage is redone when the content of its inputs changes, not their dates:
# each stage depends on a digest file that is rewritten only when the digest
# of its inputs, tool versions and settings differs.
# $(call refresh_digest,FILES,WORDS)
define refresh_digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

# ---------------------------------------------------------------- synthesis
SYNTH_NETLIST_$(LANE) := $(BUILD)/synth/$(LANE)/netlist.v
SYNTH_NETLIST_$(TOP)  := $(BUILD)/synth/$(TOP)/netlist.v
LANE_NETLIST := $(SYNTH_NETLIST_$(LANE))
TOP_NETLIST  := $(SYNTH_NETLIST_$(TOP))

.PHONY: synth synth-lane synth-top
synth: synth-lane synth-top
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

$(BUILD)/synth/%/inputs.sha256: FORCE
	$(call refresh_digest,$(SYNTH_SCRIPT) $(SDC_FUNC_$*) $(RTL_$*),$(SYNTH_VERSION) $(FLOW_HOME))

$(BUILD)/synth/%/netlist.v: $(BUILD)/synth/%/inputs.sha256
	@echo "synthesis: $*"
	$(SYNTH_RUN) $* $(@D) $(SDC_FUNC_$*) $(THREADS) $(RTL_$*) > $(@D)/synthesis.log 2>&1 \
	    || { tail -20 $(@D)/synthesis.log; exit 1; }
	@cat $(@D)/summary.txt

# ---------------------------------------------------------------- layout
# The layout stages, through placement, are defined by the layout's own make
# include, which reads the synthesized netlists and the SDC files above.
include flow/layout.mk

LANE_PLACED_DEF     ?= $(BUILD)/layout/$(LANE)/8_detail_place.def
LANE_PLACED_NETLIST ?= $(BUILD)/layout/$(LANE)/8_detail_place.v

# The layout's own make reads the synthesized netlists but does not build them.
$(LANE_PLACED_DEF) $(LANE_PLACED_NETLIST) layout-$(LANE): $(LANE_NETLIST)
layout-$(TOP): $(TOP_NETLIST)

# The partition's layout check runs its own make on the placed layout; it
# waits for the placed outputs here, so that under make -j it neither starts
# before synthesis nor places the partition beside the make that builds them.
layout-check-$(LANE): $(LANE_PLACED_DEF)

# ---------------------------------------------------------------- constraints against netlists
# Each mode's SDC is read against the synthesized netlist at SS: check_setup
# must be clean and every name must match.
.PHONY: check-constraints
check-constraints: $(foreach level,$(LEVELS),$(foreach mode,func shift,$(BUILD)/synth/$(level)/constraints_$(mode).rpt))

# The top is checked with a timing model of the synthesized partition, which
# stands in for the placed partition's views.
PARTITION_MODEL := $(BUILD)/synth/$(LANE)/$(LANE)_synth.lib
MODELS_$(LANE)  :=
MODELS_$(TOP)   := $(PARTITION_MODEL)

$(PARTITION_MODEL): $(LANE_NETLIST) $(SDC_FUNC_$(LANE)) scripts/partition_model.tcl
	LIBRARIES=$(@D)/libraries.txt NETLIST=$(LANE_NETLIST) TOP=$(LANE) SDC=$(SDC_FUNC_$(LANE)) MODEL=$@ \
	    $(PNR_RUN) scripts/partition_model.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(BUILD)/synth/%/constraints_func.rpt: $(BUILD)/synth/%/netlist.v $$(MODELS_$$*) FORCE
	$(call check_constraints,$*,$(SDC_FUNC_$*))

$(BUILD)/synth/%/constraints_shift.rpt: $(BUILD)/synth/%/netlist.v $$(MODELS_$$*) FORCE
	$(call check_constraints,$*,$(SDC_SHIFT_$*))

# $(call check_constraints,LEVEL,SDC)
define check_constraints
	LIBRARIES=$(BUILD)/synth/$(1)/libraries.txt NETLIST=$(BUILD)/synth/$(1)/netlist.v TOP=$(1) SDC=$(2) \
	    EXTRA_LIBERTY="$(MODELS_$(1))" \
	    $(PNR_RUN) scripts/check_constraints.tcl > $@.log 2>&1
	@{ grep -E 'STA-|not found|Error' $@.log | sort -u || true; sed -n '/^=== check_setup/,$$p' $@.log; } > $@
	@cat $@
	@grep -q '^=== faults 0$$' $@
	@! grep -E '$(CONSTRAINT_FAULTS)' $@
endef

# Messages of a name that matches nothing, of a command that then does
# nothing, and of a crossing timed as if its clocks were related.
CONSTRAINT_FAULTS := not found|does nothing|matches nothing|no common period|Error|ERROR

# ---------------------------------------------------------------- equivalence
# Each netlist is proved against the RTL of its level.
EQ_NETLIST_$(LANE)-synth  = $(LANE_NETLIST)
EQ_NETLIST_$(LANE)-placed = $(LANE_PLACED_NETLIST)
EQ_NETLIST_$(TOP)-synth   = $(TOP_NETLIST)
eq_level = $(firstword $(subst -, ,$(1)))

.PHONY: equiv equiv-synth equiv-placed
equiv: equiv-synth equiv-placed
equiv-synth: $(BUILD)/equiv/$(LANE)-synth/verdict.txt $(BUILD)/equiv/$(TOP)-synth/verdict.txt
equiv-placed: $(BUILD)/equiv/$(LANE)-placed/verdict.txt

$(BUILD)/equiv/%/inputs.sha256: $$(EQ_NETLIST_$$*) FORCE
	$(call refresh_digest,$(EQ_NETLIST_$*) $(RTL_$(call eq_level,$*)) $(EQUIV_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION))

$(BUILD)/equiv/%/verdict.txt: $(BUILD)/equiv/%/inputs.sha256
	$(EQUIV_RUN) $(@D)/work $(call eq_level,$*) $(EQ_NETLIST_$*) $(BUILD)/synth/$(call eq_level,$*)/hints \
	    $(BUILD)/synth/$(call eq_level,$*)/libraries.txt "$(CLOCKS_$(call eq_level,$*))" \
	    "$(BOXES_$(call eq_level,$*))" $(RTL_$(call eq_level,$*)) > $(@D)/equiv.log 2>&1 \
	    || { tail -5 $(@D)/equiv.log; exit 1; }
	cp $(@D)/work/verdict.txt $@
	@cat $@

# ---------------------------------------------------------------- early sign-off
# Constraints and taps before routing: the partition on its placed DEF, both
# levels on their synthesized netlists.
.PHONY: early early-synth early-lane early-lane-synth early-top
early: early-lane early-top
early-synth: early-lane-synth early-top

early-lane: $(LANE_PLACED_DEF)
	signoff run signoff/$(LANE).toml --early $(LANE_PLACED_DEF) --out $(BUILD)/signoff_early_lane

early-lane-synth: $(LANE_NETLIST)
	signoff run signoff/$(LANE).toml --early $(LANE_NETLIST) --out $(BUILD)/signoff_early_lane_synth

early-top: $(TOP_NETLIST)
	signoff run signoff/$(TOP).toml --early $(TOP_NETLIST) --out $(BUILD)/signoff_early_top

# ---------------------------------------------------------------- simulation
# Every run of the top's testbench, as sign-off runs them, on the simulator.
comma := ,
SIM_DESIGN ?= design.json
SIM_OUT    ?= $(BUILD)/sim
BENCH_TOP   = $(call design_files,$(SIM_DESIGN),bench_top)
BENCH_FILES = $(call design_files,$(SIM_DESIGN),models) $(call design_files,$(SIM_DESIGN),rtl) \
              $(call design_files,$(SIM_DESIGN),bench)
BENCH_RUNS  = $(call design_files,$(SIM_DESIGN),runs)
BENCH_CLOCK = $(call design_files,$(SIM_DESIGN),period_ns)
BENCH_TIME  = $(call design_files,$(SIM_DESIGN),timescale)

.PHONY: sim
sim:
	@test -n "$(BENCH_TOP)" || { echo "sim: design.json names no bench"; exit 1; }
	@mkdir -p $(SIM_OUT)
	@for run in $(BENCH_RUNS); do \
	    words=$${run//$(comma)/ }; \
	    log=$(SIM_OUT)/$$(echo "$$run" | tr -c 'A-Za-z0-9=_\n' '_').log; \
	    echo "sim: $$words"; \
	    $(SIM_RUN) $(SIM_TOP) $(BENCH_TOP) $(SIM_SEED) $(SIM_TIMESCALE) $(BENCH_TIME) $(BENCH_FILES) $$words +period_ns=$(BENCH_CLOCK) > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    tail -1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
	done

# Runs that the RTL is known to fail, kept out of the sign-off runs. Each is
# run as in sim, and the target fails while any of them still fails. None is
# listed.
SIM_MISSES     ?=
SIM_MISSES_OUT ?= $(BUILD)/sim_misses

.PHONY: sim-misses
sim-misses:
	@test -n "$(BENCH_TOP)" || { echo "sim-misses: design.json names no bench"; exit 1; }
	@mkdir -p $(SIM_MISSES_OUT)
	@test -n "$(SIM_MISSES)" || echo "sim-misses: no run is listed"
	@status=0; \
	for run in $(SIM_MISSES); do \
	    words=+$${run//$(comma)/ +}; \
	    log=$(SIM_MISSES_OUT)/$$(echo "$$run" | tr -c 'A-Za-z0-9=_\n' '_').log; \
	    echo "sim-misses: $$words"; \
	    if $(SIM_RUN) $(SIM_TOP) $(BENCH_TOP) $(SIM_SEED) $(SIM_TIMESCALE) $(BENCH_TIME) $(BENCH_FILES) $$words +period_ns=$(BENCH_CLOCK) > $$log 2>&1 \
	        && tail -1 $$log | grep -qx 'BENCH PASS'; then \
	        echo "sim-misses: $$words now passes, log $$log"; \
	    elif grep -q 'BENCH FAIL' $$log; then \
	        tail -20 $$log; \
	        echo "sim-misses: $$words fails as listed, log $$log"; \
	        status=1; \
	    else \
	        tail -20 $$log; \
	        echo "sim-misses: $$words did not finish, log $$log"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# ---------------------------------------------------------------- sign-off
.PHONY: signoff signoff-lane signoff-top lock validate
lock:
	signoff lock

validate:
	for config in $(LANE) $(TOP); do signoff validate signoff/$$config.toml || exit 1; done

# Each level's whole sign-off runs on SIGNOFF_JOBS cores. SIGNOFF_FLAGS adds
# options to both runs, such as --record to write the run's figures to
# runs/signoff.csv.
SIGNOFF_JOBS  ?= $(THREADS)
SIGNOFF_FLAGS ?=

# Each layout is built first, or found up to date by its stages' content
# digests, so a clean checkout goes from RTL to GDS. The own checks follow.
signoff: signoff-lane signoff-top
	$(MAKE) --no-print-directory own-checks

signoff-lane: layout-$(LANE)
	signoff run signoff/$(LANE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-lane layout-$(TOP)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ---------------------------------------------------------------- hand-off views
# GDS, abstract, timing view at each corner, netlist with scan, parasitics,
# the committed SDC of each mode and the standalone SDC of each mode and
# corner, copied from each level's routed layout into a folder of its own
# with a manifest of their sha256 sums. ASAP7 has one set of extraction
# rules, which sign-off applies at every corner, so one SPEF serves SS, TT
# and FF. The layouts are built first, or found up to date. HANDOFF_LAYOUT
# points the target at another layout folder of both levels.
HANDOFF        ?= $(BUILD)/handoff
HANDOFF_LAYOUT ?= $(BUILD)/layout
handoff_files   = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef _SS.lib _TT.lib _FF.lib .v .spef _func.sdc _shift.sdc \
                    $(foreach run,$(SDC_RUNS),_$(run).sdc))

include scripts/handoff_sdc.mk
handoff_copy    = @mkdir -p $(@D) && cp $< $@

.PHONY: handoff handoff-files
handoff:
ifeq ($(HANDOFF_LAYOUT),$(BUILD)/layout)
	$(MAKE) --no-print-directory layout
endif
	$(MAKE) --no-print-directory handoff-files
	@for level in $(LEVELS); do echo "$(HANDOFF)/$$level/manifest.sha256:"; cat $(HANDOFF)/$$level/manifest.sha256; done

handoff-files: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/manifest.sha256)

# $(call handoff_level,LEVEL)
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_LAYOUT)/$(1)/final.gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_LAYOUT)/$(1)/views/$(1).lef
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_LAYOUT)/$(1)/views/$(1)_%.lib
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_LAYOUT)/$(1)/final.v
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).spef: $(HANDOFF_LAYOUT)/$(1)/final.spef
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc
	$$(handoff_copy)

$(foreach run,$(SDC_RUNS),$(HANDOFF)/$(1)/$(1)_$(run).sdc): $(HANDOFF)/$(1)/$(1)_%.sdc: $(STANDALONE)/$(1)/$(1)_%.sdc
	$$(handoff_copy)

$(HANDOFF)/$(1)/manifest.sha256: $(call handoff_files,$(1))
	cd $$(@D) && sha256sum $$(notdir $$^) > $$(@F).new && mv $$(@F).new $$(@F)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# ---------------------------------------------------------------- own checks
# Flat timing, layout figures, the reset simulation and the scan shift, which
# sign-off does not cover, run after it.
include scripts/own_checks.mk

# ---------------------------------------------------------------- continuous integration
# The function checks of the top with its coverage and mutants, each SDC
# against its synthesized netlist, the partition's flow through placement
# with its equivalence proof and floorplan checks, and the early sign-off of
# both levels.
.PHONY: ci ci-function ci-function-top ci-function-lane
ci: lock ci-function check-constraints early-lane equiv-placed early-top $(LAYOUT_CHECKS)

CI_FUNCTION_OUT ?= $(BUILD)/signoff_ci_function
CI_FUNCTION     := lock,design,bench,coverage,mutants

ci-function: ci-function-top ci-function-lane

ci-function-top:
	signoff run signoff/$(TOP).toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_FUNCTION_OUT)_top

ci-function-lane:
	signoff run signoff/$(LANE).toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_FUNCTION_OUT)_lane

.PHONY: clean
clean:
	rm -rf $(BUILD)/synth $(BUILD)/equiv $(BUILD)/sim $(BUILD)/sim_misses $(BUILD)/signoff_*
