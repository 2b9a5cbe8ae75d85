# ----------------------------------------------------------------------------
# tools.mk : synthesis and layout tools with their options
# ----------------------------------------------------------------------------

THREADS        ?= 8

SYNTH_TOOL     := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH           = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

PNR_TOOL       := laypnr
PNR             = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

TOOL_FILES     := tools/tools.mk $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The check scripts fill in {files} with their file list and {top} with the
# testbench module.
SIM_TOOL       := poppy
SIM_THREADS    ?= 4
SIM             = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) -f {files} --top {top}

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_TOOL     := eqcheck
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 1800
EQUIV           = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh
UNIT_EQUIV      = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/unit_equiv.sh
