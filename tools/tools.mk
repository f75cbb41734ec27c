# ==============================================================================
# tools.mk : tool commands and their recipes
# ==============================================================================
# The Makefile and the committed scripts name the tools only through these
# variables, so a change of tools is a change of this folder alone.

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
SYNTH         ?= gatesyn
PNR           ?= laypnr
SIM           ?= poppy sim
SIM_VERILATE  ?= poppy verilate
EQUIV         ?= eqcheck

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8
SIM_THREADS   ?= 4
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 1800

# The port nets join the pads inside the pad cells and carry no routed metal,
# which the extraction counts as opens; the flag keeps the rest of its result.
export PNR_EXTRACT_OPTIONS ?= -allow_connection_faults

TOOLS_DIR     := $(dir $(lastword $(MAKEFILE_LIST)))

# Settings of the router's own, sourced by the layout stages from clock trees on
export PNR_HOOK ?= $(abspath $(TOOLS_DIR))/pnr_hook.tcl

# Router commands of its own for the metal-only ECO, and the session that
# writes its report of the reset nets that neighbours could flip
export PNR_ECO_HOOK ?= $(abspath $(TOOLS_DIR))/eco_hook.tcl
PNR_NOISE_REPORT    ?= $(TOOLS_DIR)noise_report.tcl

# One simulation run: $(SIM_RUN) TOP SEED THREADS sources and plusargs
SIM_RUN       ?= bash $(abspath $(TOOLS_DIR))/sim.sh
export SIM SIM_THREADS SIM_RUN

# ------------------------------------------------------------------------------
# Recipes
# ------------------------------------------------------------------------------
# synth_run: $(1) output folder
define synth_run
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(TOOLS_DIR)synth.tcl $(1) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
endef

# pnr_run: $(1) stage script, $(2) log file
define pnr_run
	$(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# equiv_run: $(1) netlist to prove, $(2) work folder
define equiv_run
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  bash $(TOOLS_DIR)equiv.sh $(1) $(2)
endef
