# ============================================================================
# eco.mk : sources and stages of release 1.1's functional ECO
# ============================================================================

ECO          := eco1
ECO_DIR      := eco/$(ECO)
ECO_BUILD    := $(BUILD)/$(ECO)
ECO_SRC      := $(ECO_BUILD)/src
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_PATCHES   = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_TREES    := rtl tb model

# ---------------------------------------------------------------- patched sources
# The committed trees of release 1.0 are copied under the build folder and
# the ECO's patches applied to the copy, in name order.
.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

$(ECO_BUILD)/sources.sha256: FORCE
	$(call refresh_digest,$(ECO_PATCHES) $(shell find $(ECO_TREES) -type f -not -path "*/__pycache__/*" | sort),$(ECO))

$(ECO_SRC)/applied: $(ECO_BUILD)/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 -s -N -r - --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------- simulation
# make sim runs the patched sources by default. These names run them
# explicitly, and ECO_SIM_MISSES names runs to try as listed misses.
ECO_SIM_MISSES ?=

.PHONY: eco-sim eco-sim-misses
eco-sim: eco-sources
	$(MAKE) --no-print-directory sim SIM_DESIGN=$(ECO_DESIGN) SIM_OUT=$(ECO_BUILD)/sim

eco-sim-misses: eco-sources
	$(MAKE) --no-print-directory sim-misses SIM_DESIGN=$(ECO_DESIGN) SIM_MISSES_OUT=$(ECO_BUILD)/sim_misses \
	    SIM_MISSES='$(ECO_SIM_MISSES)'

# ---------------------------------------------------------------- synthesis
# The patched RTL is synthesized as the top of release 1.0 was, with the
# same script and constraints.
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP)/netlist.v

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_BUILD)/synth/$(TOP)/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call refresh_digest,$(SYNTH_SCRIPT) $(SDC_FUNC_$(TOP)) $(ECO_DESIGN) $(call design_files,$(ECO_DESIGN),rtl),$(SYNTH_VERSION) $(FLOW_HOME))

$(ECO_NETLIST): $(ECO_BUILD)/synth/$(TOP)/inputs.sha256
	@echo "synthesis: $(TOP), $(ECO)"
	$(SYNTH_RUN) $(TOP) $(@D) $(SDC_FUNC_$(TOP)) $(THREADS) $(call design_files,$(ECO_DESIGN),rtl) \
	    > $(@D)/synthesis.log 2>&1 || { tail -20 $(@D)/synthesis.log; exit 1; }
	@cat $(@D)/summary.txt

# ---------------------------------------------------------------- layout folder
# The ECO's layout folder holds the top after the ECO and links the
# partition's layout of release 1.0 and the top's start of scan, so that
# sign-off, the own checks and the hand-off read release 1.1 from one place.
ECO_LAYOUT_ROOT := $(ECO_BUILD)/layout
ECO_OWN         := $(ECO_BUILD)/own

.PHONY: eco-layout-folder own-checks-eco
eco-layout-folder: layout-$(TOP)
	$(MAKE) --no-print-directory eco-layout
	ln -sfn ../../layout/$(LANE) $(ECO_LAYOUT_ROOT)/$(LANE)
	ln -sfn ../../../layout/$(TOP)/5_scan_swap.def $(ECO_LAYOUT_ROOT)/$(TOP)/5_scan_swap.def

# The own checks of release 1.1, on the ECO's layout folder and the patched
# RTL.
ECO_OWN_SETTINGS = OWN=$(ECO_OWN) OWN_LAYOUT=$(ECO_LAYOUT_ROOT) OWN_HOLD_NAMES='$(ECO)_hold*' OWN_SLEW_NAMES='$(ECO)_load_slew*' \
	    RESET_SOURCES="$(call design_files,$(ECO_DESIGN),rtl) $(call design_files,$(ECO_DESIGN),models)" \
	    SCAN_DESIGN_$(TOP)=$(ECO_DESIGN)

own-checks-eco: eco-layout-folder
	$(MAKE) --no-print-directory own-checks $(ECO_OWN_SETTINGS)

# The hold account of release 1.1's layouts, against the same budgets.
# ECO_ACCOUNT_RUN names the ECO layout run behind it.
ECO_ACCOUNT_RUN ?=
.PHONY: hold-account-eco
hold-account-eco: eco-layout-folder
	$(MAKE) --no-print-directory hold-account $(ECO_OWN_SETTINGS) \
	    HOLD_ACCOUNT_RUN='$(ECO_ACCOUNT_RUN)' HOLD_ACCOUNT_DOC=doc/hold_account_$(ECO).rst \
	    HOLD_ACCOUNT_TITLE='Gaillardia-PCS Hold Account, Release 1.1'

# ---------------------------------------------------------------- layout
# The ECO's stages run from the release's routed top in a make of their
# own (eco/layout.mk), which reads the release database by its digest and
# never builds it.
.PHONY: eco-cones eco-layout eco-timing eco-timing-start eco-picture
eco-timing-start:
	$(MAKE) --no-print-directory -f eco/layout.mk ECO=$(ECO) $@

eco-cones eco-layout eco-timing eco-picture: $(ECO_NETLIST)
	$(MAKE) --no-print-directory -f eco/layout.mk ECO=$(ECO) $@

# ---------------------------------------------------------------- frozen list
# The top's sign-off configuration names each new register and each removed
# start gate of the ECO layout run ECO_ACCOUNT_RUN in its [frozen] except
# list; the block between its marker lines is generated here.
ECO_NEW_REGISTERS = u_regs.*_renewed_q* u_striper.u_cfg_reset_sync.* u_tx_start.test_mode_delay_q* \
                    u_tx_start.u_test_mode_sync.* u_tx_start.u_core_test_mode_sync.*

.PHONY: eco-frozen-list
eco-frozen-list: eco-layout
	python3 eco/frozen_toml.py --names $(ECO_LAYOUT_ROOT)/$(TOP)/reports/frozen_except.txt \
	    --size $(ECO_LAYOUT_ROOT)/$(TOP)/reports/eco_size.txt --registers $(foreach pattern,$(ECO_NEW_REGISTERS),'$(pattern)') \
	    --run '$(ECO_ACCOUNT_RUN)' --config signoff/$(TOP)_$(ECO).toml
