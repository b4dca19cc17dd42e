# Tools of the flow and their options, included by the Makefile

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

THREADS      ?= 6
# Synthesis and place and route repeat exactly only at one thread count, so
# their sessions keep theirs whatever THREADS the rest of a run takes
FLOW_THREADS := 6

# Synthesis: tools/synth.tcl reads its settings from these variables
SYNTH_EFFORT ?= medium
SYNTH_CMD     = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_INPUTS  = tools/synth.tcl

# Place and route: one session for each stage script
PNR_CMD       = $(PNR_TOOL) -threads $(FLOW_THREADS) -exit

# Clock trees: laypnr's tree builder spends skew on data paths unless
# -max_skew bounds it, and its routing reserve counts into that bound
export CTS_SKEW_ARGS ?= -max_skew 0.3

# Timing repair of a functional ECO, on its new cells alone: laypnr's repair_timing also moves
# cells and places a crowded die again, and its last gasp changes the clock tree, none of which an
# ECO on a released layout may do
export ECO_REPAIR_ARGS ?= -skip_cell_moves -skip_placing_again -skip_last_gasp

# Equivalence of the last netlist with the RTL, and of an ECO's netlist with its patched synthesis
EQUIV_CMD     = tools/eqcheck.sh
ECO_EQUIV_CMD = tools/eco_eqcheck.sh
# The 2.0 netlist of a level against the 1.3 RTL, its new clock gates read as enables
POWER_EQUIV_CMD = tools/power_eqcheck.sh

# Hand-off constraints: each budget's reference arrival is read in OpenROAD, the timer that
# sign-off runs. laypnr's own clock arrivals at the top's reference registers lie up to 5 ps from
# OpenROAD's at the slow corner, and its helper can pick another register.
TIMER_CMD     = openroad -no_splash -no_init -threads $(THREADS) -exit
# The fresh sessions that check them against sign-off
CHECK_CMD     = $(PNR_CMD)
