#==============================================================================
# tools.mk : commands of the synthesis, layout and check tools
#==============================================================================
# Included by the Makefile. Every name and option of the team's tools stays
# in this folder, so that a change of tool touches nothing else.

THREADS ?= 8

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
# $(SYNTHESIZE) FILE_LIST SDC OUT_DIR THREADS
SYNTHESIZE = gatesyn tools/synth.tcl

#------------------------------------------------------------------------------
# Place and route
#------------------------------------------------------------------------------
# $(LAYOUT) LOG SCRIPT runs one script of OpenROAD commands
LAYOUT = tools/layout.sh

# Settings that only laypnr takes, sourced by the flow at named steps
export FLOW_HOOKS := tools/hooks

#------------------------------------------------------------------------------
# Equivalence
#------------------------------------------------------------------------------
# $(EQUIVALENCE) FILE_LIST NETLIST STAGES WORK_DIR
EQUIVALENCE = tools/equiv.sh

#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------
SIMULATE = poppy sim
