# ==============================================================================
# tools.mk   Command lines of the design tools
# ==============================================================================

# ------------------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------------------

SYNTH_TOOL     ?= gatesyn
PNR_TOOL       ?= laypnr
SIM_TOOL       ?= poppy
EQUIV_TOOL     ?= eqcheck

TOOL_VERSIONS  := $(shell $(SYNTH_TOOL) --version 2>/dev/null; \
                          $(PNR_TOOL) --version 2>/dev/null; \
                          $(EQUIV_TOOL) --version 2>/dev/null)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Inputs go by the SYNTH_* environment variables that the Makefile sets.
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ------------------------------------------------------------------------------
# Place and route, database scripts
# ------------------------------------------------------------------------------

PNR            ?= $(PNR_TOOL) -exit
PNR_SCRIPT      = $(PNR_TOOL) -exit -no_init -threads 1

# Commands of the router beyond OpenROAD's, which flow scripts call by name
PNR_HOOKS      := tools/pnr_hooks.tcl

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Compiles and runs the files of a -f list in four states
SIM_RUN        := $(SIM_TOOL) sim
# Kit netlists run with the cells' functions and no specify blocks
SIM_GATE_FLAGS := -nospecify
# Builds a C++ model from Verilator's options, as the sign-off runs the
# testbench (make bench-fault, make bench-probe)
SIM_VERILATE   := $(SIM_TOOL) verilate

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# Inputs go by the EQ_* environment variables that the Makefile sets.
EQUIV_SCRIPT   := tools/equiv.sh
EQUIV_RUN       = $(EQUIV_SCRIPT)

# Messages after which a synthesis run does not count
SYNTH_LOG_FAILURES := \[SDC-002\]
