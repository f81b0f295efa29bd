#==============================================================================
# sim.mk : simulator commands of the project's own checks
#==============================================================================

# $(RTL_SIMULATE) LOG TOP SOURCE... [+PLUSARG...] [--define NAME=VALUE] [--parameter NAME=VALUE]
RTL_SIMULATE  = tools/simulate.sh rtl

# $(GATE_SIMULATE) LOG TOP SOURCE... [+PLUSARG...]
GATE_SIMULATE = tools/simulate.sh gates
