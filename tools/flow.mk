# Tools of the flow and their options, included by the Makefile

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

THREADS      ?= 6

# Synthesis: tools/synth.tcl reads its settings from these variables
SYNTH_EFFORT ?= medium
SYNTH_CMD     = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_INPUTS  = tools/synth.tcl

# Place and route: one session for each stage script
PNR_CMD       = $(PNR_TOOL) -threads $(THREADS) -exit

# Equivalence of the last netlist with the RTL
EQUIV_CMD     = tools/eqcheck.sh
