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
# eqcheck's own default wall budget. The budget changes how the search goes,
# not only how long it may take: at 1800 s the final revision's whole-block
# proof ended after 118 s with no relation found between the registers
# (exit 2), and at 7200 s the same job is proved in 54 s.
EQUIV_WALL_S   ?= 7200
EQUIV           = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh
UNIT_EQUIV      = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/unit_equiv.sh
