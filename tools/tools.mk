# ============================================================================
# tools.mk : tool commands and options for the Makefile
# ============================================================================

THREADS ?= 4

# ---------------------------------------------------------------- synthesis
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synthesis.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# words: TOP OUT_DIR SDC THREADS RTL_FILES..
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)

# ---------------------------------------------------------------- layout and timing
PNR         := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
PNR_RUN      = $(PNR) -exit -no_splash -threads $(THREADS)

# ---------------------------------------------------------------- simulation
SIM           := poppy
SIM_VERSION   := $(shell $(SIM) --version 2>/dev/null)
SIM_RUN        = $(SIM) sim --threads $(THREADS)
SIM_TOP       := --top
SIM_SEED      := --seed 1
SIM_TIMESCALE := --timescale
SIM_NO_DELAYS := -nospecify
SIM_LIBRARY   := -v
SIM_INCLUDE   := +incdir+

# ---------------------------------------------------------------- equivalence
EQUIV         := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_INPUTS  := tools/eqcheck.sh tools/eqcheck_job.py

# words: WORK TOP NETLIST HINTS LIBRARIES "CLOCKS" "BLACK_BOXES" RTL_FILES..
EQUIV_RUN      = THREADS=$(THREADS) tools/eqcheck.sh
