# Tool commands of the flow

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# The synthesis script reads SYNTH_* and THREADS from the environment.
SYNTH = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# Layout runs one Tcl script a stage, in OpenROAD's commands.
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

# Simulation
SIM = $(SIM_TOOL) sim

# Equivalence of a netlist with the RTL. The job writer prepares the folder
# and the job, then the checker runs in that folder.
EQUIV_JOB = tclsh $(TOOLS_DIR)/equiv_job.tcl
EQUIV = $(EQUIV_TOOL) --config

# Versions, also part of the stage hashes
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null | head -1)
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; \
  $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# Testbench run: $(call SIM_RUN,TOP,ARGUMENTS)
SIM_RUN = $(SIM) --top $(1) $(2)
# Reads more arguments from a file
SIM_ARGS_FROM = -f
